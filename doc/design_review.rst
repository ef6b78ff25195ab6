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
       its maximum to 16. Bench run +test=short +then=bank_hold, in which two
       unread beats of width 1 or 2 must hold ``in_ready`` low.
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
       must complete every group, including a long run at 50%, and which
       stalls ``out0`` until seven of its beats are issued. Bench run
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
       reset. Since finding 14 that reset asserts at a clock edge, two
       edges after ``rst_n`` falls.
     - Bench run +test=core_reset, which checks that no handshake completes
       while the internal core reset is asserted.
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


Findings of the second review
=============================

A second reading of the architecture against the requirements gave four more
cases. Each held for the architecture as first written. Their rows are given
below, with the state of the design for each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A short group runs with the settings of the group two before it.
       With 32-bit codes and groups of 8 rows, group 0's bank stays loaded
       until group 0 leaves the row-ID packer, about eight cycles after its
       beat. Group 2 reaches the cursor earlier, finds bank 0 loaded and
       starts with group 0's bounds and row count. Its own commit, if it
       comes later, is then cleared by group 2's departure.
     - serious
     - Already in the design. Each slice's bank has an armed bit, set by
       the load and cleared when the cursor starts that bank's group. The
       cursor waits for both the loaded and the armed bit. The loaded bit
       alone decides whether a commit is refused.
     - Bench run +test=short +then=bank_hold, with group 2's beat waiting behind a
       loaded bank 0 under stalled outputs and its commit written after
       bank 0 is released, also with a group 1 that fits in the code
       queue.
   * - 13
     - Turned macros cannot be built. The architecture turns all 34 macros
       by 90 degrees, across the fixed fin and gate direction of the
       process. The abstracts let DRC and LVS pass, but the layout cannot
       be made.
     - serious
     - Already in the design, from finding 11. Every macro stands, in R0
       or MY only, with the slice and band outlines derived for standing
       macros.
     - The floorplan check, which fails any macro that is not in R0 or MY,
       and the layout run records in ``runs/``.
   * - 14
     - The asynchronous assertion of the core reset cuts the port handshakes
       in mid-cycle. The port gates fell as soon as ``rst_n`` fell, at any
       point of a cycle, so a valid or ready could change inside a
       capturing flop's setup window outside the block and leave a writer
       half updated. Static timing does not see it and zero-delay
       simulation shows a clean cut.
     - serious
     - Fixed. The core reset synchronizer passes the assertion as well as
       the release, so the internal reset and the port gates change only at
       a ``clk`` edge and their paths to the ports are timed with the
       outputs. The ``hresetn`` copy in ``clk`` is synchronized the same
       way.
     - Bench run +test=core_reset +then=reset_edge, which drops ``rst_n`` between clock
       edges with every stream busy and checks that the gated port signals
       change only at clock edges. Bench run +test=core_reset. The sign-off
       check crossings at the top.
   * - 15
     - Settings written right after a commit can corrupt it. The
       architecture does not say whether a staging write directly after a
       CMD write waits, is refused or is safe, while the commit loads the
       banks about two ``clk`` cycles after the request. ``hresetn`` in the
       same window clears the staging registers under the load.
     - serious
     - A commit takes the staging registers as they stood at its CMD write.
       Staging and CMD writes while BUSY = 1 are ignored and flagged, which
       the design already did. New: a commit takes effect only after three
       more ``clk`` cycles with the request and the ``hresetn`` copy still
       high, and is otherwise discarded with COMMIT_ABORTED, so a load that
       met the reset is never used.
     - Bench run +test=registers +then=commit_window, with a staging write and a CMD write
       directly after a commit and ``hresetn`` at a range of offsets after
       a commit. Bench run +test=registers.
   * - 16
     - The configuration crossing passes both levels and fails flat. The
       top bounded the staging registers to the slice pins ``cfg_data`` by
       one ``clk`` period, and the slice's view gives those pins a setup
       time that credits the bank registers' clock latency, about 350 ps.
       Flat timing, with no latency at either end, read -0.17 ps on
       ``stage_rows_m1[1]`` into slice 3's bank while both levels passed.
     - serious
     - The bound is split between the levels. The top bounds its part to
       half the period, and the slice takes the other half as the input
       delay of ``cfg_data``. The top's check then implies the flat one
       while the bank's latency stays under the slice's half. The bypassed
       ``rst_n`` of shift mode is split the same way. The derivation is in
       the Murchison-PFR Specification, section Clock-domain crossings.
     - Flat timing of the routed levels in both modes at SS and FF, and the
       sign-off runs of both levels.
   * - 17
     - The slices' registers drift against the top's mean clock arrival. The
       tree builder hangs each slice's clock pin on a shallow branch of its
       own, so the slices' registers came 46 to 52 ps before the top's mean
       in one build and 77 ps after it in another. Every port budget of the
       slice counts from its own mean and every budget of the top from the
       top's, so the column inputs or outputs lost that much and missed
       after the tree.
     - serious
     - The slice's hand-off views record its mean register latency, and
       each slice's clock pin is set against a target of the top's mean
       arrival less that latency. After the top's tree is built, each
       buffer in front of the pin is tried in ten sizes from BUFx3 to
       BUFx16f in the R, L and SL flavours, and keeps the cell that brings
       the pin nearest its target; aims of 9 and 5 ps before the target
       cost the column inputs their global-route margin. Buffers are added
       only while the pin is more than 8 ps before its aim. A pin left earlier than that stops the stage,
       and a late one is reported.
     - The ``block clock:`` lines, with each slice pin's arrival, target
       and error, and the ``column:`` lines, with the worst setup slack into
       and out of the slices by corner, in the log and timing report of the
       top's clock tree, global route, detailed route and final stages. The
       tree stage's gate and setup guard, and the sign-off run of the top.
   * - 18
     - Scan outputs cross the die. The chains ran through slices 0 to 3 and
       left from slice 3, at the north edge, to the scan ports on the south
       edge. The scan outputs keep a quarter of the period in functional
       mode, and that path missed it by 6 ps after the tree.
     - minor
     - The chains run through slices 3 to 0 and leave from slice 0, next to
       the scan ports. The long hop moves into the lockup path between the
       top segment and slice 3, which shifts at 10 ns.
     - The scan shift check through every chain, and the sign-off run of
       the top in both modes.


