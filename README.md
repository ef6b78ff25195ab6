# Murchison-PFR

Murchison-PFR is a predicate-pushdown column filter reader for ASAP7 at
1.1 GHz. Four column slices (`pfr_slice`, hardened once and placed four times)
unpack bit-packed columns of 1 to 32 bits, test every code against range,
equality and dictionary predicates, and compact the surviving codes into
256-bit beats. The top (`pfr_top`) combines the four predicates into one
selection per row, broadcasts the popcount prefix that steers the slices'
compaction, compacts row IDs, stores the row group's selection bitmap in two
256x256 macros and hosts the AHB-Lite registers. The specification is
`doc/spec.rst` and the interface `doc/interface.rst`. Release 1.1 adds the
read-only register `GROUP_RESULT`, the selected-row count of each completed
group, as a functional ECO on the routed top of release 1.0.

![Routed top level](runs/top-route.png)

The picture shows the routed top: four slice strips, the band between slices
1 and 2 with the monitor keep-out west of the two standing bitmap macros, and
the partition channels.

**Release 1.1 (commit `89c3796`) is signed off.** Built from an empty
clone, the slice, the 1.0 top and the 1.1 top end their whole sign-off
runs in SIGNOFF PASS, the 1.1 top passes the release bars too, and every
one of the project's own checks passes on it, the copy-stability check of
its new crossing included. Two steps needed a second go, recorded in
`runs/signoff-04-release-1.1.rst`: the ECO was judged before the slice at
that commit, and one bad case read its file list too early.

**Release 1.0 (commit `60b29bc`) is signed off.** Built from an empty
clone, both levels end their whole sign-off runs in SIGNOFF PASS, every
layout stage passed its setup gate, and every one of the project's own
checks passes: scan shift, X-propagation, floorplan, SLVT, routing layers,
flat timing across the levels and layer RC correlation.

## Targets and measured results

Every figure comes from release 1.0, the run recorded in
`runs/signoff-03-release.rst`: both levels built from an empty clone at
commit `60b29bc` and signed off with `make signoff` and
`SIGNOFF_FLAGS=--record`, then judged again with the release bars, which
both levels passed. Every
figure that includes a macro rests on the macros' typical-only timing
views, so it is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS with 5% OCV | met | slice +13.5 ps; top +0.0 ps (a slice's scan exit into a lockup latch, which borrows; next +8.5 ps, then +11.3 ps on the column outputs) | sign-off `slack` |
| Hold at SS and FF | met | slice +8.8 ps (FF); top +10.8 ps (FF) | sign-off `slack` |
| Placed WNS within 5% of the period | -45 ps or better | +81.2 ps slice, +87.4 ps top (ideal clocks) | placement stage |
| Throughput | 99% of `LANES` rows per cycle per column | 99.84%: 7,987 rows per 1,000 cycles, the lowest bench run, which the locked goal reads; the sustained workload run gives 7,989 (99.9%) | sign-off `goals`, bench `+test=workload` |
| Latency, input beat to output | at most 16 cycles | 12 cycles | bench `+test=workload`, `+test=widths` |
| `LANES` | 6 to 8, planned 8 | 8 | `runs/synth-01-size.rst` |
| Slice size | about 27,000 cells | 24,940 cells after synthesis | sign-off `size` |
| Top size, slices excluded | about 16,000 cells | 14,437 cells after synthesis | sign-off `size` |
| Macros | 34 | 34 (8 per slice, 2 at the top) | sign-off `macros` |
| Outline | slice at most 13,700 um2, top at most 105,000 um2 | 13,556 um2 (386.21 x 35.10 um); 103,937 um2 (394.42 x 263.52 um) | sign-off `goals` |
| Partition starting utilization | 47% | 46.97% | floorplan check |
| Channels between partitions | at most 12 um | 11.99 um | floorplan check |
| SLVT share | at most 32% of cells | 11.8% slice, 9.1% top (routed) | `make check-targets` |
| Static IR drop | 1% slice plus 2% top | 0.21% slice; 1.81% top, fed at the bumps | sign-off `ir` |
| Power on the sustained workload | estimate | slice 16.9 mW; top 76.8 mW | sign-off `power` |
| Packer fill update and slot write | one cycle | one cycle with no timing exception: fill pointer to slot registers +174.9 ps slice, +142.2 ps top (SS) | `make worst-paths` |
| Layer RC correlation | 95% of the worst 1,000 endpoints within 36.4 ps | 22.7 ps slice, 9.0 ps top | `make rc-correlation` |
| Stage margins | set from this block's runs, and met | every gate met at both levels; detailed route +4.9 ps slice, +10.9 ps top before the ECO stage | stage gates, specification section Stage margins |
| Flat timing across the levels | within the top's sign-off | met in both modes at SS and FF; setup +0.0 ps at func/SS (the lockup latch's borrowing, as at the top), hold +10 ps; the configuration crossing +327 ps | `make flat-timing` |
| Mutants | 85% of 30, 70% of 20 in control logic | slice 93% and 85%; top 90% and 90% | sign-off `mutants` |
| Coverage | 90% of lines and branches | slice 100% and 100%; top 99.4% and 98.5% | sign-off `coverage` |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels | sign-off `drc`, `lvs` |

