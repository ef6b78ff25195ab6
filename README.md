# Murchison-PFR

Murchison-PFR is a predicate-pushdown column filter reader for ASAP7 at
1.1 GHz. Four column slices (`pfr_slice`, hardened once and placed four times)
unpack bit-packed columns of 1 to 32 bits, test every code against range,
equality and dictionary predicates, and compact the surviving codes into
256-bit beats. The top (`pfr_top`) combines the four predicates into one
selection per row, broadcasts the popcount prefix that steers the slices'
compaction, compacts row IDs, stores the row group's selection bitmap in two
256x256 macros and hosts the AHB-Lite registers. The specification is
`doc/spec.rst` and the interface `doc/interface.rst`. Release 1.1 added the
read-only register `GROUP_RESULT`, the selected-row count of each completed
group, as a functional ECO on the routed top of release 1.0. Release 1.2 is
the next base layout: the function of release 1.1 in the RTL itself, islands
of spare cells at both levels for later fixes in metal alone, and an ID
revision byte driven by tie cells (ID 0x5046_5203). Release 1.3 is the
next base layout, built by the whole flow from its RTL. It changes the
function in three places (a column with no test enabled ignores INVERT, a
write to a read-only register sets the new flag ERROR.RO_WRITE, and ID
reads 0x5046_5204) and carries four repairs: COMMIT_ABORTED only for a cut
command that held COMMIT, slice configuration banks that no longer load
during a core reset, a power grid sized for every macro at its stated
full-rate power, and setup met after detailed routing.

![Routed top level of release 1.3](runs/top-1.3-route.png)

The picture shows the routed top: four slice strips, the band between slices
1 and 2 with the monitor keep-out west of the two standing bitmap macros, and
the partition channels.

**Release 1.3 (commit `8153dec`) is not signed off.** Both levels end
their whole sign-off runs in SIGNOFF PASS (slice 28 checks, top 29), from
one `make signoff` with `SIGNOFF_FLAGS=--record` in the working tree at
`8153dec`, in which every step ran with no step done by hand; the
X-propagation check of the top's final netlist fails, and the slice's
stage-margin target is missed, both listed in `signoff/pending`. Every other
one of the project's own checks passes. The X-propagation check reads
`scan_out[2]` and `scan_out[3]` unknown in one cycle of 1,191, inside a core
reset. The stage-margin target is missed because the slice's global-route guard of
7 ps stays under the largest loss to detailed route measured on its builds
(8.2 ps); a guard that covers it stopped a build whose column inputs then
closed. The release bars were not run. `make handoff` builds the views. The
run is recorded in `runs/signoff-07-release-1.3.rst`, and its figures in
`runs/signoff.csv`, both committed after `8153dec` with no change to the
sources.

**Release 1.2 (commit `6a2a3d4`) is signed off and released.** Built from an empty
clone at that commit with one `make signoff`, which ran every step with no
step done by hand, both levels end their whole sign-off runs in SIGNOFF
PASS (slice 27 checks, top 28), with the equivalence check pairing every
spare, and every one of the project's own checks passes, the equivalence
of both final netlists with their RTL and the reset-length runs included.
With the release bars (`signoff run --release`, each level into a folder
of its own) both levels pass again, the slice with 28 checks and the top
with 30, so release 1.2 is released, and `make handoff` builds its views.
No `tool:` item is open, so no own check stands in for a sign-off check;
the project's equivalence check of both final netlists runs beside the
sign-off one. It is rebuilt from commit `6a2a3d4` with `make signoff`.
The run is recorded in `runs/signoff-06-release-1.2.rst` and the layouts
that led to it in `runs/release-1.2-layout.rst`; the first, open run of
release 1.2 stays in `runs/signoff-05-release-1.2.rst`.

**Release 1.1 (commit `89c3796`) is signed off.** Built from an empty
clone, the slice, the 1.0 top and the 1.1 top end their whole sign-off
runs in SIGNOFF PASS, the 1.1 top passes the release bars too, and every
one of the project's own checks passes on it, the copy-stability check of
its new crossing included (`runs/signoff-04-release-1.1.rst`). It is
rebuilt from commit `2b22073` with one `make signoff` from an empty clone,
which judges the slice before the ECO and the ECO before the 1.0 top. At
`89c3796` the ECO was judged before the slice and needed a second run; the
whole run at `2b22073` has not been repeated from an empty clone.

**Release 1.0 (commit `60b29bc`) is signed off.** Built from an empty
clone, both levels end their whole sign-off runs in SIGNOFF PASS, every
layout stage passed its setup gate, and every one of the project's own
checks passes: scan shift, X-propagation, floorplan, SLVT, routing layers,
flat timing across the levels and layer RC correlation. It is rebuilt from
commit `60b29bc` with `make signoff`.