Findings of the release 1.1 review
==================================

Release 1.1 adds the GROUP_RESULT register as a change on the routed top.
The change altered the architecture, so it was reviewed independently once
more before its RTL was written, against the requirements and the plan of
the change, and its RTL was reviewed again before the final changes.
Findings 19 to 23 come from the first of these reviews and finding 24 from
the second. The finished change was then reviewed independently against
the requirements, the plan of the change and the change itself, which gave
findings 25 to 28. The findings are numbered on from those above and listed
below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - The count and the completion sit on different stages. Group k with
       no selected row is followed at once by group k+1 with every row
       selected. Blocks of k+1 are issued while the last block of k is
       still two stages from the row-ID packer, so a count taken at the
       issue gives k 16 or 24 rows instead of 0, and k+1 65,512 instead of
       65,536.
     - serious
     - A group completes at the existing ``group_done``, when its last
       row block is written into the row-ID packer. The count is taken on
       the same row-ID stage through a registered copy of its valid, last
       and row count, so the count and the completion are both one ``clk``
       cycle later and never mix stages. ``latest`` takes the count
       together with the last block's rows.
     - Bench run +test=dict +then=group_result with back-to-back groups of
       0% then 100% selectivity and the reverse, each result checked
       against the row-ID stream and the bitmap.
   * - 20
     - The register is taken as a size for the buffer behind the stream. A
       sink that keeps ``rid_ready`` low until it has read the count stops
       the issue after about eight beats, so the group never completes and
       the register never changes.
     - serious
     - GROUP_RESULT is a count after the fact. Buffers are sized from
       GROUP_ROWS, and ``rid_ready`` must never wait on GROUP_RESULT, as the
       Murchison-PFR Interface states in section 6.4.
     - The Murchison-PFR Interface, section 6.4. Bench run +test=dict
       +then=group_result, whose row-ID sink never waits on a read of the
       register.
   * - 21
     - A stale or torn value around ``rst_n``. STATUS reads CORE_RESET = 1
       while GROUP_RESULT still shows the group from before the reset.
       Clearing the hold register while a request is outstanding tears the
       copy, which can read VALID = 0 with GROUP = 41.
     - serious
     - The bus-side copy is held at 0 while the synchronized core reset
       level is 1, and the read returns 0 in the same cycle. ``rst_n``
       alone never changes the hold register while a request is
       outstanding, and the cleared value is sent after the handshake.
     - Bench run +test=fabric_reset +then=result_reset with ``rst_n``
       alone for 3 and 10 ``clk`` cycles, with a request outstanding and
       with a completion pending, reading STATUS and GROUP_RESULT in turns
       in every ``hclk`` cycle around it.
   * - 22
     - The placement keep of the ECO fails on any removed cell. Changing
       the ID bits and the read mux by copying the resynthesized cone
       removes cells of release 1.0, and the ECO's frozen check fails.
     - serious
     - The change is additive. The input of each changed bit's output
       buffer is reconnected to a new gate after the 1.0 read mux, so no
       1.0 cell is removed, the list of exceptions is empty and
       ``cells_removed`` is bounded to 0.
     - The ECO's sign-off run, checks frozen and goals. The ECO stage's
       own count, 0 cells moved and 0 removed.
   * - 23
     - New synchronizer stages on the scan chains. Stitching the first
       stage of a new synchronizer into a chain gives it a second load,
       which the sign-off crossing scheme refuses.
     - minor
     - The synchronizers are ``pfr_sync`` of the existing kind and stay
       off the chains.
     - The sign-off check crossings with the ECO's configuration, and the
       scan shift check.
   * - 24
     - A group from before the resets is shown after them. A short
       ``hresetn`` pulse near the end of a long core reset cleared only the
       request toggle, so the clearing toggle reached the bus side after
       both resets had ended and copied the hold register from before the
       reset. Separately, a request sent just before a core reset of the
       minimum three ``clk`` cycles can reach the copy up to about two
       ``hclk`` cycles after the synchronized reset level falls, when the
       request synchronizer takes an extra cycle to resolve.
     - serious
     - A core reset returns the request toggle to 0, and the bus side
       clears its copy of the toggle while it sees the synchronized core
       reset level, so a request is dropped on both sides instead of being
       cleared by a toggle that crosses after the resets. The bus side
       keeps copies off while ``hresetn`` is low, while the synchronized
       core reset level is 1 and for two more ``hclk`` cycles after it
       falls (``reset_recent``). This replaces the first fix, under which
       both resets together cleared the hold register and the toggle
       (finding 25).
     - Bench run +test=fabric_reset +then=result_reset for the first
       case. The bench cannot produce the second case, because in
       zero-delay simulation a synchronizer never takes the extra cycle.
       It is covered by the timing argument of the Murchison-PFR
       Specification, section 11.3.
   * - 25
     - A torn value around both resets. The first fix of finding 24
       cleared the hold register and the request toggle while both
       internal resets were asserted, but the core sees ``hresetn``
       through its synchronizer up to about three ``clk`` cycles late.
       With an ``hresetn`` pulse of one to three ``hclk`` cycles and
       ``rst_n`` falling just after it, a toggle already on its way was
       copied in ``hclk`` 276 ps after the hold register was cleared. The
       read returned 0x2000_0000 (GROUP 32, VALID 0) where 0x2980_04D2
       (group 41, 1,234 rows) or 0 was due, while STATUS.CORE_RESET still
       read 0. A directed bench showed it in 37 of 650 combinations of
       phase and offset.
     - serious
     - A core reset returns the request toggle to 0 on the core side, and
       the bus side clears ``request_seen`` while it sees the synchronized
       core reset level (STATUS.CORE_RESET). No reset changes the hold
       register, which is loaded only with a new request, and there is no
       rule for both resets together. ``hresetn`` alone leaves the
       handshake running, with each toggle acknowledged without a copy.
       The Murchison-PFR Specification, section 11.3, shows why no copy
       that a read can return takes a changing hold register.
     - The copy-stability check, a monitor bound into the unit that fails
       if the hold register changed less than two ``hclk`` periods before
       any copy, with bench runs +test=dict +then=group_result and
       +test=fabric_reset +then=result_reset. It found one more case after
       this fix, the core sending again 0.6 ns before the copy of a toggle
       that a three-cycle reset had dropped; sends now wait twelve ``clk``
       cycles after a core reset.
   * - 26
     - A minimum core reset unseen by the register port. ``rst_n`` low for
       the minimum three ``clk`` cycles can pass the core reset
       synchronizer as an internal reset of two ``clk`` cycles (1.82 ns),
       shorter than one ``hclk`` period, so that STATUS.CORE_RESET never
       reads 1. A toggle sent just before is then copied after the reset,
       and the group from before the reset reads for about four ``hclk``
       cycles until the cleared value arrives.
     - minor
     - None in the RTL, because the 1.0 minimum of three ``clk`` cycles is
       kept at the pins. The Murchison-PFR Interface, section 8.1, states
       that the guarantee of no group from before the reset needs
       ``rst_n`` low for at least five ``clk`` cycles, and what happens
       below that.
     - The reset-length runs (``make check-resets``, Murchison-PFR
       Specification, section 11.6), whose synchronizer model may take a
       change one edge late. With ``rst_n`` low for five ``clk`` cycles
       they pass over six seeds and two worst-case seeds, 48 cases each,
       with no group from before the reset read after it and
       STATUS.CORE_RESET read as 1 every time. Four cycles fail on
       worst-case seeds 1 to 3, where a group from before the reset is
       read 11.5 ns after ``rst_n`` fell and CORE_RESET never reads 1. The
       five cycles rest on the crossings' delay bound, as the
       Murchison-PFR Specification, section 11.3, states. With a window of the flop's
       aperture alone four cycles pass.
   * - 27
     - Unknown values after a short power-up reset. After a power-up reset
       of only the minimum lengths (``rst_n`` for three ``clk`` cycles,
       ``hresetn`` for one to three ``hclk`` cycles), the gate-level
       netlist can keep unknown values in the request toggle, because the
       synchronizers have no reset and have not flushed when the resets
       end. The RTL resolves them, and silicon settles by itself.
     - minor
     - The Murchison-PFR Interface, section 8, states that at power-up
       both resets are held together for at least twelve ``clk`` cycles
       with both clocks running, the length that the X-propagation check
       applies.
     - The X-propagation check on the RTL and on the routed netlist at
       that length. The reset-length runs (``make check-resets``), in
       which both resets of twelve ``clk`` cycles pass over six seeds and
       a run at the worst phase. A run that fails at one cycle shorter
       cannot be made. Eleven cycles cannot fail under the model, because
       the only unknown value, ``copy_off`` at the first ``hclk`` edge
       after ``hresetn``, needs CORE_RESET known by then, which takes at
       most 3 ``clk`` periods, 2 ``hclk`` periods and 909 ps (about
       8.6 ns), so ten cycles always suffice. The short run uses nine
       cycles, the longest length that fails (3 of 200 seeds in a sweep,
       15 of 250 phase pairs), and twelve leave two cycles of margin.
   * - 28
     - The ECO's claim that only the touched nets are rerouted is too
       strong. Detailed routing shifted the wires of about 60 untouched
       1.0 nets by up to 5 um, two of them nets of the ``hclk`` tree.
     - minor
     - The claim is corrected in the ECO script and in the Murchison-PFR
       Specification, section 11.7, and the sign-off run's
       ``nets_rerouted`` figure is recorded there.
     - The ECO's sign-off run, its frozen check and its ``nets_rerouted``
       figure.