## Release 1.1 targets and measured results

Every figure below comes from release 1.1, the run recorded in
`runs/signoff-04-release-1.1.rst`: the 1.0 levels and the ECO built from an
empty clone at commit `89c3796` and judged with `make signoff` and
`SIGNOFF_FLAGS=--record`, the ECO then with the release bars, which it
passed (31 checks). The limits
are those of the 1.0 top, and the ECO's own goals are derived in the
specification, section 11.7. Figures that include a macro are estimates,
as above.

| Target | Specification | Release 1.0 | Release 1.1 | Source |
|---|---|---|---|---|
| `cells_moved`, `cells_removed` | 0 and 0 | | 0 and 0 | sign-off `frozen`, `goals` |
| `cells_added` | at most 2N = 914 (N = 457, the change alone) | | 798 | sign-off `goals` |
| Nets rerouted | recorded | | 911 (the change touched 858) | sign-off `frozen`, ECO stage |
| Setup at SS with 5% OCV | met | +0.0 ps (lockup latch borrowing) | +0.0 ps (the same latch) | sign-off `slack` |
| Hold at FF | met | +10.8 ps | +10.8 ps | sign-off `slack` |
| Setup and hold of the new logic | met | | setup +127.7 ps (SS), hold +15.0 ps (FF) at the group result registers; the crossing into `hclk` +2,151 ps against its 2,500 ps bound | `make eco-checks` (worst paths), the flow's timing |
| Clock slew at TT | at most 60 ps | 39.5 ps | 39.5 ps (56.8 ps at the new leaves by the flow's timing) | sign-off `clocks` |
| Static IR drop, top | at most 2% | 1.81% | 1.81% (12.7 mV on VSS), 1.01% on VDD | sign-off `ir` |
| Power on the workload | estimate | 76.8 mW | 77.0 mW (+0.3 mW) | sign-off `power` |
| SLVT share | at most 32% | 9.1% | 9.1% (3,049 of 33,570 cells) | `make eco-checks` |
| Outline | at most 105,000 um2 | 103,937 um2 | 103,937 um2 (unchanged) | sign-off `goals` |
| Throughput, latency | 99%, 16 cycles | 99.84%, 12 cycles | 99.84%, 12 cycles | sign-off `goals` |
| Mutants | 85% of 30, 70% of 20 | 90%, 90% | 90%, 90% | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.4%, 98.5% | 99.4%, 98.6% | sign-off `coverage` |
| Layer RC correlation, top | 36.4 ps at 95% | 9.0 ps | 11.0 ps | `make eco-checks` |
| DRC and LVS | as a stock block | pass | pass | sign-off `drc`, `lvs` |

## Status

The RTL was frozen at commit `c81a5bc`. A later RTL change needs a reason
from a report, a review or a failing test, written in its commit. Four
changes have been made since, each listed with its reason in the
specification: the output FIFO's read pointer (`0f4ce5e`), synchronized
reset assertion with a settled commit (`4462ab5`), the reset
synchronizers' kept bypass net (`af1e11c`) and the cursor's beat request at
a group's start (`58b01ca`).

Closed: the specification, interface, design review (18 findings),
integration notes, flow document and correlation and margin record; the
reference model; the RTL of both levels at full size; the testbench with
twelve runs, coverage and both mutant draws passing at both levels, with
the remaining survivors' reasons in the specification; constraints by mode,
with the configuration crossing and the lockup-latch scan inputs budgeted
across the levels; synthesis, floorplan, power grid, scan, clock trees,
routing, ECO, GDS and hand-off views of both levels under make, every
layout stage gated on setup; the generated cell lists; the scan shift,
X-propagation, floorplan, SLVT and routing-layer checks; the layer RC fit
and its correlation check; flat timing across the levels.

Release 1.1 is a functional ECO, as the requirements ask of a change made
after release: release 1.0's RTL, bench, model, constraints and scripts
are unchanged, and `make signoff` rebuilds release 1.0 bit for bit with
the figures in `runs/signoff.csv`. Closed for 1.1: the register in the
interface and the specification, with the crossing, resets, scan placement
and the ECO's derivations; the release 1.1 review (findings 19 to 28) and
its fixes; the patches in `eco/`; the bench's two new tests, its
scoreboard on every read, coverage and mutants on the patched copy in CI;
the copy-stability check of the crossing; the ECO stage, its sign-off
configuration with the frozen 1.0 database, its hand-off views and its own
checks under make; the run records `runs/eco-01-group-result.rst` and
`runs/signoff-04-release-1.1.rst`.

Open: nothing is on the pending list (`signoff/pending`), since no check
misses. Two reset conditions of 1.1 rest on reasoning alone, because a
zero-delay simulation resolves every synchronizer at once: the guarantee
that no group from before a core reset is read after it needs `rst_n` low
for five `clk` cycles, and both resets are held together for twelve at
power-up (design review findings 26 and 27). The slice's global-route gate passed by 0.3 ps and its clock-tree
stage ends near 0 ps, both on the column inputs, whose hold buffers the
fast corner needs.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
model's tests, the sign-off command's lock, design, bench, coverage and
mutant checks at both levels, the flow through placement of the slice with
its stage gates, the equivalence check of the placed slice against its RTL,
the early constraint checks of both levels, the floorplan check of the slice,
the X-propagation and scan shift checks and the check of the generated cell
lists, each with the bad case that it must reject. For release 1.1 it also
runs the patched model's tests, the ECO configuration's lock, design,
bench, coverage and mutant checks on the patched copy, beside those of the
1.0 levels, and the X-propagation check of the patched RTL. From an empty
clone at commit `74c0391`, `make -j4 ci` took 14 minutes 49 seconds on this
machine (15 cores, with another sign-off run beside it). The three mutant
checks, run side by side, took 13 to 15 minutes of that. CI's limit is 180
minutes.

| Target | What it does |
|---|---|
| `make synth` | synthesis of both levels |
| `make place` | floorplan, power grid, scan and placement of both levels (the top after the slice's views) |
| `make slice`, `make top` | each level through routing, GDS and views; `make top` makes the slice's views first |
| `make bench` | the sign-off command's bench, coverage and mutant checks |
| `make early` | the sign-off command's early checks |
| `make signoff` | both levels to their views, the whole sign-off run of each, slice first, and the project's own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | the hand-off views of both levels, listed in the integration notes |
| `make checks`, `make check-targets`, `make flat-timing`, `make rc-correlation` | the project's own checks on the layouts |
| `make worst-paths` | the worst setup and hold endpoints of each level and mode by class |
| `make layer-rc RC_LEVEL=...`, `make tech-setup`, `make check-tech-setup` | refit the layer RC, regenerate and check the cell lists |
| `make bump-sources` | rewrite the top's bump feed points from its routed layout |
| `make eco`, `make eco-handoff` | release 1.1: the patched copy of the sources, the ECO stage on the routed 1.0 top, its GDS and views |
| `make eco-checks`, `make eco-pictures` | the project's own checks and the pictures of the 1.1 top |
| `make bench-pfr_top_eco`, `make test-model-eco` | the 1.1 bench, coverage and mutants, and the patched model's tests |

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
| `flow/` | technology set-up, floorplan, power grid, placement, clock tree, routing and ECO stages; `flow/eco/` holds the release 1.1 ECO stage |
| `tools/` | everything that names the project's EDA tools |
| `signoff/`, `designs/` | sign-off configuration, limits and open items |
| `eco/` | release 1.1 as patches to the sources, the change's own cells and the make rules of the ECO and its checks |
| `doc/` | specification, interface, design review, integration notes, flow document and correlation and margin record |
| `runs/` | the table of layout runs and a record of each decisive run |
