===========================
Murchison-PFR Design Review
===========================

.. sectnum::
   :suffix: .

Findings
========

The architecture was reviewed against the requirements before design work,
by working concrete cases through it and recomputing its budgets. Every
finding came with a case that fails, and the architecture was changed for
each one. The Murchison-PFR Specification and the Murchison-PFR Interface
describe the design after these changes.

The findings are listed below with the case that fails, the severity, the
fix and the test or run that covers the case. The table records coverage
only. The results stand in the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Latency bound missed at narrow widths. At width 1 one beat holds 256
       codes, and the last leaves 10 + 31 = 41 cycles after the beat. At
       width 8 with sources always valid, three beats queue in the skid
       buffer and window, about 25 cycles.
     - serious
     - ``in_ready`` rises only when the cursor needs the beat within about
       one cycle. Latency is counted per row block from the later of its
       last beat's acceptance and the unpacker's start on it, which at
       width 32 is the input beat.
     - Bench run +test=widths at widths 1, 5, 8, 17 and 32 with every
       source always valid, which prints ``latency_cycles``. The goal holds
       its maximum to 16.
   * - 2
     - Last dictionary word written at the edge the new group reads it. At
       width 32, dictionary beat 7 of group k+1 is accepted one cycle
       before the group's first code beat, and word 31 (codes 1,984 to
       2,047) is written at the end of cycle 4, when the first block's read
       address is captured.
     - serious
     - The cursor holds a group's first code beat until the dictionary
       writer is empty.
     - Bench run +test=dict, and bench run +test=vectors, whose two groups
       each have the last dictionary beat directly before the first code
       beat and codes 1,984 to 2,047 in the first row block.
   * - 3
     - Dictionary bursts break the throughput goal. Four 32-bit columns
       each sending eight dictionary beats back to back at different times
       lose about 100 cycles per 8,192, which is 98.8%.
     - serious
     - The source spaces dictionary beats at least four cycles apart.
       Closer beats are accepted at one per four cycles.
     - Bench run +test=workload, which keeps the spacing and prints
       ``rows_per_kcycle``. Bench run +test=dict sends bursts, checks the
       results and prints no throughput figure.
   * - 4
     - Output credits deadlock below full selectivity. At 50% selectivity,
       reserving one FIFO entry per issue and returning credits only at
       pops drains the counters to zero with the FIFOs empty, and issue
       stops.
     - serious
     - Issue needs two credits per output. Each counter falls by the beats
       that the issue actually produces, from the top's copy of the fill
       pointer, and rises at each pop.
     - Bench run +test=select at 0%, 1%, 50% and 100% selectivity, which
       must complete every group, including a long run at 50%. Bench run
       +test=stall with stalled outputs.
   * - 5
     - AHB access lost in the first cycle after ``hresetn``. When
       ``hresetn`` rises and a NONSEQ write follows at once, a synchronized
       reset still holds the register bank for two cycles and the write is
       dropped with OKAY.
     - serious
     - The register bank uses ``hresetn`` synchronously, since the fabric
       releases it in step with ``hclk``. Only its copy into ``clk`` is
       synchronized.
     - Bench run +test=fabric_reset, with a write and a read in the first
       ``hclk`` cycle after ``hresetn`` rises. Bench run +test=core_reset,
       with the same after ``rst_n`` alone.
   * - 6
     - Configuration banks without a loaded or free state. Groups of 256
       rows at width 32 last 32 cycles while loading a bank takes about 26
       AHB writes, so group k+1 starts on a half-written bank, the widths
       disagree with ``in_last`` and the slices leave row step. An
       ``rst_n`` mid-group restarts the parity while software expects bank 1
       next.
     - serious
     - A loaded bit per bank in ``clk``, set by one commit handshake and
       cleared by ``rst_n`` and when the bank's group leaves the row-ID
       packer. A commit to a loaded bank is refused with a flag. The cursor
       holds the first code beat until the bank is loaded. Loaded bits and
       flags survive ``hresetn``.
     - Bench run +test=short with back-to-back short groups faster than the
       commits. Bench run +test=registers with a commit to a loaded bank. Bench
       run +test=core_reset with ``rst_n`` mid-group and then a new commit.
       Bench run +test=fabric_reset with ``hresetn`` during a commit.
   * - 7
     - Gated registers miss the synchronous reset. With ``out0_ready`` low
       and five beats in the FIFO when ``rst_n`` asserts, the FIFO's clock
       gate stays closed, its pointers keep the old beats, and a stale beat
       is presented after the release.
     - minor
     - Every clock gate ORs the synchronous reset into its enable.
     - Bench run +test=core_reset with ``rst_n`` asserted while an output
       is stalled and its FIFO is not empty. No stale beat may appear after
       the release.
   * - 8
     - Ports complete transfers as the reset asserts. With ``in_ready``
       and ``out_valid`` registered in the slices, they fall one cycle late,
       and a beat handshaken in the first reset cycle is lost.
     - minor
     - The top gates every stream handshake with the synchronized core
       reset, which asserts at once.
     - Bench run +test=core_reset, which checks that no handshake completes
       while ``rst_n`` is asserted.
   * - 9
     - Rotated dictionary macros cannot reach the slice grid. After
       rotation the macros' M4 supply stripes run parallel to M5, so straps
       over them block the pins at the pin edge and end at the slice
       boundary at the other edge.
     - minor
     - A 2 um gap between the macro row and the slice's outer edge holds an
       M4 rail pair that joins M5 straps, which stop short of the pin edge.
     - The floorplan check of the macro supply connection, and the sign-off
       checks grid and macros at the slice.
   * - 10
     - Macro power counted twice in the drop analysis. Sign-off adds
       ``power.macro_mw`` to the Liberty's 1.345 pJ per clock edge, so
       setting the full stated figure counts each 64x64 macro about twice.
     - minor
     - The added power is the difference from the stated figure at the
       workload's access rate, and the limits no longer set it. Straps and
       feed points are sized for the total.
     - The sign-off checks power and ir at both levels, with the macro share
       stated in the drop record.


Findings during implementation
==============================

The layout showed one fault of the floorplan that the review did not find.
It was reviewed in the same way, and its row is given below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - Turned macros cannot be routed. The pins of ``fakeregfile_64x64``
       are 24 nm squares on M4 at a 96 nm pitch along one edge. Turned by
       90 degrees they line up along M4's preferred direction, and no via
       landing on them meets M4's minimum area and rectangle rules without
       touching the next pin. The detailed route of the slice stopped at
       about 3,600 M4 violations along the macro row (6,721 in all). The
       ``fakeram7_256x256`` at the top fails the same way, and its M4
       obstruction also covers its pins. Standing macros spread in one row
       across the strip overflow it instead, because 641 nets must pass
       over them where the rows above hold 355 tracks.
     - serious
     - Every macro stands. The slice's eight macros form one block at the
       west end of the strip against its outer edge, in pairs back to back,
       with one tie cell per macro for its write mask and the nets shared by
       several macros kept whole. The column input pins move from the west
       edge to the band-facing edge just past the block, so that only the
       macros' own nets cross the rows above it. The band of the top is as
       tall as the standing bitmap macros need (the larger of the keep-out
       rule and the macro height with its gaps), with the die kept at 1.5:1
       and the slice at 47% starting utilization, and the two bitmap macros
       stand back to back east of the keep-out.
     - The layout run records of the slice and the top in ``runs/``, the
       floorplan check, and the sign-off checks routing, drc, lvs and macros
       at both levels.