The rows above are the complete result of the review of the finished
change.


Findings of the release 1.2 review
==================================

Release 1.2 is the block's next base layout, with the function of release
1.1 in the RTL, islands of spare cells at both levels and a revision byte
set by tie cells. Its plan was reviewed independently once, against the
requirements, the plan of the change and the sign-off command's
documentation. Each finding is fixed in the Murchison-PFR architecture,
section 10, and in the design. The findings are numbered on from those
above and listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - Islands in the band alone cannot meet the distance rule. The port
       buffers of the south edge (AHB, scan and ``hclk``) sit at most 4 um
       from the die edge, at least 82 um below the band, and the buffers
       of ``in0``, ``out0``, ``in3`` and ``out3`` beside slices 0 and 3 lie
       up to 82 um from it. The island check fails on every build of the
       top.
     - serious
     - The top's islands cover the band first and then go into the edge
       margins and the channels wherever the rule still needs them. The
       rule covers every cell of the top, port buffers, fill and tap cells
       included.
     - The island check on the final top DEF (``make check-islands``,
       ``flow/check_islands.py``), which gives the largest distance from a
       standard cell to its nearest island and fails above 50 um. Its bad
       case, ``make check-islands-bad``.
   * - 30
     - ``dont_touch`` does not hold spares in place. Clock-tree and hold
       buffers placed next to an island are legalized by shifting their
       row neighbours, spares included, so the final DEF shows spares
       moved and the island check fails on every build.
     - serious
     - Every spare is locked when it is placed, flops included. Each island
       keeps one free site at each end and two between neighbouring
       spares, where those buffers can land.
     - The island check at both levels, which fails on a spare that is
       moved, resized or not locked.
   * - 31
     - The 1.1 ECO stage is not a metal-only flow. A fix of release 1.3
       that joins a spare AOI22 beside the packer loads a loop driver. The
       1.1 stage repairs that by upsizing or buffering, which changes the
       base layers, and its frozen table keeps neither ``base_layers`` nor
       any bound on ``cells_resized``, so the change passes as metal-only.
       The stage also cannot change a slice.
     - serious
     - A change in metal alone needs a stage for each level, starting from
       that level's routed database, and a sign-off configuration that
       keeps ``base_layers``, ports, pins, pin order, outline and clock
       tree with no cell added, removed, resized or moved. A slice change
       is signed off at the slice first and then at the top on the slice's
       new views. Release 1.2 drops the 1.1 ECO stage and provides the
       spares that such a stage uses (Murchison-PFR Specification, section
       13.6).
     - Closed: releases 1.2 and 1.3 have no ECO stage, and release 1.3 has
       no metal-only stage.
   * - 32
     - Spare flops behind an always enabled clock gate are untimed. The
       timer passes no clock edge through a gate whose enable is held at 1,
       so a fix of release 1.3 that registers a corrected packer term in a
       spare flop is neither timed nor repaired by the flow, and only
       sign-off after routing sees it.
     - serious
     - The spare flops of each domain sit behind one clock gate whose
       enable is a live net, the released core reset for ``clk`` and
       ``hresetn`` for ``hclk``. The island check fails on a spare flop that
       the flow's timing leaves unclocked, and on a spare clock gate
       enabled by a tie cell. Finding 45 replaced the clock gates: the
       spare flops are plain leaves of their domain's tree, which the
       timer clocks in both modes.
     - The flow's unclocked-register report (``<stage>.spares.rpt``) at
       placement and at the final stage of both levels, which the island
       check reads.
   * - 33
     - A spare flop that a fix uses may be left off the chains. A fix that
       puts a packer state bit into a spare flop leaves a functional
       register that no chain loads or observes, so the block is no longer
       full scan while the scan shift check still passes.
     - serious
     - The spare flops are on the chains of their domain from release 1.2,
       with D tied low, so a fix changes no chain.
     - The scan shift check through every chain, spares included. The
       island check, which fails on a spare flop whose scan input or output
       is not on a chain.
   * - 34
     - The island count falls below its own floor. Spreading islands by the
       50 um rule alone gives about 6 islands of 16 cells in a slice, 0.4%
       of its cells, below the floor of 1%.
     - minor
     - At least 16 islands in a slice and 10 at the top, and at least as
       many as a share of 1.5% of the level's cells at global placement
       needs, spread after the rule is met.
     - The island check's count of islands and share of spares at both
       levels, and the spare stage's own count.
   * - 35
     - Spares may raise the SLVT share. Spares drawn from the most used
       cells may be SLVT and push a slice over 32%.
     - minor
     - Spares use the level's most common threshold voltage other than
       SLVT, RVT at both levels, and count in the share.
     - The SLVT share check (``make check-targets``) and the flow's SLVT
       gate at each stage. The island check, which fails on an SLVT spare.
   * - 36
     - The revision wrapper and coverage. ``pfr_revision`` holds only cell
       instances, and if coverage counts it, its constant bits never
       toggle.
     - minor
     - The Murchison-PFR Specification, section 12, states how coverage
       treats the wrapper. It must be excluded from coverage in the top's
       sign-off configuration with its reason, and the bench's ID reads
       cover it instead.
     - Sign-off coverage of the top. The ID reads of bench runs
       +test=registers and +test=fabric_reset, and the X-propagation check.


