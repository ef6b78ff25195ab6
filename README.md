# Murchison-PFR

Murchison-PFR is a predicate-pushdown column filter reader for ASAP7 at
1.1 GHz. Four column slices (`pfr_slice`, hardened once and placed four times)
unpack bit-packed columns of 1 to 32 bits, test every code against range,
equality and dictionary predicates, and compact the surviving codes into
256-bit beats. The top (`pfr_top`) combines the four predicates into one
selection per row, broadcasts the popcount prefix that steers the slices'
compaction, compacts row IDs, stores the row group's selection bitmap in two
256x256 macros and hosts the AHB-Lite registers. The specification is
`doc/spec.rst` and the interface `doc/interface.rst`.

![Placed top level](runs/top-place.png)

The picture shows the placed top: four slice strips, the band between slices
1 and 2 with the monitor keep-out and the two bitmap macros, and the
partition channels.

**The design is not signed off.** Both levels are placed at full size. Routing
is blocked by the macros' pin access (see Status), so no level has a GDS, and
no whole sign-off run has been made.

## Targets and measured results

Each figure names the run that made it and the commit it ran on. Figures from
placement use estimated wires, and every macro figure rests on the macros'
typical-only timing views, so they are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1.1 GHz (0.909 ns) at SS, setup and hold met with 5% OCV, hold also at FF | placed WNS +15.6 ps (slice), -10.1 ps (top, `rst_n` to `out0_valid`); no routed timing yet | `make place`, `7418631` |
| Placed WNS within 5% of the period | -45 ps or better | +15.6 ps slice, -10.1 ps top | `make place`, `7418631` |
| Throughput | 99% of `LANES` rows per cycle per column | 7,989 rows per 1,000 cycles (99.9%) | bench `+test=workload`, `272fca0` |
| Latency, input beat to output | at most 16 cycles | 12 cycles | bench `+test=workload`, `+test=widths`, `272fca0` |
| `LANES` | 6 to 8, planned 8 | 8 | `runs/synth-01-size.rst` |
| Slice size | about 27,000 cells | 25,501 cells (20,677 logic) | `runs/synth-01-size.rst`, `d657750` |
| Top size, slices excluded | about 16,000 cells | 15,446 cells (11,326 logic) | `runs/synth-01-size.rst`, `d657750` |
| Macros | 34 | 34 (8 per slice, 2 at the top) | synthesis, `d657750` |
| Partition starting utilization | 47% | 46.98% | floorplan, `make place`, `7418631` |
| Channels between partitions | at most 12 um | 11.96 um | floorplan, `7418631` |
| SLVT share | at most 32% of cells | 3.5% slice, 1.3% top after synthesis | synthesis, `d657750` |
| Static IR drop | 1% slice plus 2% top | not measured (no routed layout) | |
| Packer fill update and slot write | one cycle | one cycle in RTL, no timing exception | `rtl/pfr_packer.sv` |
| Layer RC correlation | within 4% of the period at 95% of the worst 1,000 endpoints | not measured (no routed layout) | |
| Stage margins | set from this block's runs | not set yet | |
| Mutants | 85% of 30, 70% of 20 in control logic | top 27 of 30 and 16 of 20; slice passes | sign-off `mutants`, `d014ccb` |
| Coverage | 90% of lines and branches | top 99.3% and 98.4%; slice 100% and 100% | sign-off `coverage`, `d014ccb` |

## Status

The RTL was frozen at commit `c81a5bc` (coverage and mutant figures above).
A later RTL change needs a reason from a report, a review or a failing test,
written in its commit. One change has been made since: `0f4ce5e` reads the
output FIFO through a pointer, because the slice's first sign-off run found the
ready input timed into the FIFO's clock gates.

Closed: the specification, interface and review table; the reference model;
the RTL of both levels at full size; the testbench with twelve runs, passing on
the RTL at both levels; constraints by mode; synthesis; floorplan, power grid,
scan swap and stitching, and placement of both levels; the slice's placed
netlist proved equal to its RTL; coverage and the mutant draws at both
levels; scan shift through every chain of the placed netlists and the reset
X-propagation check; the per-layer RC fit and the correlation check, so far
on a routed slice of an earlier floorplan.

Open, each listed with its figure in `signoff/pending`:

- The dictionary macros cannot be routed where the first floorplan put them. Turned by
  90 degrees, their M4 pins line up along M4's preferred direction and break
  its minimum-area and rectangle rules (`runs/slice-03-regfile-pins.rst`).
  Standing macros in one row overflow the strip (`runs/slice-04-standing.rst`).
  The bitmap macros at the top have the same fault (`runs/top-02-ram-pins.rst`).
  A floorplan with standing macros is being derived.
- Clock trees, routing, GDS, hand-off views, IR drop, DRC, LVS and the whole
  sign-off run at each level.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
model's tests, the sign-off command's lock, design, bench and mutant checks at
both levels, the flow through placement of the slice with its stage gates, the
equivalence check of the placed slice against its RTL, the early constraint
checks of both levels and the floorplan check (with its bad case, which it must
reject).

| Target | What it does |
|---|---|
| `make synth` | synthesis of both levels |
| `make place` | floorplan, power grid, scan and placement of both levels |
| `make slice`, `make top` | each level through routing, GDS and views |
| `make bench` | the sign-off command's bench and mutant checks |
| `make early` | the sign-off command's early checks |
| `make signoff` | the whole sign-off run, slice first |

Results go to `build/`, which is not committed.

## Tools

The sign-off command `signoff` must be installed; only its SIGNOFF PASS signs
a level off. Synthesis, the router, the simulator and the equivalence checker
are named, with their versions and the step each one runs, in
`tools/README.rst`. The flow also uses OpenROAD (pictures), KLayout (GDS) and
Python 3 with pytest (the model's tests).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the macro models |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and its tests |
| `tests/cases/` | test inputs that the project writes |
| `constraints/` | SDC by level and mode |
| `flow/` | technology set-up, floorplan, power grid, placement, clock tree, routing and ECO stages |
| `tools/` | everything that names the project's EDA tools |
| `signoff/`, `designs/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface and design review |
| `runs/` | the table of layout runs and a record of each decisive run |