The scripts of the two changes that no current layout needs are kept
outside the build and CI, each in a folder of its own, as they stood at
the commit at which they last ran: release 1.1's functional ECO in
`archive/release-1.1-eco/`, which runs at commit `2b22073` on release
1.0's routed top, and release 1.3's metal-only stage with its patches in
`archive/release-1.3-metal/`, which runs at commit `c06d3ca` on release
1.2's routed layouts of commit `6a2a3d4`.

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
as above. The make targets named here are those of the release 1.1
commits.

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

## Release 1.2 measured results

Every figure below comes from release 1.2's run, recorded in
`runs/signoff-06-release-1.2.rst`: both levels built from an empty clone at
commit `6a2a3d4` with one `make signoff` and `SIGNOFF_FLAGS=--record`. The
limits are release 1.0's. Figures that include a macro are estimates, as
above.

| Target | Specification | Release 1.1 | Release 1.2 | Source |
|---|---|---|---|---|
| Setup at SS with 5% OCV | met | slice +13.5 ps; top +0.0 ps (lockup latch) | slice +8.6 ps; top +0.0 ps (the same lockup latches' borrowing) | sign-off `slack` |
| Hold at FF | met | slice +8.8 ps; top +10.8 ps | slice +8.0 ps; top +11.2 ps | sign-off `slack` |
| Setup in shift mode at SS | met | top +4,401 ps | slice +2,737 ps; top +4,177 ps | sign-off `slack` |
| Stage gates | met at every stage | met | met at both levels; closest: the top's global route, +15.2 ps against +15 ps | stage logs, `runs/release-1.2-layout.rst` |
| Global-route overflow | 0 | slice 0; top 33 tracks on 11 edges | 0 at both levels | the flow's overflow gate |
| Spare islands | at least 16 and 10, within 50 um | none | slice 23 islands, 437 cells (1.23%), 31.9 um; top 34 islands, 646 cells (1.88%), 47.1 um | `make check-islands` |
| Cells | estimate | slice 24,940; top 14,756 after synthesis | slice 25,377; top 15,486 after synthesis with spares; 35,432 and 34,334 placed | sign-off `size`, `placement` |
| Power on the workload | estimate | slice 16.86 mW; top 77.0 mW | slice 17.15 mW; top 78.8 mW | sign-off `power` |
| Static IR drop | 1% slice plus 2% top | 0.21%; 1.81% | 0.15%; 1.84% | sign-off `ir` |
| SLVT share | at most 32% | 11.8%; 9.1% | 10.6%; 9.4% | `make check-targets` |
| Clock slew | at most 60 ps | 39.5 ps (top) | slice 39.7 ps; top 29.0 ps | sign-off `clocks` |
| Layer RC correlation | 36.4 ps at 95% | 22.7 ps; 11.0 ps | 22.8 ps; 18.1 ps | `make rc-correlation` |
| Outline | at most 105,000 um2 | 103,937 um2 | 103,937 um2 (unchanged) | sign-off `goals` |
| Throughput, latency | 99%, 16 cycles | 99.84%, 12 cycles | 99.84%, 12 cycles | sign-off `goals` |
| Coverage | 90% of lines and branches | top 99.4%, 98.6% | slice 100%, 100%; top 100%, 99.7% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 | 90%, 90% | slice 93%, 85%; top 90%, 90% | sign-off `mutants` |
| Equivalence | proved | proved | proved at both levels, every spare paired; own check of both final netlists equivalent | sign-off `equiv`, `make equivalence-final` |
| Reset lengths | `rst_n` 5 cycles, both resets 12 at power-up | reasoning only | met in 8 and 7 runs with random synchronizer delays; four cycles, and nine at power-up, fail | `make check-resets` |
| DRC and LVS | as a stock block | pass | pass at both levels | sign-off `drc`, `lvs` |

## Release 1.3 measured results

Every figure below comes from release 1.3's run, recorded in
`runs/signoff-07-release-1.3.rst`: both levels built at commit `8153dec`
and judged with one `make signoff` and `SIGNOFF_FLAGS=--record`. The
limits are release 1.0's. Figures that include a macro are estimates, as
above. Release 1.3 takes every macro at its stated full-rate power, where
release 1.2 took them at the workload's access rate.

| Target | Specification | Release 1.2 | Release 1.3 | Source |
|---|---|---|---|---|
| Setup at SS with 5% OCV | met | slice +8.6 ps; top +0.0 ps (lockup latches) | slice +14.6 ps; top +0.0 ps (the same lockup latches' borrowing) | sign-off `slack` |
| Hold at FF | met | slice +8.0 ps; top +11.2 ps | slice +8.6 ps; top +11.6 ps | sign-off `slack` |
| Setup in shift mode at SS | met | slice +2,737 ps; top +4,177 ps | slice +2,744 ps; top +4,128 ps | sign-off `slack` |
| Stage margins | guards set from this block's runs, so that a run passing them closes after detailed route | detailed-route gate at -10 ps; the top passed +15.2 ps at global route and ended +2.1 ps | missed for the slice: its guard of 7 ps is under its largest measured loss (8.2 ps); detailed-route gate at 0 ps met at +12.8 ps slice and +11.2 ps top | stage logs, `signoff/pending` |
| Global-route overflow | 0 | 0 at both levels | 0 at both levels | the flow's overflow gate |
| Static IR drop | 6.3 mV slice, 12.6 mV top (1% and 2% of 0.63 V) | 1.07 mV; 12.9 mV, macros at the workload's rate | 1.26 mV; 7.92 (VDD; 7.17 on VSS) mV, every macro at full rate | sign-off `ir` |
| Power | estimate | slice 17.15 mW; top 78.8 mW on the workload | slice 28.9 mW; top 140.5 mW, every macro at full rate | sign-off `power` |
| Cells | estimate | slice 25,377; top 15,486 after synthesis | slice 26,181; top 15,453 after synthesis; 118,743 in all levels | sign-off `size` |
| Spare islands | at least 16 and 10, within 50 um | slice 23, top 34 | slice 23 islands, 437 cells (1.18%), 31.9 um; top 34 islands, 646 cells (1.94%), 47.1 um | `make check-islands` |
| SLVT share | at most 32% | 10.6%; 9.4% | 10.1%; 8.7% | `make check-targets` |
| Clock slew | at most 60 ps | slice 39.7 ps; top 29.0 ps | slice 40.1 ps; top 36.1 ps | sign-off `clocks` |
| Layer RC correlation | 36.4 ps at 95% | 22.8 ps; 18.1 ps | 24.6 ps; 29.2 ps | `make rc-correlation` |
| Outline | at most 105,000 um2 | 103,937 um2 | 104,050 um2 (394.85 x 263.52 um) | sign-off `goals` |
| Throughput, latency | 99%, 16 cycles | 99.84%, 12 cycles | 99.84%, 12 cycles | sign-off `goals` |
| Coverage | 90% of lines and branches | slice 100%, 100%; top 100%, 99.7% | slice 100%, 100%; top 100%, 99.7% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 | slice 93%, 85%; top 90%, 90% | slice 93%, 85%; top 90%, 90% | sign-off `mutants` |
| Equivalence | proved | proved at both levels | proved at both levels, every spare paired; own check of both final netlists equivalent | sign-off `equiv`, `make equivalence-final` |
| DRC and LVS | as a stock block | pass at both levels | pass at both levels | sign-off `drc`, `lvs` |

## Status

The RTL was frozen at commit `c81a5bc`. A later RTL change needs a reason
from a report, a review or a failing test, written in its commit. Six
repairs have been made since, each listed with its reason in the
specification: the output FIFO's read pointer (`0f4ce5e`), synchronized
reset assertion with a settled commit (`4462ab5`), the reset
synchronizers' kept bypass net (`af1e11c`), the cursor's beat request at
a group's start (`58b01ca`), COMMIT_ABORTED only for a cut command that
held COMMIT (`783c6d9`, `952fdee`) and the slices' banks out of the core
reset (`783c6d9`). Releases 1.1 and 1.3 changed the function as the
specification lists.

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

Release 1.1 was a functional ECO, as the requirements ask of a change made
after release: at its commits release 1.0's RTL, bench, model, constraints
and scripts were unchanged, and `make signoff` rebuilt release 1.0 bit for
bit with the figures in `runs/signoff.csv`. Closed for 1.1: the register in the
interface and the specification, with the crossing, resets, scan placement
and the ECO's derivations; the release 1.1 review (findings 19 to 28) and
its fixes; the ECO's patches; the bench's two new tests, its
scoreboard on every read, coverage and mutants on the patched copy in CI;
the copy-stability check of the crossing; the ECO stage, its sign-off
configuration with the frozen 1.0 database, its hand-off views and its own
checks under make; the run records `runs/eco-01-group-result.rst` and
`runs/signoff-04-release-1.1.rst`.

Release 1.2 folds release 1.1 into the RTL, as a new base does, and
release 1.1 is rebuilt from its own commit. Closed for 1.2: the fold of the
RTL, bench (twelve runs), model, constraints and X-propagation bench, with
the copy-stability check and its bad case on the RTL; the revision wrapper
`pfr_revision`, kept by synthesis and the layout; the netlist step that
puts the spare islands into the synthesized netlist under the names that
the layout keeps, so that the sign-off equivalence check pairs every spare
at both levels and `signoff/pending` holds no row; the spare flops as
plain leaves of their domain's clock tree with D tied low, known from the
first edge of a reset; the spare stage that finds, places and locks the
islands; the island check, which fails on a gated or unclocked spare flop,
and its bad case; X-propagation of both final netlists with every spare
flop and scan output checked after each reset, and its bad case; the
project's equivalence check of both final netlists (the top's slices as
boxes, `scan_en` held at 0) with a bad case at each level, in `make
signoff`; the reset-length runs with a synchronizer jitter model that
check the two reset conditions of release 1.1 at their lengths and fail
shorter; the slices' clock pins balanced in steps of a few ps, with the
column paths recorded at every stage and the cause of the first 1.2 top's
detailed-route loss (the row-ID output bus's coupling); the global-route
overflow gate, and the complete reroute when an incremental route leaves
overflow; one clean `make signoff` with both levels in SIGNOFF PASS; the
specification's revision, spare-cell and reset sections, the interface's
ID, the integration notes, and the design review's rows for the release 1.2
plan (29 to 36), a review of the change (37 to 44) and the plan's findings
after the first run (45 to 47).

Nothing of release 1.2 was open, and its `signoff/pending` held no row. Its
record lists what went unchecked: the slice's release run compared no
lock, since its clone had no copy of the locked limits beside it when it
started (the top's release run compared both locked files), and the DRC
deck ran on a drawn share of each die's windows.

Release 1.3 was first made in metal alone on release 1.2's layouts. Four
repairs then needed a new placement, grid and route, so release 1.3 is a
new base layout, and its three changes of function are in the RTL, model
and benches. Closed for 1.3: the changes and the repairs in the
specification, the interface and the design review (findings 48 to 65);
the bench's cases for each change and for the repairs (`+test=cmd_cut`,
`+test=bank_reset`), with coverage and mutants at both levels; the
bank-load check with its bad case; the command bits that keep a cut
command through `hresetn`; the chain stage's rule that no chain ends at a
scan output on a register without a reset; every macro at its stated
full-rate power in the IR analysis, and the second ground strap of the
top's mesh; the detailed-route gate at 0 ps, with the hold cells inside
paths taken out at global route, the slice's wires split at 50 um and the
slice clock pins fitted again after legalization; one `make signoff` with
both levels in SIGNOFF PASS.

Open for 1.3:

* The stage-margin target, listed in `signoff/pending` (Targets above).
* The X-propagation check of the top's final netlist, listed in
  `signoff/pending`: `scan_out[2]` and `scan_out[3]` read unknown in one
  cycle inside a core reset, because slice chains 2 and 3 end on
  code-queue registers that load, during the reset, data derived from the
  bank words, which hold no reset since the repair. Every output is known
  after each release, and the slice's own netlist passes.
* The release bars (`signoff run --release`) have not run, and no empty
  clone has rebuilt release 1.3.

## Building and testing

The test command is `make ci`, which CI runs through `.ci/run`. It runs the
model's tests, the sign-off command's lock, design, bench, coverage and
mutant checks at both levels, the flow through placement of the slice with
its stage gates and its spare islands, the equivalence check of the placed
slice against its RTL, the early constraint checks of both levels, the
floorplan check of the slice, the X-propagation, scan shift and
copy-stability checks and the check of the generated cell lists, each with
the bad case that it must reject, the bad cases of the island check and
the overflow gate, the reset-length runs and the bank-load check with its
bad case. From an empty clone at commit `8153dec`, `.ci/run` took 10
minutes on this machine (15 cores), beside a sign-off run of the top. CI's
limit is 180 minutes.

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
| `make pictures` | pictures of both levels, the placed ones with their spare islands selected |
| `make worst-paths` | the worst setup and hold endpoints of each level and mode by class |
| `make layer-rc RC_LEVEL=...`, `make tech-setup`, `make check-tech-setup` | refit the layer RC, regenerate and check the cell lists |
| `make bump-sources` | rewrite the top's bump feed points from its routed layout |
| `make check-islands`, `make check-islands-bad` | the island check on each level's final layout, and its bad case |
| `make check-copy`, `make check-overflow-bad` | the copy-stability check of the group result crossing, and the overflow gate's bad case |
| `make equivalence-final` | the equivalence of both levels' final netlists with their RTL, and a bad case at each level |
| `make check-resets` | the reset-length runs with the synchronizer jitter model |
| `make check-banks`, `make check-banks-bad` | the bench run with a monitor in every slice's configuration unit, which fails on a bank word that changes outside a load, and its bad case |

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
| `flow/` | technology set-up, floorplan, power grid, placement, spare cells, clock tree, routing and ECO stages, and the flow's own checks |
| `tools/` | everything that names the project's EDA tools |
| `archive/` | the scripts of release 1.1's functional ECO and of release 1.3's metal-only stage, which make and CI do not read |
| `signoff/`, `designs/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, design review, integration notes, flow document and correlation and margin record |
| `runs/` | the table of layout runs and a record of each decisive run |