Findings of the review of the finished release 1.2
==================================================

The finished release 1.2 is reviewed independently once more, against the
requirements, the plan of the change and the change itself. Its findings
are numbered on from those above and listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 37
     - Spare flops get no clock while a reset is held, since the enable of
       their clock gate is the released reset itself. A state bit that a
       later fix builds in a spare flop keeps its power-up value through
       the reset and loads from it at the first edge after the release.
     - serious
     - First kept as the plan set it, with the limitation stated in the
       specification. Finding 45 then removed the spare clock gates: every
       spare flop is a plain leaf of its domain's tree with D tied low, so
       it reads 0 from the first clock edge of a reset, and a fix that
       keeps state in one gives it a synchronous reset term like any
       register (Murchison-PFR Specification, section 13.5).
     - The X-propagation check of both levels' final netlists and its bad
       case, as for finding 45.
   * - 38
     - The slice's detailed route lost 6.6 ps from a global route that met
       its guard by 0.9 ps and ended at -0.7 ps, under the detailed-route
       guard of 0. Hold cells taken out at global route left 306 ends
       under their hold margin until hold repair put 347 back.
     - serious
     - The zero guard moved behind the ECO stage, whose repair on extracted
       wires closes the last misses, and the detailed-route guard lies
       10 ps below it (specification, section Stage margins). Hold repair
       at global route runs with a setup floor 2 ps above the stage guard.
     - The final stage's setup gate at both levels; hold at sign-off.
   * - 39
     - A column input pin moved onto M6 could land inside a supply strap:
       the floorplan placed the strap rows from the die origin, while the
       grid counts them from the core and snaps them, 0.116 um higher.
     - serious
     - Every M6 input pin keeps 0.4 um from the strap pair's assumed rows.
     - The placed top's DEF: the nearest M6 pin edge lies 0.288 um from a
       strap.
   * - 40
     - The island check could not run: its make rules were not included.
     - serious
     - The root Makefile includes them; ``make signoff`` and CI run it.
     - ``make check-islands``, ``make check-islands-bad``.
   * - 41
     - The ECO stage released ``dont_touch`` on every net, the revision
       ties' and the islands' tie nets included, before repair.
     - serious
     - Nets driven by a held cell stay held. Synthesis stops when a kept
       cell pattern matches no instance.
     - The island check at the final stage, which fails on a tie net that
       reaches anything but its island's spares.
   * - 42
     - The revision wrapper's bits never toggle, so the coverage check,
       which holds such RTL to toggles, fails on it.
     - serious
     - An exclusion of ``pfr_revision`` with its reason in the top's
       sign-off configuration.
     - Sign-off coverage of the top.
   * - 43
     - The overflow gate had never been seen to fail, and the ECO stage's
       reroute was not gated.
     - minor
     - ``make check-overflow-bad`` runs the gate on the release 1.0 top's
       congestion report, and the ECO stage gates its own reroute.
     - ``make check-overflow-bad`` in CI.
   * - 44
     - The integration notes still gave the column inputs of slices 0 and 3
       as one M4 pin per track beside the band-facing edge.
     - minor
     - The notes give the new pin rows of release 1.2.
     - Integration notes, section Ports.


