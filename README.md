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

![Routed top level](runs/top-route.png)

The picture shows the routed top: four slice strips, the band between slices
1 and 2 with the monitor keep-out west of the two standing bitmap macros, and
the partition channels.

**The design is not signed off.** Both levels are routed to GDS with zero
router violations. The slice has had one whole sign-off run and two partial
ones; the top's whole run finished every check but the DRC deck, which was
judged by a separate run on the corrected GDS. The items still open are
listed under Status.

## Targets and measured results

Each figure names the run that made it and the commit it ran on. Every
figure that includes a macro rests on the macros' typical-only timing views,
so it is an estimate. Records of the runs are in `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS with 5% OCV | met | top +76.8 ps; slice +19.5 ps | `runs/top-signoff-01.rst`, `runs/slice-signoff-03.rst`, `fc458c1` |
| Hold at SS and FF | met | top +6.5 ps (FF); slice +1.8 ps (FF) | `runs/top-signoff-01.rst`, `runs/slice-signoff-03.rst`, `fc458c1` |
| Placed WNS within 5% of the period | -45 ps or better | +15.6 ps slice, -10.1 ps top | `make place`, `7418631` |
| Throughput | 99% of `LANES` rows per cycle per column | 7,989 rows per 1,000 cycles (99.9%) | bench `+test=workload` |
| Latency, input beat to output | at most 16 cycles | 12 cycles | bench `+test=workload`, `+test=widths` |
| `LANES` | 6 to 8, planned 8 | 8 | `runs/synth-01-size.rst` |
| Slice size | about 27,000 cells | 24,781 cells after synthesis | `make synth`, `0f4ce5e` |
| Top size, slices excluded | about 16,000 cells | 14,509 cells after synthesis | `make synth`, `0f4ce5e` |
| Macros | 34 | 34 (8 per slice, 2 at the top) | synthesis |
| Partition starting utilization | 47% | 47% | floorplan check, `ad80e67` |
| Channels between partitions | at most 12 um | 11.99 um | floorplan check, `ad80e67` |
| SLVT share | at most 32% of cells | 4.7% slice, 11.5% top (routed) | `make check-targets`, `fc458c1` |
| Static IR drop | 1% slice plus 2% top | 0.15% slice, 0.84% top | `runs/slice-signoff-01.rst`, `runs/top-signoff-01.rst` |
| Packer fill update and slot write | one cycle | one cycle, no timing exception | `rtl/pfr_packer.sv` |
| Layer RC correlation | 95% of the worst 1,000 endpoints within 36.4 ps | 35.0 ps slice, 22.5 ps top | `make rc-correlation`, `710bddc` |
| Stage margins | set from this block's runs | placement 0, CTS 10 ps, global route 5 ps, hold 8 ps; not yet derived from a closed run | `flow/settings/common.tcl` |
| Mutants | 85% of 30, 70% of 20 in control logic | top 27 of 30 and 16 of 20 or better; slice passes | sign-off `mutants` |
| Coverage | 90% of lines and branches | top 99.3% and 98.4%; slice 100% and 100% | sign-off `coverage` |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels with the corrected stream step | `runs/top-signoff-01.rst`, `runs/slice-signoff-02.rst` |

## Status

The RTL was frozen at commit `c81a5bc`. A later RTL change needs a reason
from a report, a review or a failing test, written in its commit. One change
has been made since: `0f4ce5e` reads the output FIFO through a pointer,
because the slice's first sign-off run found the ready input timed into the
FIFO's clock gates.

Closed: the specification, interface, review table and integration notes;
the reference model; the RTL of both levels at full size; the testbench with
twelve runs, with coverage and both mutant draws passing at both levels;
constraints by mode; synthesis, floorplan, power grid, scan, clock trees,
routing, ECO, GDS and hand-off views of both levels under make; the scan
shift, X-propagation, floorplan, SLVT and routing-layer checks; the layer RC
fit and its correlation check.

Open, each listed with its figure in `signoff/pending`:

- The plan's turned macros could not be routed, so every macro stands and
  the slice's column input moved to its band-facing edge
  (`doc/design_review.rst`, finding 11).
- Slice: timing, slew and routing pass at sign-off after the ECO repair
  (`runs/slice-signoff-03.rst`); a whole run on that layout is still to be
  made, and the top has not been rebuilt on its new views.
- Top: 24 hold buffers left on the slices' old scan-chain nets by the
  stitching; the crossing check does not accept the reset synchronizers'
  immediate assertion into logic; equivalence on the 32 rewired slice scan
  inputs awaits a run with the updated configuration; the decks of the whole
  run read the GDS of the faulty stream step.
- Flat timing across the levels has not been run on the routed layouts.
- The stage margins are the flow's starting values, not yet derived from the
  run records.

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