Findings after the first run of release 1.2
===========================================

After the first sign-off run of release 1.2 its plan was reviewed again,
together with the plan of release 1.3. Findings 24 and 25 of that review
concern release 1.2 itself. They are fixed in the Murchison-PFR
architecture, section 10, and in the design, and are listed below as
findings 45 and 46. The reset-length runs of the Murchison-PFR
Specification, section 11.6, gave finding 47. The findings are listed in
the same form as above.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 45
     - Spare flops behind a clock gate that the released reset enables stay
       unknown through a reset (plan review, finding 24). In the first
       layouts of release 1.2 the spare flops took no edge while a reset
       was held and their first edge a cycle after it. A slice chain that
       ended on a spare flop shifted an unknown value on ``scan_out[7]`` in
       the first cycle after a core reset. A sticky flag that a release 1.3
       fix builds in a spare flop would take its first edge with Q
       unknown and keep that value until it is set.
     - serious
     - The netlist step puts every spare flop's clock pin on its domain's
       clock port, so the spare flops are plain leaves of their domain's
       tree with no clock gate, timed in both modes. D is tied low, so
       every spare flop reads 0 from the first clock edge of a reset. The
       spare clock gates are gone, and so is the chain stage's reordering
       of spares away from a chain's end.
     - The X-propagation check of both levels' final netlists
       (``make check-xprop-netlist-pfr_slice``,
       ``make check-xprop-netlist-pfr_top``), which requires every spare
       flop's QN and every ``scan_out`` bit known at the first clock edge
       after each ``rst_n`` and ``hresetn`` release, and its bad case
       ``make check-xprop-spares-bad``. The island check, which fails on a
       spare flop behind a clock gate, and its bad case with that fault.
       Both in the release run of release 1.2.
   * - 46
     - Spares made in the layout keep the equivalence check of sign-off
       open, and its pending row can hide later faults (plan review,
       finding 25). Release 1.2's run left 34 of the slice's 46 and 19 of
       the top's 64 spare flops undecided, since they had no counterpart
       in the synthesized netlist. A wrong next state of a register that a
       release 1.3 fix changes would fall in the same excused item, and
       the project's own equivalence check read the placed slice only.
     - serious
     - A netlist step between synthesis and the floorplan adds the islands
       to the synthesized netlist under the names that the layout keeps,
       and sign-off reads that netlist, so its equivalence check pairs
       every spare (Murchison-PFR Specification, section 13). The
       project's own equivalence check proves the final netlists of both
       levels against their RTL in ``make signoff``, the top with the
       slices and memory macros as boxes, in place of the check of the
       placed slice.
     - The equivalence check of sign-off at both levels, which passes at
       both with every spare paired (6 of 6 items each). The project's
       own equivalence check of both levels' final netlists and its bad
       case at each level, one gate reaching an output swapped for its
       dual. Both in the release run of release 1.2.
   * - 47
     - A sentence of the Murchison-PFR Specification, section 11.3, held
       that the synchronizer stages take their reset levels before either
       reset ends. With a late capture, the group result's acknowledge
       synchronizer (``u_group_result.u_acknowledge_sync``) was still
       unknown up to 13.4 ns against a release at 10.9 ns in 13 of 40
       power-up seeds.
     - minor
     - None in the RTL, because ``settle`` holds off the core's next send,
       the only use of the acknowledge, for twelve ``clk`` cycles after
       the core reset. The sentence is corrected.
     - The reset-length runs at power-up (``make check-resets``), which
       fail on any unknown value at an output, in a read or in a decision
       of the request path.


Findings of the release 1.3 review
==================================

Release 1.3 is laid out as a new run of the whole flow, which carries
three changes of function and four repairs (Murchison-PFR Specification,
section 14). Its plan was reviewed together with the first run of release
1.2, and findings 26 to 31 of that review concern release 1.3. They are
listed below as findings 48 to 53. The findings about a metal-only stage
(frozen layers, used spares, the 1.3 reference netlist, metal-only timing
and the 1.3 make targets) are closed by the new run, and the last column
names the check that covers each of the others.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 48
     - The INVERT change sits at different register boundaries in RTL and
       metal. With INVERT = 1, no test enabled and a commit, a metal fix
       where ``cfg_data`` enters the banks loads 0 into the bank's INVERT
       bit, while an RTL edit at the predicate loads 1, so the equivalence
       and RTL checks of the 1.3 slice fail.
     - serious
     - The 1.3 RTL masks INVERT where ``cfg_data`` enters the banks, with
       the enables of the same configuration word, as the metal change
       does.
     - The bench's INVERT cases in ``+test=select`` and the registers'
       readback (``make bench``). The equivalence and RTL checks of the
       slice in the whole flow's layout and sign-off of release 1.3, not
       yet run.
   * - 49
     - An incremental route on a routed database also moves neighbouring
       wires and clock trunks, so a slice fix routed on M2 and M3 changes
       M4 and M5 wires that the configuration lists as unchanged.
     - minor
     - The touched nets are routed in a session from the DEF in which every
       other net is held as special wiring, and their wires are joined
       back. The goal ``nets_rerouted`` is the change's own net count.
     - Closed: release 1.3 has no metal-only stage.
   * - 50
     - The layer RC correlation narrowed to the touched nets replaces the
       worst 1,000 endpoints of the requirement with a few dozen nets.
     - minor
     - The standing measure on each level's final 1.3 netlist, with the
       touched nets listed beside it.
     - ``make rc-correlation`` on both levels of release 1.3: 24.6 ps and
       29.2 ps against 36.4 ps (signoff-07-release-1.3).
   * - 51
     - RO_WRITE contradicted the ERROR text. The interface held ERROR bits
       1 to 7 in ``clk``, cleared by ``rst_n`` and read two to three
       ``hclk`` cycles late, and said that a write to a read-only register
       sets no flag, so a bench written from it expects the wrong outcome
       of each.
     - minor
     - RO_WRITE is an ``hclk`` flag read directly and kept through
       ``rst_n``. The Murchison-PFR Interface names ERROR bits 1, 2 and 4
       to 7 as the ``clk`` bits and states that release 1.3 sets RO_WRITE
       on such a write.
     - The bench's RO_WRITE cases in ``+test=registers``,
       ``+test=core_reset`` and ``+test=fabric_reset`` (``make bench``), and
       the X-propagation check of the 1.3 RTL across ``rst_n`` and
       ``hresetn`` alone (``make check-xprop``).
   * - 52
     - RO_WRITE needs more gates than one island holds: a read select for
       ERROR, a decode of four addresses and the clear and reset terms
       take about 13 to 20 gates against 15 in one island.
     - minor
     - The gates of each change and the 1.2 nets that they use are listed
       in the Murchison-PFR Specification, section 14, before the stage.
       RO_WRITE uses eight spares of the register bank's island and one
       NAND2 of the island beside the driver of ``ahb_hrdata[3]``.
     - Closed: release 1.3 has no metal-only stage.
   * - 53
     - A used spare is paired by name with an unused one. If the
       resynthesized 1.3 netlist still holds every spare as unused, the
       equivalence check pairs the RO_WRITE flop of the layout with the
       reference's tied-low spare of the same name, and their next states
       differ.
     - serious
     - The 1.3 reference holds only the spares that the change leaves
       unused, so the used flop is paired with ``ro_write`` by its
       function.
     - Closed: release 1.3 has no metal-only stage, so it uses no spare.

The change was then reviewed independently once more, by one reviewer who
had no part in it, against the interface, the patches, the change scripts
and their gate lists. The review worked the interface's outcomes through
the RTL and the gates, proved the slice's term over all 32 input
combinations and the flag's next state over its 18 cone inputs against the
RTL, and compared every bit of ``ahb_hrdata`` with release 1.2 over 131,072
random patterns. It found no error of function. Its findings are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 54
     - The sign-off configurations of the 1.3 function name no layout and
       no frozen start, so a change that moved, resized or added a cell
       would pass every check that they run.
     - serious
     - Each configuration names its changed layout and a frozen start at
       the level's routed 1.2 layout, with ``cells_added``,
       ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0.
     - Closed: release 1.3 has no metal-only stage, and its sign-off uses
       the normal configurations of both levels.
   * - 55
     - The equivalence reference of the changed levels is missing:
       ``make synth-1.3`` writes no spare islands, and the islands added
       as in release 1.2 would hold a tied-low ``spare_00_flop_0`` beside
       ``ro_write``.
     - serious
     - As finding 53: the reference holds the spare islands without the
       spares that the change uses.
     - The equivalence and RTL checks of both levels of release 1.3,
       against each level's synthesized netlist with its islands: passed,
       every spare paired (signoff-07-release-1.3).
   * - 56
     - No metal-only stage, no routed timing and no 1.3 slice views exist.
       Under the placement estimate, the OR of the slice's term loads the
       hold buffers of ``cfg_data[149]`` and ``[151]``, which takes those
       bank bits from about 140 ps of setup to 37 to 46 ps.
     - serious
     - The metal-only stage of each level, the slice's new timing views
       and the top judged on them.
     - The slack and electrical checks of both levels of release 1.3, the
       top on the new slice's views: passed (signoff-07-release-1.3).
   * - 57
     - The change scripts find the 1.2 nets by their synthesized names and
       only check that they exist, so a rebuild that kept a name on
       another function would be joined unseen.
     - serious
     - The scripts are committed with the stage, and the equivalence check
       of each changed level against the 1.3 RTL follows every change.
     - Closed: release 1.3 has no metal-only stage.
   * - 58
     - A CLEAR_ERRORS written while BUSY = 1 is refused and must not clear
       RO_WRITE, but an RTL that cleared on any CMD write passed all
       twelve bench runs.
     - minor
     - A bench case sets RO_WRITE, starts a command and writes
       CLEAR_ERRORS again while BUSY = 1.
     - ``+test=registers`` in ``make bench``.
   * - 59
     - INVERT with EQ1_EN alone or DICT_EN alone was covered only by random
       configurations. An RTL that left EQ1_EN out of the term failed one
       run of twelve.
     - minor
     - Fixed columns with INVERT and EQ1_EN alone and with INVERT and
       DICT_EN alone, in both banks.
     - ``+test=select`` in ``make bench``.
   * - 60
     - The used spare flop becomes a register of the function, but scan and
       X-propagation still treat it as a spare, and the new inverter on its
       QN loads the chain 8 shift path.
     - minor
     - Scan shift through every chain and X-propagation with ERROR at its
       reset value on both changed netlists, with the used spares listed.
     - Closed: release 1.3 has no metal-only stage, so RO_WRITE is an
       ordinary flop of the netlist. Scan shift through every chain
       (``make check-scan``) and the X-propagation check of both final
       netlists (``make check-xprop-netlist-pfr_slice``,
       ``make check-xprop-netlist-pfr_top``): scan shift passed, and
       X-propagation passed in the slice and failed in one cycle of the
       top, as finding 63 records (signoff-07-release-1.3).
   * - 61
     - ``metal13_ro_read_n`` runs about 77 um from a NAND2x1 to the island
       beside ``ahb_hrdata[3]``.
     - minor
     - The routed figures decide. A spare buffer of an island on the way
       splits the wire if its slew or delay misses.
     - Closed: release 1.3 has no metal-only stage.

Findings of the release 1.3 repairs
===================================

The function of release 1.3 and its sign-off set-up showed the four faults
below, which the new run repairs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 62
     - A CLEAR_ERRORS alone that ``hresetn`` cut within its settle window
       set COMMIT_ABORTED (ERROR 0x4, 0x14 with LAST_MISMATCH), because the
       dropped and abandoned terms flagged any command. Qualifying them by
       the command's COMMIT bit alone lost the flag of a commit cut within a
       cycle of its data phase, since ``hresetn`` cleared the bit before the
       core read it.
     - serious
     - COMMIT_ABORTED is set only for a command that held COMMIT, and the
       command bits keep a cut command through ``hresetn`` until the next
       command.
     - ``+test=cmd_cut`` and ``+test=commit_window`` in ``make bench``.
   * - 63
     - The slices' bank gates were enabled during a core reset, so all
       1,232 bank registers sampled the ``hclk`` staging registers at every
       ``clk`` edge of the reset while a write could change them.
     - serious
     - The reset is left out of the bank gates' enable, as at the top. The
       crossing entries give reasons that hold.
     - ``make check-banks`` with its bad case ``make check-banks-bad``,
       ``+test=bank_reset``, the X-propagation checks. Open: the top's
       final netlist reads ``scan_out[2]`` and ``[3]`` unknown in one
       cycle inside a core reset, where slice chains end on code-queue
       registers that load data derived from the bank words.
   * - 64
     - The IR analysis added 0.0002 mW to each regfile and 0.40 mW to each
       bitmap macro, far below the stated full-rate power. At that power
       the top's ground drop reached 20.3 mV against the 12.6 mV budget.
     - serious
     - Each macro at its stated full-rate power, and a second ground strap
       in every M8 and M9 pitch of the top.
     - The sign-off ``ir`` check of both levels, reported in mV: 1.26 mV
       in the slice and 7.92 mV at the top (signoff-07-release-1.3).
   * - 65
     - The detailed-route gate accepted -10 ps while global-route guards
       of 5 ps and 15 ps let builds pass that ended detailed route at -0.7
       and -2.2 ps.
     - serious
     - The detailed-route gate at 0 ps, the slice's guard at 9 ps from the
       measured losses, and the causes of the larger losses removed (hold
       cells inside paths, unsplit slice wires).
     - The stage gates of the release 1.3 layouts. Open: the slice's
       guard of 7 ps is under its largest measured loss, 8.2 ps.

Findings of the bench after release 1.3
=======================================

A one-line fault in the RTL of release 1.3 passed all twelve bench runs.
The bench gained the case below; the RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 66
     - ``final_first`` in ``rtl/pfr_issue.sv`` (line 109) taken as a final
       block of 1 instead of 0. The lane mask of a group's first block is
       then wrong only when that block issues in the cycle right after the
       last block of the group before, and only for groups of 16 rows or
       fewer; in any other cycle the register is rewritten from the block
       counter first. In the twelve runs one such issue occurred, of a
       group of 8 rows, whose single block fills every lane either way.
     - minor
     - Four groups of 5, 12, 1 and 9 rows, every row selected, each queued
       behind a group of 64 rows whose last block is held by a stalled
       ``out0``, two in each bank. With the fault, the group of 5 rows
       sends 8 rows and the group of 12 rows loses four of its first
       block.
     - ``+test=dict +then=group_result`` in ``make bench``.
