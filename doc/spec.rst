==============================
Murchison-PFR Specification
==============================

.. sectnum::
   :suffix: .

Design
======

Murchison-PFR is a predicate-pushdown column filter reader for ASAP7 at
1.1 GHz. It filters four bit-packed column streams of one row group in step.
Each column is handled by a column slice (``pfr_slice``), which unpacks
``LANES`` codes per cycle, evaluates the column's predicate per code and
compacts the surviving codes into full 256-bit beats. The top (``pfr_top``)
combines the four predicates into one selection per row, computes the
popcount prefix that steers the slices' compaction, compacts the row IDs,
stores the group's selection bitmap for export and holds the AHB-Lite
registers.

The slice is hardened once and placed four times (``u_slice0`` to
``u_slice3``). The ports, stream formats, selection function, registers and
reset outcomes are given in the Murchison-PFR Interface, which is part of
this specification.

``LANES`` is the number of rows handled per cycle per column. The RTL is
parameterised by it where that is natural, and only 8 is built and tested.
Values of 6 to 8 are allowed, and throughput scales with it. The first
synthesis decided the value given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Value
     - State
   * - ``LANES``
     - 8
     - Fixed. At 8 the slice has 25,501 cells against its estimate of
       27,000, which is 5.6% under. Fewer lanes would take it further under,
       because every lane-wide unit scales with ``LANES``, so 8 comes nearest.
       The top has 15,446 cells against 16,000.


The RTL was frozen at commit ``c81a5bc``. The freeze rests on the testbench
passing at both levels with 100% of the slice's lines and branches and
99.3% of the top's lines and 98.4% of its branches covered. A later change
of the RTL needs a reason from a report, a review or a failing test, written
in its commit. Four changes have been made since, listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Commit
     - Change
     - Reason
   * - ``0f4ce5e``
     - The output FIFO is read through a pointer, so that its read
       handshake reaches no clock gate.
     - Setup miss in the slice's first sign-off run.
   * - ``4462ab5``
     - Both reset synchronizers pass the assertion as well as the release,
       and a commit takes effect only after three cycles with the request
       and the ``hresetn`` copy still high.
     - Design review findings 14 and 15, and the top's crossings check.
   * - ``af1e11c``
     - The scan bypass of the reset synchronizers is a kept net.
     - The top's crossings check, which traced the raw resets through a
       consensus term of the synthesized bypass.
   * - ``58b01ca``
     - The cursor counts the cycle that starts a group as reading it when
       it asks for input beats.
     - The bench's input acceptance case, which found a column taking a
       third beat at narrow widths as a group started.

Release 1.1 added the GROUP_RESULT register and raised the ID to
0x5046_5202. It was a change of function, and the freeze held it to an ECO
on the routed top of release 1.0 (section 11), which left the slices as
they were.

Release 1.2 is the block's next base layout (Murchison-PFR architecture,
section 10). Its RTL holds the function of release 1.1, both levels carry
islands of spare cells (section 13), and the revision byte of the ID is
driven by tie cells of the layout (section 12), which gives ID =
0x5046_5203. The ports, the interface timing, the budgets and the targets
are those of release 1.0.

A new base layout is built from the RTL again, so the freeze rule that held
release 1.1 to an ECO does not apply to it. The patches of release 1.1 to
the RTL, bench, model and constraints are therefore written into the
sources themselves, and the ECO and its patches have left the project. A
base that carried its function as patches could not be rebuilt cleanly,
because every build would replay the ECO on the older layout, and a metal
change on it would rest on the cells that the ECO added rather than on a
layout planned for such changes. The RTL of release 1.2 differs from that
of release 1.0 by the unit ``pfr_group_result`` with its read at 0x01C,
whose function is that of release 1.1, and by the revision wrapper
``pfr_revision``.

Release 1.3 is the next base layout, built from its RTL by the whole flow
at both levels. It carries three changes of function and four repairs
(section 14). The repairs need a new placement, power grid and route,
which a change in the metal layers alone cannot carry. Both levels keep
their spare islands (section 13) for later fixes in metal. Release 1.2 is
rebuilt from its own commit (``6a2a3d4``). The ports, the interface timing,
the budgets and the targets do not change.

Units
=====

Slice units
-----------

Each slice holds the units below, west to east in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Unit
     - Function
     - Storage
   * - ``pfr_input_reg``
     - Skid buffer with a registered ``in_ready``
     - 2 x 260 flops
   * - ``pfr_cursor``
     - Two-beat window, bit offset, row count, group parity, dictionary beats
       to the writer, hold of a group's first code beat
     - 512 flops
   * - ``pfr_unpacker``
     - Funnel shift, then width mask and lane extract, in two stages
     - 2 x 256 flops
   * - ``pfr_compare``
     - Per lane range test, two equality tests, enables and invert
     - 8 x 2 flops
   * - ``pfr_dict_bitmap``
     - Eight ``pfr_dict_ram``, one a lane, read at ``{bank, code[10:6]}``
       and followed by a 64:1 bit select on ``code[5:0]``
     - 8 macros
   * - ``pfr_dict_writer``
     - One dictionary beat buffered and written as four words into all eight
       macros of the idle bank
     - 256 flops
   * - ``pfr_code_queue``
     - Codes waiting for their selection, 12 entries of ``LANES`` x 32 bits
     - 12 x 256 flops
   * - ``pfr_packer``
     - 16 slots of 32 bits, fill pointer, crossbar from lane i to slot
       (fill + prefix\ :sub:`i`) mod 16
     - 512 flops
   * - ``pfr_out_fifo``
     - 8 entries, up to two writes and one read per cycle
     - 8 x 262 flops
   * - ``pfr_slice_config``
     - Two banks of the 154-bit configuration word
     - 2 x 154 flops

Top units
---------

The top holds the units below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``pfr_aligner`` (x4)
     - One FIFO of predicate entries {bits, last, parity} per slice,
       12 deep
   * - ``pfr_combiner``
     - AND or OR of the enabled columns' predicates per row
   * - ``pfr_prefix``
     - Selected lanes below each lane, and their total
   * - ``pfr_issue``
     - Pops all aligners together, keeps the output credits and its own copy
       of the fill pointer, drives the selection register
   * - ``pfr_rid_gen``, ``pfr_packer``, ``pfr_out_fifo``
     - Row-ID generation and compaction, with the slice's packer and FIFO
   * - ``pfr_bitmap_store``
     - Two ``pfr_bitmap_ram``, word collector, export reader with a small
       output buffer
   * - ``pfr_ahb_regs``
     - AHB-Lite slave and register bank on ``hclk``
   * - ``pfr_cmd_sync``
     - Command handshake, LOADED bits and next bank
   * - ``pfr_status_sync``
     - Status and error levels into ``hclk``
   * - ``pfr_reset_sync`` (x2), ``pfr_sync``
     - Reset synchronizers and two-flop synchronizers
   * - ``pfr_top_config``
     - Two banks of OR, COL_EN, ROWS_M1 and RID_BASE
   * - ``pfr_group_result``
     - Selected-row count of each completed group and its copy into
       ``hclk`` (release 1.1)
   * - ``pfr_revision``
     - Eight tie cells that drive the revision byte of the ID, inside
       ``pfr_ahb_regs`` (release 1.2)

Flow control
------------

Each row block carries its group parity and a last flag. The parity selects
the configuration bank and the dictionary bank, so a group's settings and
dictionary change exactly at its first row. The cursor holds a group's first
code beat until the bank of that parity is loaded and the dictionary writer
is empty. The dictionary writer holds its first write to a bank until no row
block of that bank's previous group is in the front end.

The issue control pops one entry from all four aligners when all are
non-empty, every output FIFO (four slices and the row ID) has at least two
credits, and the group's bitmap macro is free. One issue produces at most
one beat per output, or two at the end of a group. The issue control keeps
its own copy of the packer fill pointer, so each credit counter falls by the
beats that the issue actually produces and rises at each pop seen at the
top's ports. A slice stops its unpacker when its code queue, with the blocks
in flight, could overflow. The aligner cannot overflow, because it holds a
subset of the code queue. The selection for a row block reaches all slices
in the same cycle.

The packer's 16 slots are two halves of eight. When the fill pointer
crosses the end of a half, that half is written to the output FIFO as a full
beat in the next cycle. At the last block of a group the remaining slots
form the partial beat and the fill pointer moves to the start of the next
half.

Slice ports
-----------

The slice ports are listed below. Every signal is on ``clk``. The stream
ports carry the formats of the top's streams, and ``rst_n`` is the top's
synchronized core reset.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock, synchronous core reset (active low)
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Scan chains, ``scan_out`` low until stitching
   * - ``in_data``, ``in_valid``, ``in_ready``, ``in_dict``, ``in_last``
     - in, out
     - 256, 1
     - Column input, valid gated by the core reset at the top
   * - ``out_data``, ``out_count``, ``out_last``, ``out_valid``,
       ``out_ready``
     - out, in
     - 256, 4, 1
     - Column output
   * - ``cfg_load``, ``cfg_bank``
     - in
     - 1
     - One-cycle load pulse and the bank it loads
   * - ``cfg_data``
     - in
     - 154
     - Configuration word from the staging registers, stable while
       ``cfg_load`` can pulse
   * - ``cfg_loaded``
     - in
     - 2
     - LOADED bits from the top
   * - ``pred_valid``, ``pred_bits``, ``pred_last``, ``pred_parity``
     - out
     - 1, 8, 1, 1
     - Registered predicate of a row block (cycle 5), 0 for lanes beyond
       the group's rows
   * - ``sel_valid``, ``sel_mask``, ``sel_prefix``, ``sel_total``,
       ``sel_last``
     - in
     - 1, 8, 24, 4, 1
     - Selection of a row block, with 3 bits of prefix per lane
   * - ``last_mismatch``
     - out
     - 1
     - One-cycle pulse when ``in_last`` disagrees with the row count

The configuration word is packed as follows, most significant field first.

=========  ==========  ==========================================
Bits       Field       Source
=========  ==========  ==========================================
153        INVERT      COLc_CTRL bit 12
152        DICT_EN     COLc_CTRL bit 11
151        EQ1_EN      COLc_CTRL bit 10
150        EQ0_EN      COLc_CTRL bit 9
149        RANGE_EN    COLc_CTRL bit 8
148:144    WIDTH_M1    COLc_CTRL bits 4:0
143:128    ROWS_M1     GROUP_ROWS, the same in every slice
127:96     EQ1         COLc_EQ1
95:64      EQ0         COLc_EQ0
63:32      HI          COLc_HI
31:0       LO          COLc_LO
=========  ==========  ==========================================


Pipeline
========

The pipeline from an accepted input beat to the output port is shown below
for ``LANES`` = 8, code width 32 and no backpressure. Cycle 0 is the cycle of
the input handshake.

=====  =====  ================================================================
Cycle  Level  Stage
=====  =====  ================================================================
0      slice  Input register (skid buffer)
1      slice  Cursor window
2      slice  Unpacker stage 1, funnel shift
3      slice  Unpacker stage 2, width mask and lane extract, block into the
              code queue
4      slice  Compare, macro read address captured from the stage-2 register
5      slice  Macro read, 64:1 bit select, predicate register
6      top    Aligner register
7      top    Combine, popcount prefix, issue, selection register
8      slice  Selection register
9      slice  Packer slot write and fill-pointer update in one cycle
10     slice  Output FIFO write
11     port   ``out{c}_valid``
=====  =====  ================================================================

The packer's slot write and fill-pointer update close in one cycle with no
multicycle exception, because the next block's slots depend on the updated
pointer.

Latency
-------

Latency is counted for the row block that completes an output beat or ends a
group, with every output ready. It runs from the later of two events to the
first cycle that output beat is valid. The first event is the acceptance of
the last input beat, over the four columns, that holds bits of the block.
The second is the cycle in which the unpacker starts the block. At width 32
both events fall on the input handshake, and the table above gives 11
cycles against the bound of 16, which leaves 5 cycles for stages that
closure adds. At narrow widths one beat holds up to 32 row blocks, which
cannot all leave within 16 cycles of the beat at 8 rows per cycle, so the
second event applies.

The code queue depth of 12 covers the loop from cycle 3 to cycle 9 plus the
unpacker's stop latency. The output FIFO depth of 8 covers the credit loop
from the issue in cycle 7 to the credit's return at a pop, with two credits
needed per issue.

Throughput
----------

The block takes ``LANES`` rows per cycle per column, all four columns in
step, at every selectivity. The sustained workload measures it as
``rows_per_kcycle``, the rows per column per 1,000 cycles over whole
65,536-row groups with dictionary reloads and every output ready, counted
from the acceptance of the first code beat of the first measured group to
the last output beat of the last. The throughput is ``rows_per_kcycle`` /
(10 · ``LANES``) in percent and must be at least 99%, which is 7,920 rows
per 1,000 cycles at ``LANES`` = 8. A group of 65,536 rows at width 32
takes 8,192 cycles. Each dictionary beat takes an
input cycle from its column, and the columns run in step, so the eight
spaced beats of each of the four columns cost at most 32 cycles a group
(0.4%). Beats sent closer than four cycles apart cost up to three more
cycles each. The workload also prints ``lanes`` and ``latency_cycles``. Runs
with throttled outputs print none of these figures.


Memories
========

All macros are the kit's and sit behind wrappers, which instantiate them by
their kit names. The project has its own behavioural models of both, because
the kit's model of the register file has other ports. Both macros have
typical timing views only, so their timing carries a 10% derate and every
macro figure in this specification is an estimate.

The macros are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 50

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeregfile_64x64``
     - 32 (8 a slice)
     - 8.36 x 28.0
     - Two dictionaries of 2,048 pass bits per lane. Word ``{bank,
       code[10:6]}`` holds the pass bits of 64 codes. ``rclk`` and ``wclk``
       both come from ``clk``, each through its own clock gate.
   * - ``fakeram7_256x256``
     - 2
     - 33.25 x 84.0
     - Selection bitmap of up to 65,536 rows, one macro filled while the
       other is exported

The dictionary read is synchronous. The address is captured at the end of
cycle 4 from the unpacker's stage-2 register and the data is used in
cycle 5. Every lane has its own macro because the eight lanes read eight
different codes in the same cycle, and every macro holds the full
dictionary. A dictionary beat is written as four 64-bit words into all
eight macros of the idle bank.


Clocks and resets
=================

Clocks
------

The clocks of both modes are listed below. ``hclk`` is asynchronous to
``clk``.

=======  ==========  ==========  ===============  ===============
Clock    ``func``    ``shift``   Setup uncert.    Hold uncert.
=======  ==========  ==========  ===============  ===============
clk      0.909 ns    10 ns       27 ps            8 ps
hclk     2.5 ns      10 ns       75 ps            8 ps
=======  ==========  ==========  ===============  ===============

Timing is met at SS 0.63 V 100 C with 5% OCV, and hold also at FF. The port
budgets are an input delay of 410 ps and an output delay of 455 ps on
``clk`` for the stream ports, and 1.25 ns both ways on ``hclk`` for
``ahb_*``, driven by ``BUFx2_ASAP7_75t_R`` with a 4 fF load.

Clock-domain crossings
----------------------

Every crossing between ``clk`` and ``hclk`` is listed below. Each path of a
crossing is bounded without clock latency and left out of hold timing. The
bound is one ``clk`` period unless the table gives another.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Crossing
     - Direction
     - Method
   * - Command request and acknowledge
     - both
     - Four-phase handshake, each level through a ``pfr_sync``
   * - Staging registers into the configuration banks
     - ``hclk`` to ``clk``
     - Qualified by the handshake. The banks of the top and the slices load
       only on ``cfg_load``, which the core reset does not enable. Writes
       are refused while BUSY = 1, so the data is stable while ``cfg_load``
       can pulse. A load takes effect only
       after three more cycles with the request and ``hreset_core_n`` high,
       because ``hresetn`` clears the staging registers before either falls
       in ``clk``.
   * - LOADED0, LOADED1, NEXT_BANK, CORE_RESET, ERROR bits 1, 2 and 4 to 7
     - ``clk`` to ``hclk``
     - One ``pfr_sync`` each, independent levels
   * - ``rst_n``
     - into ``clk``
     - ``pfr_reset_sync``, assertion and release each after two edges
   * - ``hresetn``
     - into ``clk``
     - ``pfr_reset_sync``, gives ``hreset_core_n``
   * - Group result request and acknowledge (release 1.1)
     - both
     - Toggle handshake, each toggle through a ``pfr_sync``
   * - Group result hold register into ``result`` (release 1.1)
     - ``clk`` to ``hclk``
     - Qualified by the request toggle. Bounded to one ``hclk`` period
       (section 11.4).

The staging registers reach the configuration banks of the slices through
the slice pins ``cfg_data``, so that bound is split between the levels. The
top bounds its part, from the staging register's clock pin to the slice pin,
to half the period (454.5 ps in ``func``). The slice takes the other half as
the input delay of ``cfg_data``, counted from its mean clock arrival.

The slice's timing view gives each ``cfg_data`` pin a setup time of
D - L + t\ :sub:`su`, where D is the delay from the pin to the bank
register, L that register's clock latency and t\ :sub:`su` its setup time.
The top's check therefore reads A + D + t\ :sub:`su` <= 454.5 ps + L, where
A is the top's part. Flat timing, without latency at either end, needs
A + D + t\ :sub:`su` <= 909 ps. The first implies the second while L stays
below the slice's half, 454.5 ps, less the 5% derate on D that the view
leaves out. The slice's clock latency at SS is about 360 ps, which leaves
about 90 ps. The bypassed ``rst_n`` of shift mode is split in the same way,
half of the 10 ns shift period on each side.

The other bounds of this section start and end at the top. The status and
acknowledge levels are launched by registers of the command synchronizer
(``u_cmd_sync``), and ``hresetn`` and the command request are captured in
the band, so no part of their paths lies inside a slice.

Clocked paths across the slice boundary (the column inputs and outputs,
the spine, and the scan paths through the lockup latches in shift mode) are
timed at the top through the slice's view, whose arcs hold the delay and
clock latency inside the slice. The hierarchical and flat checks of these
paths differ only by the 5% derate on the part inside the slice, which the
view leaves out, and by the slew at the slice pin. That difference is
covered by the flat timing check of the two routed levels, which must pass
in both modes at SS and FF.

Resets
------

``rst_n`` is asynchronous to ``clk``. A two-stage synchronizer at the top
passes both its assertion and its release and gives ``core_rst_n``, which
every ``clk`` register of the top and the slices uses as a synchronous reset.
Because ``core_rst_n`` changes only at a clock edge, the port gates driven
from it never cut a valid or ready in mid-cycle, and their paths to the ports
are timed like any other output. ``hresetn`` is released by the fabric in step
with ``hclk`` and is used synchronously and directly by every ``hclk``
register, so an access in the first cycle after its release is taken. A
second synchronizer gives its copy in ``clk``, ``hreset_core_n``. With
``scan_mode`` = 1 both synchronizers pass the raw reset. Every enable of a
clock gate is ORed with the synchronous reset, so gated registers reset too.

A reset of one domain alone leaves the other running. A core reset drops
the rows in flight, empties both configuration banks, restarts the group
parity and the next bank at 0, restarts the dictionary beat counts, empties
the bitmap store and clears the ``clk`` error flags. The top gates every
stream ready and valid with ``core_rst_n``, so no transfer completes once
the internal reset is asserted. The dictionary macros keep their
contents, and the AHB registers keep their values. A fabric reset returns
every ``hclk`` register to its reset value, except the two command bits
behind the request. They keep the last command, so that the core can tell
whether a command that the reset cut held a commit. The core finishes the groups
it holds, and the LOADED bits, next bank and ``clk`` error flags survive. A
commit cut off by either reset is discarded. It is flagged, except when
``hresetn`` discards it while the core reset is asserted. The outcomes at the
ports are given in the Murchison-PFR Interface, section 8 and section 9.


Floorplan
=========

The outline is 1.5 times as wide as it is tall. All four column streams
enter on the west edge and leave on the east, so each slice is a full-width
strip and the four are stacked. The top logic sits in a band between slices
1 and 2, so the spine from the band to any slice crosses at most one slice
and one channel.

Derivation
----------

The symbols and values used below are listed in the following table.

======  ===========================================  ==================
Symbol  Meaning                                      Value
======  ===========================================  ==================
H, W    Die height and width                         W = 1.5 H
m       Edge margin for port buffers                 4 um
c       Channel between slices 0 and 1, 2 and 3      12 um
k       Monitor keep-out, square                     18 um
g       Margin between keep-out and band edge        1 um
u       Slice starting utilization                   0.47
A       Cell and macro area of one slice             4,446 + 1,873 um\ :sup:`2`
r       Row height                                   0.27 um
======  ===========================================  ==================

A slice's area is A / u, and its width is W - 2m. One row at the top of the
strip stays empty, because its rail would stand half outside the strip, so
the strip's height is h = A / (u (W - 2m)) + r. The keep-out is centred at
40% of the width and 60% of the height, 0.1 H above the die centre. The
band sits at the centre of the stack, so for the keep-out it must reach
0.1 H + k/2 + g on either side of the centre, which gives
b = 0.2 H + k + 2g. The two standing bitmap macros need a fixed band
instead: their height of 84 um, an edge gap of 2.016 um (2 um on the M4
pitch) above and below, and one M4 pitch for the pin lift, 88.08 um in all.
The taller rule sets the band. Stacking margins, slices, channels and band
gives

.. code-block:: text

   H = 2m + 4h + 2c + max(0.2 H + k + 2g, 88.08 um)

which is solved together with W = 1.5 H and h = A / (u (W - 2m)) + r.

For the first estimate, a slice holds 27,000 cells at about 0.156 um\ :sup:`2`
each (4,220 um\ :sup:`2`) and eight macros of 234 um\ :sup:`2`
(1,873 um\ :sup:`2`), so A is about 6,090 um\ :sup:`2` and A / u about
12,960 um\ :sup:`2`. This gives a slice of 360 x 36 um, a band of 69 um and
a die of 368 x 245 um (W = 1.5 x 245 um, rounded up). The estimate is
recomputed from the first synthesis and then frozen as the goal on
``die_area_um2``.

The regions of the first estimate are listed below, from the south edge.

==================  ===============  ==========================================
Region              y (um)           Content
==================  ===============  ==========================================
Margin              0 to 4           Port buffers
``u_slice0``        4 to 40          R0, band-facing edge north
Channel             40 to 52         Spine repeaters only
``u_slice1``        52 to 88         R0, band-facing edge north
Band                88 to 157        Top logic, bitmap macros, keep-out
``u_slice2``        157 to 193       MX, band-facing edge south
Channel             193 to 205       Spine repeaters only
``u_slice3``        205 to 241       MX, band-facing edge south
Margin              241 to 245       Port buffers
==================  ===============  ==========================================

The keep-out spans x = 138.2 to 156.2 um and y = 138 to 156 um. Placement
and M1 to M5 are blocked there. In the band, the AHB slave and registers sit
west of the keep-out, the spine logic next to the slices' spine pins, and the
row-ID packer and the bitmap macros east of the keep-out.

Macros
------

The macros stand, with their pins on the M4 edge that the kit's layout gives
them. Turned by 90 degrees, their M4 pins at a 96 nm pitch would line up
along M4's preferred direction and break its minimum-area and rectangle rules
at every neighbouring pin (the Murchison-PFR Design Review, finding 11). The
eight dictionary macros of a slice stand back to back in pairs, in one block
of about 92 x 28 um at the west end of the strip against its outer edge, and
each pair shares a 6 um pin channel. No horizontal track crosses a standing
macro below M5, so only the macros' own nets use the rows above the block,
and the column input pins stand on the band-facing edge just east of the
block. Each macro has one tie cell for its write mask, and the nets shared by
several macros are kept whole through placement and routing.

The two bitmap macros stand back to back in the band east of the keep-out.
The band is therefore as tall as the larger of the keep-out rule (72.7 um
at the final height) and the macros' 88.08 um.

The floorplan script solves the derivation with the synthesized slice's
cell area and snaps every edge to the placement and track grids. Its
figures for the final run are listed below. A / u is 13,456 um\ :sup:`2`.
The strip height is rounded to 130 rows, and the width then follows from
the area on a 0.432 um grid, so the strip holds A / u in its rows at a
utilization of 46.96%. The die width is the strip and two margins on that
grid, and the height is W / 1.5 rounded to 2.16 um, the common step of the
rows and the M4 tracks. The strips are then placed from both edges on the
M4 tracks, so the band takes what is left, 91.10 um, which is 3.02 um more
than the macros need.

==========================  ======================  ====================
Figure                      Value                   Rule
==========================  ======================  ====================
Strip (slice die)           386.64 x 35.10 um       13,571 um\ :sup:`2`
Die                         394.85 x 263.52 um      104,050 um\ :sup:`2`
Band                        91.10 um                at least 88.08 um
Channels                    11.99 um                at most 12 um
Keep-out                    18 x 18 um              corner (148.94, 149.11)
==========================  ======================  ====================

Pins
----

The pin sides are listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Pins
     - Side
     - Notes
   * - Slice ``in_*``
     - band-facing
     - 261 pins just east of the macro block
   * - Slice ``out_*``
     - east
     - 263 pins in 36 um, on M2 and M4
   * - Slice configuration, predicate, selection, clock, reset, scan
     - band-facing
     - 227 pins near the middle of the 360 um edge, on M3 and M5
   * - Top ``in{c}_*``
     - west
     - In line with slice c's input pins on M4, inside the channel on M4
       and M6 for slices 0 and 3
   * - Top ``out{c}_*``
     - east
     - In line with slice c's output pins
   * - Top ``rid_*``, ``bmp_*``
     - east
     - 522 pins in the band's 69 um, on M4 and M6
   * - Top ``clk``, ``rst_n``
     - west
     - In the band
   * - Top ``ahb_*``, ``hclk``, ``hresetn``, scan
     - south
     - Below the AHB region

At the M4 pitch of 48 nm, 263 pins on every other track take 25 um of a
slice's 36 um edge. The 522 row-ID and bitmap pins need 2.75 M4 tracks
each in the band, so they are split between M4 and M6.

The column inputs of slices 1 and 2 face the band, where the top's input
ports stand in a column of M4 tracks in line with the slice's pins. Those
of slices 0 and 3 face a channel. A column of 259 inputs (``in{c}_data``,
``in{c}_valid``, ``in{c}_dict`` and ``in{c}_last``) on M4 alone is
259 x 48 nm = 12.4 um tall, more than the 11.99 um channel. In release 1.0
its last wires therefore turned along the die edge into the 4 um margin,
and the top's global route overflowed there by 33 tracks on 11 gcell edges
(Murchison-PFR Correlation and Margin Record, section 3.4). From release
1.2 the input ports of slices 0 and 3 take M4 and M6 tracks inside their
channel, 1 um clear of both slices and clear of the M6 supply straps,
those nearest the slice's input edge first. The flow's overflow gate
(section 9.1) now stops a run that overflows.


Power grid and IR drop
======================

Slices route signals on M1 to M5, with the M1 and M2 rails and M5 straps as
their supply pins. A standing macro's M4 supply stripes run across M5, so
the slice's M5 straps cross them directly over the macro block.
The top routes signals to M7, and M8 and M9 carry the supply mesh, fed from
the chip's bumps.

The static drop is held to 3% per rail in total, shared as 1% inside a slice
and 2% at the top, because the two drops add. At the 0.63 V of the slow
corner this is 6.3 mV in a slice and 12.6 mV at the top.

For drop analysis each macro is taken at the power that the requirements
state for full rate, 1.5 mW for a regfile and 8 mW for a bitmap macro. A
dictionary regfile is read in every cycle while its column's dictionary
test is enabled, so full rate is a normal operating point. The sign-off
power analysis takes each macro's power from its Liberty view on the
sustained workload, where the macros are clocked only when accessed, and
adds ``power.macro_mw`` to each instance, as shown in the table below.

.. list-table::
   :header-rows: 1
   :widths: 24 16 24 16 20

   * - Macro
     - Stated
     - Liberty, workload
     - Added
     - All instances
   * - ``fakeregfile_64x64``
     - 1.5 mW
     - 0.0170 mW
     - 1.483 mW
     - 48 mW (32)
   * - ``fakeram7_256x256``
     - 8 mW
     - 0.091 mW
     - 7.909 mW
     - 16 mW (2)

A slice then draws about 29 mW and the block about 141 mW. The drop is
analysed at the typical corner, whose currents the sign-off command uses,
and judged in mV against the budgets above.

The ground bumps lie half a pitch from the supply bumps, and none stands
within about 50 um of the die's east and west edges, beside the outer
slices. With one ground strap in each M8 and M9 pitch, the ground drop
reached 20.3 mV at the south-east corner. Every pitch of 9.12 um on M8 and
M9 therefore holds two ground straps and one supply strap, each 2 um wide,
the widest that the kit allows. Every figure here rests on the
typical-only macro views and is an estimate.

Scan
====

Every register is on a scan chain except the synchronizer stages. Scan flops
have no asynchronous reset, so the design uses synchronous resets behind the
reset synchronizers, which ``scan_mode`` bypasses. Every clock gate takes
``scan_en`` as its test enable.

Each slice has eight chains. At the top, core chain i (i = 0 to 7) runs from
``scan_in[i]`` through the top's own ``clk`` segment and then through chain
i of slices 3, 2, 1 and 0 to ``scan_out[i]``, with a lockup latch at each
partition boundary. The chains end in slice 0, next to the scan ports on
the south edge, because the scan outputs keep a quarter of the period in
functional mode, and from slice 3 the path crossed the die and missed that
budget by 6 ps after the tree. Chain 8 holds the ``hclk`` registers. The chains are
stitched by the flow after the first placement, in placement order. Release
1.1 added flops to the top segment of chain 0 and to chain 8 (section 11.5).
In release 1.2 the chain stage stitches those flops and the spare flops
(section 13.5) with the other flops of their domain in placement order, so
the spares are on the chains from the start. A spare flop reads 0 from the
first clock edge of a reset like any register. The slices' configuration
bank words and the top's command bits have no reset, so a chain that would
end at a scan output on one of them ends instead on the spare flop nearest
its end, and every scan output is known after a reset.

The chain lengths are listed below as estimates from the storage of section
2. They are replaced by the counts of the first stitched netlist.

=====================  ============================  ====================
Chain                  Content                       Estimate
=====================  ============================  ====================
Slice chain            one eighth of a slice         about 980 flops
Top chains 0 to 7      top segment and four slices   about 4,400 flops
Top chain 8            ``hclk`` registers            about 700 flops
=====================  ============================  ====================

At 100 MHz a load of the longest chain takes about 44 us.


Budgets
=======

The budgets of the design are listed below, with the figures of release 1.0
(commit ``60b29bc``). Every figure that includes a macro rests on its
typical-only view, so it is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Item
     - Budget
     - Measured
   * - Cells, slice
     - 27,000 (limit 54,000)
     - 24,940 after synthesis
   * - Cells, top without slices
     - 16,000 (limit 32,000)
     - 14,437 after synthesis
   * - ``LANES``
     - 8 (6 to 8 allowed)
     - 8
   * - Macros
     - 34
     - 34
   * - Slice starting utilization
     - 47%
     - 46.97%
   * - Channels
     - 12 um at most
     - 11.99 um
   * - Die (first estimate)
     - 368 x 245 um
     - 394.42 x 263.52 um, routed (goal 105,000 um\ :sup:`2`, slice
       13,700 um\ :sup:`2`)
   * - SLVT cells
     - 32% at most
     - 11.8% slice, 9.1% top, routed
   * - Setup and hold
     - met at SS with 5% OCV, hold also at FF
     - setup +13.5 ps slice, +0.0 ps top (a lockup latch's borrowing; next +8.5 ps) (SS); hold +8.8 ps slice, +10.8 ps top (FF), at sign-off
   * - Static IR drop
     - 1% slice plus 2% top
     - 0.21% slice, 1.81% top fed at the bumps, at sign-off
   * - Latency
     - 16 cycles at most (11 in the pipeline)
     - 12 cycles (testbench)
   * - Throughput
     - 99% of ``LANES`` rows per cycle per column
     - 99.84% (7,987 rows per 1,000 cycles in the lowest testbench run,
       which the sign-off goal reads; 7,989 in the sustained workload run)
   * - Routing layers
     - slice M1 to M5, top M1 to M7
     - by construction

Stage margins
-------------

Every layout stage from placement to detailed routing ends with a setup
gate: the worst setup slack over SS and FF, under the flow's constraints
(functional mode with scan enable free), must reach the stage's guard, or
the stage stops. Each repair aims above its guard. The guards and aims are
listed below, in ps.

==================  ===========  ===========  ===========  ===========
Stage               Guard slice  Guard top    Aim slice    Aim top
==================  ===========  ===========  ===========  ===========
Placement           46           60           46           60
Clock tree          -10          -10          15           15
Global route        7            15           25           40
Detailed route      0            0            none         none
Final               0            0            10           10
==================  ===========  ===========  ===========  ===========

Setup must be met after detailed routing, before the ECO stage, whose
repair on the extracted wires adds margin for sign-off and closes hold.

The guards rest on the worst slack of each stage in the builds of this
block, listed below. Build A is the flow as it stood before the gates. In
build B the slices' clock pins were aligned and the top's input port
buffers held at their ports. In build C each stage read its constraints
after its parasitics, and the layer RC was refitted. Build D added the
fitted clock wire RC. Build E widened the slices' scan input budget for
their lockup latches, split the top's wires at 50 um, took half of the
channels' lower tracks as used at global route and aimed the top's
global-route repair at 40 ps. It is the final flow.

===================  ==============  ======  ============  ============  ============
Stage                A slice/top     B top   C slice/top   D slice/top   E slice/top
===================  ==============  ======  ============  ============  ============
Placement            47.9 / 67.7     81.8    77.7 / 86.0   85.8 / 84.6   81.2 / 87.4
Tree, before repair  -19.3 / -31.7   7.8     17.7 / -28.4  -24.5 / 5.8   -14.7 / 0.4
Clock tree           2.8 / 9.9       11.2    0.4 / 26.4    0.0 / 20.6    0.0 / 1.2
Global route         5.6 / 16.2      22.7    15.8 / 12.4   14.9 / 19.3   5.3 / 18.0
Detailed route       8.3 / 2.2       2.6     -4.1 / -10.2  16.5 / 6.6    4.9 / 10.9
===================  ==============  ======  ============  ============  ============

Detailed routing has no repair, so the guard at global route must cover
its largest loss there. The loss of worst setup slack from global to
detailed route in the builds whose causes remain is listed below, in ps.
Build F is the first release 1.2 layout, G the release 1.2 run and H the
release 1.3 layout.

==========  ======  ======  ======  ======  ======
Level       D       E       F       G       H
==========  ======  ======  ======  ======  ======
Slice       -1.6    0.4     2.4     0.6     -4.6
Top         12.7    7.1     35.0    13.1    11.3
==========  ======  ======  ======  ======  ======

An intermediate release 1.2 build lost 6.6 ps in the slice, and two
release 1.3 builds lost 8.2 and 6.7 ps. A guard that covers them would be
9 ps. The slice's worst paths at global route are its column inputs, whose
input budget and the early clock of the input register's clock gates fix
their slack, and they end global route at 8.2 to 11.2 ps, so a guard of
9 ps stopped a build that then gained 4.6 ps by detailed route (H). The
slice's guard therefore stays at 7 ps, under its largest measured loss,
and the stage-margin target is listed as missed. The slice's wires are
split at 50 um, as the top's are: unsplit, one bit of the dictionary
writer's word to all eight regfiles took 271 ps on its 89 fF routed wire,
and the slice lost 22.5 ps from global route.

The top's guard is 15 ps. Its worst paths are the column inputs and
outputs. Over the builds of release 1.3 the column inputs lost up to
12.0 ps and the outputs up to 4.7 ps, and in G the outputs lost 13.2 ps.
Their slack follows the slices' clock pins, which moved by up to 8 ps
against their target from global to detailed route, and the routed wire
of the column inputs from the west ports. The 35.0 ps of build F came
from coupling on the row-ID output bus, whose paths stood far above the
guard in every later build. The guard does not cover a loss of that size,
and the detailed-route gate stops such a run.

The larger losses of builds A to C (up to 19.9 ps in
the slice and 22.6 ps at the top) came from the clock wires, estimated on
M5 alone, and from the port budgets' reference register, chosen on wires
without RC. Both causes were removed, not covered. Between D and E the top
once lost 49 ps on one column input wire that detailed routing detoured in
a channel, and build E's channel setting and wire splitting are the fix.

The tree's repair carries the placement into the clock tree stage: the tree
took 60 to 114 ps from the ideal-clock slack, and in every build a
placement that met 46 ps in the slice and 60 ps at the top left the tree
stage at 0.0 to 26.4 ps after its repair. The placement guards are the loss
from placement to the tree stage's result in build A (45.1 ps and
57.8 ps), rounded up. The slice's tree stage stays near 0 ps in every build
because its worst paths are the column inputs, whose hold buffers the same
repair must keep, so its guard lies 10 ps below it. Global-route repair
then lifted its starting slack by 3.5 to 80 ps, and the gate there judges
the result.

Release 1.2 read the margins again on its new layouts, with the spares in
place. The slice's global route first ended at 0.2 ps, under its guard: its
worst paths were the column inputs, held by hold cells that the clock tree
stage had added against the reference register of its own estimate. At
global route the reference had moved, and those paths met hold by 31 ps
at FF without the cells, but setup repair leaves hold cells alone. Global
route now takes every hold cell out of each path under a floor 2 ps above
its guard, those inside the path included, such as the stem that the
dictionary writer's word shares among the eight regfiles, where they held
a path at -72 ps. Hold repair then puts back only what hold needs, without
going under the floor. The slice then left global route at +5.9 ps. Its
detailed route lost 6.6 ps, on the write data of a dictionary regfile,
whose 50 ps hold need at every corner keeps four hold cells on the path,
and ended at -0.7 ps, where an earlier build of the same flow had gained
4.7 ps. In the final
builds of the first release 1.2 layouts, whose islands the spare stage
added before the netlist step existed, every gate passes: the slice ends
global route at +14.4 ps, detailed route at +12.0 ps and the final stage
at +12.6 ps, the top at +32.8, -2.2 and +13.1 ps, both with no overflow
(the run record release-1.2-layout).

The ECO stage extracts the layout after its own route and checks the macro
inputs again. The dictionary writer's word feeds the address and data pins
of all eight regfiles, and hold repair pads it on the stem that those
share, so it stops short of its margin where the write data's setup is
tight. The ECO route then moved a regfile address 23 ps nearer hold than
the stage's estimate, and sign-off read it at -0.5 ps. Every macro input
under 13 ps of hold on the extracted wires, whose setup has 30 ps to spare,
gets a delay cell on its own branch, and only those nets are routed again.

The ECO stage repairs setup to 10 ps and hold to 5 ps on the extracted
layout, because the sign-off run read the top's worst input path 8 ps later
than the flow's own final timing.

Global route also ends with an overflow gate, because detailed routing must
start from a route with no overflow. The router writes its congestion
report only when gcell edges overflow, and the stage deletes the report
before its last incremental route, so the gate reads that route alone. It
fails the stage on any overflow and gives the excess tracks and the number
of gcell edges. Both levels of release 1.0 started detailed routing with a
little overflow, which it cleared without violations (Murchison-PFR
Correlation and Margin Record, section 3.4). The gate is new in release 1.2.


Verification
============

The self-checking testbench drives ``pfr_top`` at its ports only. It plans
every group from its configuration and codes, predicts each output beat with
its own model of the selection function, and checks every handshake, beat,
register read and flag. It has twelve runs, some of which chain two tests,
and each level's sign-off checks bench, coverage and mutants with it.
Release 1.1 added the tests of section 11.6, which the bench of release
1.2 holds within the same twelve runs. The checks of the revision byte are
given in section 12.

Port rules
----------

Two port rules need cases of their own, which the bench runs as listed
below. Each case catches a mutant of the sign-off draws.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Rule
     - Check
     - Run
     - Mutant caught
   * - Input acceptance (Murchison-PFR Interface, section 3.3)
     - An idle column takes a group's first code beat and the next one at the
       first edges that offer them, then holds ``in{c}_ready`` low through
       the commit and a stall of 300 cycles, at widths 1 and 2 with every
       row selected
     - ``+test=short +then=bank_hold``
     - ``rtl/pfr_cursor.sv:129``, beat request stuck at 1 (slice)
   * - Two credits per issue (section 2.3)
     - With ``out0`` stalled, every column takes the row block of ``out0``'s
       seventh waiting beat within 4,000 cycles, over groups of 0% and 1%
       selectivity
     - ``+test=select``
     - ``rtl/pfr_issue.sv:84``, an issue behind a block without beats
       needs four credits (top)

The input acceptance case first found the cursor raising ``in{c}_ready`` in
the cycle after a group started, so that a column took a third beat
although at widths of 16 bits or less the two beats it held were four row
blocks or more. The cursor counted the cycle in which it takes a group's
first code beat as one with no group being read. The RTL was changed to
count that cycle as reading the group, and the case passes.

Mutant survivors
----------------

Both mutant draws of each level pass. The survivors below change no port in
any cycle after the core reset, for the reasons given.

.. list-table::
   :header-rows: 1
   :widths: 8 24 26 42

   * - Level
     - Site
     - Change
     - Reason
   * - slice
     - ``rtl/pfr_unpacker.sv:85``
     - ``lane_mask[0]`` stuck at 1
     - Lane 0 of every row block holds a row, so the register loads 1 in
       each reset cycle and every block after.
   * - slice
     - ``rtl/pfr_dict_bitmap.sv:36``
     - Lane 4's macro read enable stuck at 1
     - The predicate uses the read register only in the cycle after an
       enabled read of the same block. A lane past the group's end is
       masked, and a column without DICT_EN ignores the bit.
   * - slice
     - ``rtl/pfr_packer.sv:69``
     - Slot 15's clock gate always enabled
     - Slot 15 is read only in the cycle after the block that writes it
       completes the upper half, and it holds that block's data then.
   * - slice
     - ``rtl/pfr_code_queue.sv:52``
     - Entry 1's clock gate not enabled in reset
     - The entries have no reset value, and entry 1 is always pushed before
       it is first read.
   * - slice
     - ``rtl/pfr_slice.sv:346``
     - Selection register gate enabled by ``rst_n`` instead of ``!rst_n``
     - The register has no reset value, and the packer reads it only with
       ``select_valid``, which follows a load in both cases.
   * - top
     - ``rtl/pfr_bitmap_store.sv:85``
     - ``slot[2]`` stuck at 1 in the word-end compare
     - The extra write at slot 27 goes to the word's own address, which the
       write at slot 31 or at the group's last block fills again before the
       export can read that macro.
   * - top
     - ``rtl/pfr_dict_writer.sv:32``
     - The dictionary write does not wait for a busy bank
     - A beat for bank p reaches the writer only behind the first code beat
       of the group after p's last group, so its first word is written at
       least three cycles after that group's last row block issued, one
       cycle after the block read the macro.
   * - top
     - ``rtl/macros/fakeregfile_64x64.sv:21``
     - Macro read enable stuck at 1
     - The read clock runs only for enabled reads and in reset, and every use
       of the read register follows an enabled read.
   * - top
     - ``rtl/pfr_dict_bitmap.sv:36``
     - ``read_valid`` stuck at 1 for lane 4
     - As for the slice's lane 4 read enable.
   * - top
     - ``rtl/pfr_ahb_regs.sv:185``
     - ``column_hit`` stuck at 1 in column 1's field writes
     - A staging write already needs a staging hit, and no group register
       decodes to column 1, so only column hits reach these writes.


Group result
============

Release 1.1 adds GROUP_RESULT (Murchison-PFR Interface, section 6.4), the
selected-row count of the last completed group. The unit
``pfr_group_result`` counts the rows of the row-ID stage in ``clk`` and
hands each result to a register in ``hclk``, which the register bank
returns at 0x01C.

Release 1.1 made this change as an ECO on the routed 1.0 top, and this
section keeps its design and its record. Release 1.2 holds the same
function in the RTL, with the registers, handshake, resets, crossing and
tests given below. Its cells are placed by the flow with the rest of the
top, and the chain stage stitches its flops in placement order, so the
placement of sections 11.1 and 11.7 and the chain positions of section
11.5 are those of release 1.1 alone.

Count
-----

The count follows the row-ID stage, whose row blocks the row-ID packer
writes. The unit is placed with the crossing logic and the register bank
(section 11.7), across the top from that stage, so the stage's
``rid_valid``, ``rid_last`` and ``rid_total`` are first registered into
``row_valid``, ``row_last`` and ``row_total``. Each valid copy adds its
selected rows (0 to 8) to a 17-bit count. A group completes when the copy
is valid and last, which is the stage's ``group_done`` seen one ``clk``
cycle later. ``group_done`` marks the group's last row block written into
the row-ID packer, and it also releases the group's configuration bank. At
the completing edge ``latest`` takes the group number, VALID = 1 and the
count plus the last block's rows, the count restarts at 0 and the group
number increments.

Blocks of group k+1 are issued while the last block of group k is still two
stages from the packer, so a count taken at the issue would mix the two
groups (the Murchison-PFR Design Review, finding 19). The copy delays the
count and the completion by the same cycle, because all of them come from
the one stage.

The registers of the unit are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 30 36

   * - Register
     - Clock
     - Bits
     - Reset
     - Content
   * - ``row_valid``, ``row_last``, ``row_total``
     - clk
     - 6
     - 0 on ``core_rst_n``
     - Copy of the row-ID stage, one cycle later
   * - ``count``
     - clk
     - 17
     - 0 on ``core_rst_n``
     - Selected rows of the running group so far
   * - ``group``
     - clk
     - 8
     - 0 on ``core_rst_n``
     - Number of the running group modulo 256
   * - ``latest``
     - clk
     - 26
     - 0 on ``core_rst_n``
     - GROUP, VALID and SELECTED of the last completed group
   * - ``dirty``
     - clk
     - 1
     - 1 on either reset
     - ``latest`` has not been sent
   * - ``settle``
     - clk
     - 4
     - 12 on ``core_rst_n``
     - Counts down the wait before the first send after a core reset
   * - ``request``
     - clk
     - 1
     - 0 on ``core_rst_n``
     - Request toggle
   * - ``hold``
     - clk
     - 26
     - none, loaded only with a new request
     - Value being sent
   * - ``request_seen``
     - hclk
     - 1
     - 0 while CORE_RESET is 1
     - Synchronized request, one cycle later, and the acknowledge
   * - ``reset_recent``
     - hclk
     - 2
     - none, set while CORE_RESET is 1
     - Keeps copies off for two cycles after CORE_RESET falls
   * - ``result``
     - hclk
     - 26
     - 0 while copies are off (section 11.3)
     - Value that GROUP_RESULT reads

Handshake
---------

``dirty`` marks a value of ``latest`` that has not been sent. It is set by
the completion and by either reset. When ``dirty`` is set, no request is
outstanding (``request`` equals the synchronized acknowledge) and both
``core_rst_n`` and ``hreset_core_n`` are high, the core loads ``hold`` from
``latest``, toggles ``request`` and clears ``dirty``, unless a group
completes in the same cycle. ``hold`` is therefore loaded only with a new
request and never while one is outstanding, and no reset changes it.

In ``hclk``, ``request`` passes a two-flop ``pfr_sync``, and
``request_seen`` follows it one cycle later. When the two differ,
``result`` copies all 26 bits of ``hold`` at that edge, unless copies are
off (section 11.3), so a read returns the whole old or the whole new value.
``request_seen`` returns through a second ``pfr_sync`` into ``clk`` as the
acknowledge.

A group that completes while a request is outstanding stays in ``latest``
with ``dirty`` set, and it is sent when the acknowledge has returned. A
later completion overwrites it before then, so GROUP_RESULT can skip a
group, but the last completed group is always sent once the row-ID stream
stops.

The latency bound of 12 ``hclk`` cycles in the Murchison-PFR Interface,
section 6.4, is derived as follows. It is counted here from the cycle of
the row-ID stage's ``group_done``, which comes before the acceptance of the
group's last row-ID beat.

* The copy takes the stage at the end of the ``group_done`` cycle,
  ``latest`` and ``dirty`` are set one cycle later and the request is sent
  one cycle after that, 3 ``clk`` cycles in all.
* The toggle is captured at the first ``hclk`` edge after it, passes the
  second stage at the next edge and is copied at the one after that. With
  one edge lost to metastability this is at most 4 ``hclk`` cycles.
* A request that is still outstanding can need up to 4 ``hclk`` cycles to
  be copied and 3 ``clk`` cycles for its acknowledge to return first.

The worst case is a group that completes just as the request for the group
before it is sent, with an edge lost to metastability at each of the three
crossings on the way (two requests and an acknowledge). It takes 6 ``clk``
and 8 ``hclk`` cycles, 5.5 + 20 = 25.5 ns or about 10.2 ``hclk`` cycles,
against the bound of 12 (30 ns).

Resets
------

The core reset clears the row copy, ``count``, ``group`` and ``latest``,
sets ``dirty`` and returns ``request`` to 0. In ``hclk``, ``request_seen``
is held at 0 while the synchronized core reset level that STATUS.CORE_RESET
reads is 1. A request outstanding at the reset is thus dropped on both
sides, neither side waits for the other, and after the reset the cleared
value is sent as a new request. No reset changes ``hold``, and there is no
rule for both resets together.

Copies are off while ``hresetn`` is low, while CORE_RESET is 1 and for two
more ``hclk`` cycles after it falls (``reset_recent``). While copies are
off, ``result`` is held at 0 and a toggle that arrives is taken into
``request_seen`` without a copy, unless CORE_RESET holds ``request_seen``
at 0. The read mux returns 0 for GROUP_RESULT from the first cycle of
CORE_RESET = 1, one edge before ``result`` itself clears, so every read
that can return CORE_RESET = 1 reads GROUP_RESULT as 0.

``hresetn`` alone leaves the handshake running. ``result`` is cleared
synchronously, as every ``hclk`` register, and each toggle that arrives
while ``hresetn`` is low is acknowledged without a copy. The core sees
``hreset_core_n`` low, sets ``dirty`` and holds its next request.
``hreset_core_n`` rises at most 3 ``clk`` cycles after ``hresetn``, the
request follows one cycle later and its copy at most 4 ``hclk`` cycles
after that, 3.6 + 10 = 13.6 ns or about 5.5 ``hclk`` cycles in all, within
the 8 cycles of the Murchison-PFR Interface, section 8.2. A request sent
before the reset is acknowledged without a copy during it, or it is copied
after the release and then carries the last completed group. A group that
completed after that request was sent is shown within the bound derived
above.

No copy that a read can return takes ``hold`` while it changes. The core
loads ``hold`` only when it sees ``request`` equal to the synchronized
acknowledge, and the bus side changes ``request_seen``, which is that
acknowledge, at the very edge at which it copies. Every copy for a toggle
is therefore over before the core can see the toggle acknowledged, two
``clk`` edges later at the earliest. The next toggle leaves with the new
``hold`` and is copied more than two ``hclk`` periods after it (section
11.4). The resets only drop toggles, by returning ``request`` and
``request_seen`` to 0, and never change ``hold``.

A dropped toggle is the one way in which the core could load ``hold``
without the acknowledge of the toggle before, since a toggle sent just
before a core reset can still be on its way to the copy when the reset has
ended. The core therefore waits twelve ``clk`` cycles (10.9 ns) after a core
reset before it sends again (``settle``). A toggle is copied or dropped at
the bus side within four ``hclk`` cycles (10 ns) of leaving the core, an
edge lost to metastability included, so ``hold`` never changes under such a
copy. The copy-stability check found the need for the wait: without it, a
core reset of three cycles let the core send again 0.6 ns before the copy
of a dropped toggle. The wait delays only the cleared value after a reset,
long before any new group can complete.

The two extra cycles of ``reset_recent`` cover a short core reset. A toggle
sent just before a reset of three ``clk`` cycles can reach the copy up to
about two ``hclk`` cycles after CORE_RESET falls, when the request
synchronizer takes an extra cycle to resolve. Without the extension it
could be copied less than two ``hclk`` periods after the core loaded the
cleared value into ``hold``, which the bound of section 11.4 does not cover
(the Murchison-PFR Design Review, finding 24).

The argument needs an internal core reset longer than an ``hclk`` period,
which ``rst_n`` low for five ``clk`` cycles ensures. The minimum of three
``clk`` cycles can pass the synchronizer as an internal reset of two cycles
(1.82 ns), which CORE_RESET can miss. A toggle sent just before such a
reset is then copied after it, and the group from before the reset can be
read for about four ``hclk`` cycles until the cleared value arrives. That
copy takes the group's ``hold`` whole, since the core does not send again
for twelve cycles after the reset. The RTL keeps the 1.0 minimum at the
pins, and the Murchison-PFR Interface, section 8.1, gives the five cycles
(the Murchison-PFR Design Review, finding 26).

The five cycles rest on the delay bound of the crossings, one ``clk``
period (section 5.2). A change can reach a synchronizer's first stage up to
909 ps after it leaves its source, so any change that leaves within that
time of a destination edge may be taken one edge late, and the rule allows
for that at every synchronizer on the way. With a window of the flop's
aperture alone (100 ps), the reset-length runs of section 11.6 pass at
four cycles. The rule therefore holds for any layout that meets the crossing
bounds, and a shorter one would rest on crossing delays that no constraint
bounds.

The synchronizer stages and ``reset_recent`` have no reset, and
``request_seen`` is cleared only through CORE_RESET. At power-up both
resets are therefore held together for at least twelve ``clk`` cycles with
both clocks running (the Murchison-PFR Interface, section 8). The core
reset returns ``request`` to 0, CORE_RESET clears ``request_seen`` and sets
``reset_recent``, and the registers that a read or a copy can reach hold
known values when the resets end. The only unknown value that could reach
them is ``copy_off`` at the first ``hclk`` edge after ``hresetn`` rises,
which is known once CORE_RESET is. With every synchronizer one edge late,
CORE_RESET is known at most 3 ``clk`` periods, 2 ``hclk`` periods and
909 ps after the resets begin, about 8.6 ns. Ten cycles (9.1 ns) therefore
always suffice, and the twelve of the rule leave two cycles of margin.
After resets of only the minimum lengths the gate-level netlist can keep
unknown values in the toggle, which the RTL resolves and silicon settles by
itself (finding 27). The X-propagation check holds both resets for twelve
cycles, on the RTL and on the routed netlist.

The acknowledge synchronizer (``u_acknowledge_sync``) need not take its
level before the resets end. When its stages take a change one edge late,
it can stay unknown after the release, up to 13.4 ns against a release at
10.9 ns in the reset-length runs. This does no harm, because ``settle``
holds off the core's next send, the only use of the acknowledge, for twelve
``clk`` cycles after the core reset (the Murchison-PFR Design Review,
finding 47).

``result`` changes only at a single ``hclk`` edge, so an access in the
first ``hclk`` cycle after either reset returns a whole value, 0 or the
current one.

Crossing
--------

The synchronizers are ``pfr_sync`` of the existing kind, with no reset and
no bypass, and they stay off the scan chains. The sign-off configuration
lists ``request`` and ``request_seen`` as synchronizer crossings and
``hold`` to ``result`` as a qualified crossing.

The path from ``hold`` to ``result`` is bounded by ``set_max_delay
-ignore_clock_latency`` of one ``hclk`` period (2.5 ns), with
``set_false_path -hold``. ``hold`` and ``request`` are loaded at the same
``clk`` edge. The toggle is captured at the earliest by the first ``hclk``
edge after it, and ``result`` copies two ``hclk`` edges later, so ``hold``
is stable for more than two ``hclk`` periods (5 ns) before the copy. The
bound leaves the other 2.5 ns for the difference between the clock
latencies of ``clk`` at ``hold`` and of ``hclk`` at ``result``. It is set
to an ``hclk`` period rather than the ``clk`` period of the other
crossings, because ``hold`` is placed with the core side of the unit and
``result`` with the bus side by the register bank (section 11.7), so the
path can be long.

Scan
----

Every new flop except the four synchronizer stages (``u_request_sync`` and
``u_acknowledge_sync``) is a scan flop on an existing chain of the top, and
no port is added. The 89 ``clk`` flops of the table in section 11.1 join
chain 0, the core chain whose last top flop lies nearest to them, between
that flop and the lockup latch into the chain's first slice. The 29
``hclk`` flops (``request_seen``, ``reset_recent`` and ``result``) join
chain 8 ahead of its ``scan_out`` buffer. Chain 0 grows from 4,626 to 4,715
bits and chain 8 from 625 to 654. ``reset_recent`` has no reset and is a
scan flop all the same. The first stage of a
synchronizer is kept off the chains, because a chain would give it a second
load, which the sign-off crossing check refuses (the Murchison-PFR Design
Review, finding 23).

In release 1.2 the chain stage places the unit's scan flops on the chains
of their domain in placement order with the other flops of the top, the
``hclk`` ones on chain 8, and the synchronizer stages stay off the chains.

Verification
------------

The bench adds two tests for the change, each chained after an existing
test in one of the twelve runs, as listed below. The run
``+test=registers +then=commit_window`` checks the ID (0x5046_5202 in
release 1.1, 0x5046_5204 in release 1.3) and that a write to
GROUP_RESULT is ignored. Every GROUP_RESULT read in every test is
checked against a scoreboard that takes each group's SELECTED from the
row-ID stream and checks it against the ones of the bitmap. A read must
return 0 while the bench's copy of the core reset level is 1. Otherwise it
returns 0 before the first group or after ``hresetn``, or the whole value
of a group of the row-ID stream, never older than the one read before.
After the traffic of a test has drained, GROUP_RESULT must hold the last
group. The two new tests also require every group to be shown within 12
``hclk`` cycles of its last row-ID beat, unless a later group is shown
instead. The testbench sees only the ports, as sign-off requires. A
monitor bound into the unit (``make check-copy``) runs with the bench's
two runs that hold the new tests in the four-state simulator and fails if
``hold`` changed less than two ``hclk`` periods before a copy, or at the
edge of one. Its bad case, a hold register that loads at every completion,
must be caught (``make check-copy-bad``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Cases
   * - ``+test=dict +then=group_result`` (seed 8)
     - Back-to-back groups of 100% then 0% selectivity and of 0% then 100%,
       with ``out0`` stalled so that the blocks of the second group queue
       right behind the last block of the first. In the same way, groups of
       5, 12, 1 and 9 rows with every row selected right behind a group of
       64 rows, two in each bank, whose first block issues in the cycle
       after the last block of the group before. Groups of about 1% and of
       50% selectivity, groups of 65,536 rows and groups of one row.
       ``hresetn`` pulses of 6 ``hclk`` cycles around two groups of one row
       at eight offsets, which must show a skipped group, a waiting group
       replaced, and the last group again within 8 ``hclk`` cycles. Reads
       in every ``hclk`` cycle until each group is shown, with at least one
       update between two consecutive reads.
   * - ``+test=fabric_reset +then=result_reset`` (seed 10)
     - ``rst_n`` alone, low for 3 and for 10 ``clk`` cycles and falling at
       six points from 5 to 13 cycles after the last group's code beats are
       taken, with an update in flight and with a completed group waiting
       (24 cases).
       STATUS and GROUP_RESULT are read in turns in every ``hclk`` cycle
       around each reset. ``hresetn`` alone in the middle of a group of
       4,000 rows and right after the last row-ID beat of a group of one
       row, with reads from the first ``hclk`` cycle after it.

The resets between the two tests of a run assert ``rst_n`` and, within it,
``hresetn``, and GROUP_RESULT must read 0 after them.

The bench cannot show the need for ``reset_recent``. In zero-delay
simulation a synchronizer never takes an extra cycle to resolve, so a
toggle sent just before a short core reset always reaches the bus side
while the synchronized reset level is still 1, and the case of section 11.3
cannot arise. Mutants of ``reset_recent`` survive for that reason. For the
same reason the bench cannot produce the internal reset of two cycles of
section 11.3.

The reset lengths of section 11.3 are checked instead by the reset-length
runs (``make check-resets``), which build the top with a simulation model of
``pfr_sync`` in place of the RTL synchronizer and the synthesized RTL
otherwise unchanged. ``pfr_sync`` is the only synchronizer primitive, used
by the reset, command, status and group result units. The model takes a
change that reaches its first stage within a window before a destination
edge one edge late, drawn for each change from the seed. Its settings are
listed below.

===============  =======  ================================================
Setting          Default  Meaning
===============  =======  ================================================
Window           909 ps   the crossings' delay bound of one ``clk`` period
Chance of late   50%      drawn on its own for each change in the window
Worst case       off      every falling change late, every rising one on
                          time, the only setting that shortens an internal
                          reset pulse
===============  =======  ================================================

The runs are listed below. A core reset run must never read a group from
before the reset after it, and must read STATUS.CORE_RESET = 1 in every
case. A power-up run must leave no unknown value at an output, in a read
or in a decision of the request path. Each short case must fail.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Run
     - Seeds
     - Expected
   * - ``rst_n`` low for 5 ``clk`` cycles
     - 1 to 6, and 1 and 2 in the worst case
     - pass
   * - ``rst_n`` low for 4 ``clk`` cycles
     - 1 to 3, worst case
     - fail
   * - Both resets low for 12 ``clk`` cycles at power-up
     - 1 to 6, and the worst phase with every change late
     - pass
   * - Both resets low for 9 ``clk`` cycles at power-up
     - the worst phase with every change late
     - fail on ``copy_off`` unknown

Both resets of ten or eleven cycles cannot fail under the model (section
11.3), so the short power-up case uses nine, the longest length that
fails.

The X-propagation check of the top holds both resets together for twelve
``clk`` cycles, on the RTL and on the routed netlist, and then requires
the ID (0x5046_5204 in release 1.3) and GROUP_RESULT = 0.

ECO
---

This subsection records the ECO of release 1.1. Release 1.2 holds the
change in the RTL, and its flow has no ECO stage of this kind.

Release 1.1 is made by a script on the routed database of the 1.0 top. The
new unit and the read gates, with the 1.0 nets that they read as ports,
are synthesized on their own, and their cells are placed in free sites.
The core side goes in the central band by the existing crossing
logic (``u_cmd_sync``), the bus side by the register bank's address flops,
and each read gate by the 1.0 driver of the read data net that it now
follows. Only the inputs of the row-ID copy come from afar.

The new flops get clock leaves of their own. For each clock, one trunk
buffer is driven from the net that feeds the nearest 1.0 leaf buffer, and
new leaf buffers behind it drive about 20 flops each, as the 1.0 leaves
do. The trunk and the new leaves use the cell of that 1.0 leaf buffer. The
``clk`` flops get five new leaves and the ``hclk`` flops two. Hanging the
flops on the 1.0 leaf nets broke the clock slew limit at TT (95 ps). The
trunk adds one buffer delay to the new flops, which meet the 1.0 registers
only across a clock crossing, through the full cycle of the row-ID copy,
along the scan chains and on the read path to the ports.

No cell of release 1.0 moves or is removed. The read path changes by
addition only. For each changed bit (16:0 and 31:23) the input of the
output buffer is reconnected to a new gate, which takes the 1.0 read data
net and returns ``result`` at address 0x01C, where release 1.0 reads 0.
The gates of bits 0 and 1 also change the ID, since the step from
0x5046_5201 to 0x5046_5202 clears bit 0 and sets bit 1. Bits 22:17 keep
their 1.0 nets. Copying the resynthesized read cone instead would remove
1.0 cells (the Murchison-PFR Design Review, finding 22).

The repair may change only the new cells and the nets that the change
touched, and it holds every other cell and net. Only the touched nets lose
their wires, but detailed routing can still shift the wires of untouched
nets where it needs room. It moved those of about 60 untouched 1.0 nets by
up to 5 um, two of them nets of the ``hclk`` tree (the Murchison-PFR Design
Review, finding 28). The sign-off run therefore counts every net whose
wires differ from the 1.0 layout as ``nets_rerouted``, and that figure is
recorded below. The 1.0 flow buffers its wires every 50 um, but the
repair of the ECO is bounded by slew and load alone, because its long nets
are the inputs of the row-ID copy and the crossings.

The change alone synthesizes to N = 457 cells: 122 registers (118 that
become scan flops and the 4 synchronizer stages), their logic and the read
gates. The sign-off configuration of the ECO keeps the ports, pins, pin
order, outline and placement of the 1.0 database and lists no exception.
Its goals allow no moved cell, no removed cell and at most 2N = 914 added
cells. The scan swap replaces flops one for one, so the room above N is
for the clock buffers and the repair buffers, which came to 341 in the ECO
stage. Fill is not counted, since fill cells are not cells of the netlist.

The figures are listed below. Those of the ECO stage are from its own run
on the routed 1.0 top, and those of the sign-off run from release 1.1's
whole sign-off run (signoff-04-release-1.1). The sign-off run counts 911
rerouted nets, the 858 that the change touched and those whose wires
detailed routing shifted. The new logic's worst setup slack is +127.7 ps at
SS and its worst hold slack +15.0 ps at FF, and the crossing of the hold
register into ``hclk`` has +2,151 ps against its 2,500 ps bound by the
flow's own timing.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Figure
     - ECO stage
     - Sign-off run
     - Goal
   * - ``cells_added``
     - 798
     - 798
     - at most 914
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - ``cells_removed``
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - 858 touched nets
     - 911
     - recorded
   * - Setup slack, SS
     - +9.0 ps
     - +0.0 ps (a lockup latch, as in 1.0)
     - met
   * - Hold slack, FF
     - +11.1 ps
     - +10.8 ps
     - met
   * - Worst clock pin slew, TT
     - 56.8 ps
     - 39.5 ps over the block
     - at most 60 ps

The added cells take 7,130 sites of 0.054 x 0.27 um (104.0 um\ :sup:`2`),
0.34% of the 30,873 um\ :sup:`2` that fill held in release 1.0, so free
sites lie within a few micrometres of every anchor. Of the 798 cells that
the stage added, 457 are the change, 9 are clock
buffers (2 trunk and 7 leaf buffers), 330 are slew, load and setup buffers
(332 from the design repair and 2 from the setup repair, less 4 that the
setup repair removed) and 2 are hold buffers from the hold repair. The
stage rerouted the 858 nets that the change and its repair touched, and
none after the repair on the routed wires. The slacks are the stage's own
final timing. The worst clock pin slew at TT is that of the router's own
timing, against 54.9 ps in release 1.0.


Revision byte
=============

The ID register reads 0x5046_5203 in release 1.2 and 0x5046_5204 in release
1.3 (Murchison-PFR Interface, section 6.5). Its upper 24 bits, 0x504652,
are a constant of the register bank's read multiplexer. The revision byte
ID[7:0] comes from the wrapper ``pfr_revision`` (``u_regs.u_revision``),
which sits beside the read multiplexer and holds one tie cell of the kit
per bit and nothing else. The cells of release 1.2 are listed below, and
those of release 1.3 in section 14.4.

==========================  =========================  ======  =====
Instance                    Cell                       Bits    Value
==========================  =========================  ======  =====
``u_tie0``, ``u_tie1``      ``TIEHIx1_ASAP7_75t_R``    0, 1    1
``u_tie2`` to ``u_tie7``    ``TIELOx1_ASAP7_75t_R``    2 to 7  0
==========================  =========================  ======  =====

Synthesis keeps the eight cells and their output nets with the loads that
they reach in the read multiplexer (the top's ``KEEP_CELLS`` in the
Makefile). Otherwise it would fold the constants into the multiplexer, and
the layout would hold no net that a metal change could move. Each bit of the
revision byte is therefore one net from one tie cell to the multiplexer.

A metal change flips a bit by cutting the bit's net from its tie cell and
joining it to a tie cell of the other polarity. That can be a sibling in the
wrapper (``u_tie0`` or ``u_tie1`` for a 1, ``u_tie2`` to ``u_tie7`` for a 0)
or the tie cell of the register bank's spare island (section 13.3). The cut
tie cell stays in place with its output open.

The bench reads ID = 0x5046_5204 in ``+test=registers`` and after
``hresetn`` in ``+test=fabric_reset``, and the X-propagation check requires
it on the RTL and on the routed netlist, where the tie cells are simulated
from the kit's models.

The wrapper has no procedure or branch, so sign-off coverage holds it to
toggles, and its eight bits never toggle because they are constants by
design. It must therefore be excluded from coverage in the top's sign-off
configuration, with that reason. The ID reads above cover it instead.


Spare cells
===========

A fault found after tape-out is cheapest to fix in the metal layers alone,
where the cells, their places and the fill stay and only wires and vias
change. Releases 1.0 and 1.1 hold no spare cells, so no fix of theirs can be
made that way. Release 1.2 carries islands of spare cells at both levels.
Each spare is a real cell of the netlist that drives nothing until a fix
connects it.

The islands are added by a netlist step between synthesis and the
floorplan, which writes each level's synthesized netlist with its islands
(``build/<level>/1_2_spares.v``). The layout starts from that netlist, and
the equivalence check of sign-off compares the final netlist with it. Every
spare is named ``spare_NN_<kind>_<index>`` after its island ``spare_NN``,
and the island's tie cells ``spare_NN_tiehi`` and ``spare_NN_tielo`` drive
the nets ``spare_NN_tiehi_net`` and ``spare_NN_tielo_net``. The layout keeps
these names, and the spare stage after global placement finds the islands
by them.

The spares are added to the netlist rather than written into the RTL as a
wrapper per island, for the reasons below.

* The contents of an island follow the cell kinds that synthesis chose,
  which exist only after synthesis.
* The RTL, the testbench, coverage and the mutant draws stay free of
  layout cells. RTL simulation needs no model of the scan flop cell, and
  coverage needs no toggle exclusions for the spares' constant inputs.
* The netlist that the equivalence check compares with holds every spare
  under the name that the layout keeps, so the check finds a counterpart
  for every spare of the final netlist.
* A later change in metal can leave the spares that it uses out of its
  reference netlist by a setting of the same step, so that a used spare is
  not paired by name with an unused one.

The tie cells of the revision byte stay in the RTL wrapper
``pfr_revision`` (section 12), because the ID value that they set is part
of the RTL's function.

Spares are counted apart from the logic, so the cell budgets of section 9
compare with the synthesized logic as before, and the floorplan sizes the
core without them. The slice's starting utilization of 47% is therefore
measured without spares. The spares of the slice exist in all four copies.

Islands
-------

Every island of a level holds the same 19 cells, listed below. Spares use
the level's most common threshold voltage other than SLVT, which the
netlist step finds by counting the cells of the synthesized netlist. It is
RVT at both levels. The spares count in the level's SLVT share like any
other cell, so they can only lower it (the Murchison-PFR Design Review,
finding 35).

.. list-table::
   :header-rows: 1
   :widths: 24 36 10 30

   * - Kind
     - Cells
     - Count
     - Inputs
   * - Inverter
     - ``INVx1`` (2), ``INVx2`` (1)
     - 3
     - tied low
   * - Buffer
     - ``BUFx2``
     - 2
     - tied low
   * - NAND2
     - ``NAND2x1``
     - 2
     - tied high
   * - NOR2
     - ``NOR2x1``
     - 2
     - tied low
   * - AOI22, OAI22
     - ``AOI22x1``, ``OAI22x1``
     - 2
     - tied low
   * - XOR2, XNOR2
     - ``XOR2x1``, ``XNOR2x1``
     - 2
     - tied low
   * - Most used other logic
     - ``AO32x1``, ``OA332x1`` in the slice, ``AO32x1``, ``OA222x2`` at the top
     - 2
     - tied low
   * - Scan flop
     - ``SDFHx1``
     - 2
     - D tied low
   * - Tie
     - ``TIEHIx1``, ``TIELOx1``
     - 2
     - none

The fixed kinds give inversion, buffering and the small two-level functions
from which most gate-level fixes are built. The two most used other kinds
are counted by the netlist step in the synthesized netlist, over every cell
apart from the fixed kinds, flops, latches, clock gates, hold buffers, ties,
adders and physical cells. A fix to the level's logic is most likely to
need a term of the shape that synthesis chose there. The two scan flops, of
the type that the flow swaps in, let a fix add a register stage or a state
bit.

Every gate input is tied to one of the island's own tie cells, and every
gate output is left open. A fix cuts an input from its tie net, joins a
signal to it, and takes the output to its loads. The tie cells of an island
also serve a fix that needs a constant.

Each island is three rows tall, with its cells spread over the rows by
width. Two free sites are left between neighbouring spares and one at each
end of the island, so that clock, hold and repair buffers placed later next
to an island find room beside it.

Count and distance
------------------

Every standard cell of a level, port buffers, fill and tap cells included,
must lie within 50 um of an island. The distance is taken from the cell's
centre to the nearest point of the island's outline.

The netlist step adds the islands before any placement, so their number is
a setting of each level. The settings are listed below with the floor that
the island check applies.

=====  =====  =======  ==================================================
Level  Floor  Islands  Basis of the count
=====  =====  =======  ==================================================
slice  16     23       spare share of 1.5% at global placement
top    10     34       distance rule, with two islands beyond its need
=====  =====  =======  ==================================================

The slice's 23 islands give a spare share of about 1.5% of its standard
cells at global placement, counted without fill, tap and decap cells. The
floor of 16 islands alone would give about 1.1%, close to the lower bound,
and islands spread by the distance rule alone would be far fewer (the
Murchison-PFR Design Review, finding 34). The top's count is set by the
distance rule, which needed 32 islands in the first layout of release 1.2.
The top holds two more, because the anchored islands follow the global
placement of their units, and another placement can need more islands to
cover the rest. The spare stage fails when the distance rule needs more
islands than the netlist holds. The share on the final layout must lie
between 1% and 3%. Later stages add clock, hold and repair buffers, which
lower it.

The islands of the first layouts of release 1.2 are listed below from the
run record release-1.2-layout. Those layouts added the islands at the
spare stage, before the netlist step existed, and the top had 32. The
figures of the release run are given in its own run record.

=====  =======  ======  =====  ================
Level  Islands  Spares  Share  Largest distance
=====  =======  ======  =====  ================
slice  23       437     1.23%  31.9 um
top    32       608     1.78%  47.4 um
=====  =======  ======  =====  ================

Placement
---------

The spare stage finds the netlist's islands by name after global
placement, places them in three steps as listed below, and locks them. The
first islands of the netlist are the anchored ones, in the order of step 1,
so ``spare_00`` of the top is the register bank's island.

1. Anchored islands. The slice places one island beside the cursor and
   one beside the packer. The top places one beside the register bank,
   which holds the ``hclk`` spare flops, and one beside the row-ID packer
   and the issue control. Each goes to the free place nearest the mean
   position of its unit's cells.
2. Cover of the distance rule. Islands are placed one at a time, each where
   it brings the most of the level within reach. At the top they are
   placed in the band first, and then in the edge margins and the channels
   only where the rule still needs them, since the port buffers of the
   south edge and those beside slices 0 and 3 lie up to 82 um from the
   band (the Murchison-PFR Design Review, finding 29). The slice uses the
   whole strip.
3. Spread up to the count. Each further island goes where the nearest
   island is farthest away, in the band at the top and in the middle half
   of the strip's rows in the slice, away from the edge rows that hold the
   ports and their buffers.

The planner samples every fourth row at steps of 2 um, and the ports, and
covers the samples to 3 um inside the rule, so that the cells between the
samples also meet it. Islands keep clear of the macros and their halos, of
fixed cells and of hard blockages. In the slice they lie in the logic rows,
clear of the macro block.

Protection
----------

Every spare is locked when it is placed, flops included, so that the
legalization of clock, hold and repair buffers moves none of them (the
Murchison-PFR Design Review, finding 30). The spare gates, the tie cells and
the tie nets are also ``dont_touch``, so that repair, resizing and buffer
removal leave them as they are. The spare flops become ``dont_touch`` only
after the clock tree is built, because the tree builder cannot connect the
clock pin of a ``dont_touch`` flop. From then on the repairs neither move
nor size them.

Clocks and scan
---------------

Every spare flop has its clock pin on its domain's clock port net in the
netlist. That is ``clk`` in every island except the top's register bank
island (``spare_00``), whose flops take ``hclk``. The tree builder therefore
makes the spare flops ordinary leaves of their domain's tree, with no clock
gate. They are timed in both modes like any other register, so a fix that
uses one is timed and repaired by the flow (the Murchison-PFR Design
Review, finding 32).

Every spare flop has its D tied low through its island's tie cell and its
scan enable on ``scan_en``. The netlist step closes its scan input on its
own QN, and the chain stage stitches it with the other flops of its domain
in placement order, the ``hclk`` ones on chain 8. The block stays full
scan, and a fix that uses a spare flop changes no clock net and no chain
(the Murchison-PFR Design Review, finding 33).

A spare flop is clocked while its domain's reset is held, so it loads its
low D and reads 0 (QN = 1) from the first clock edge of a reset. A chain can
therefore end on a spare flop. A fix that keeps state in a spare flop gives
it a synchronous reset term like any register (the Murchison-PFR Design
Review, findings 37 and 45).

Later changes
-------------

A fix in the metal layers uses the spares as listed below. The 1.1 ECO stage
is not such a flow, because it can add, resize and place cells (the
Murchison-PFR Design Review, finding 31). The metal-only stage of both
levels with which release 1.3 was first made on release 1.2's routed
layouts is kept in ``archive/release-1.3-metal/`` and runs at commit
``c06d3ca``; the current flow has no metal-only stage. For a fix in metal,
both levels hold islands at known places, locked and untouched, with
inputs on tie nets that a fix can cut, outputs open, and flops that are
clocked, timed and on the chains.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Change
     - Spares used
   * - Revision bit
     - A sibling tie cell of ``pfr_revision`` or the tie cell of the
       register bank's island (section 12)
   * - Logic fix near the register bank
     - The gates and ``hclk`` flops of the register bank's island
   * - Logic fix in the row-ID or issue path
     - The island beside the row-ID packer and the issue control, or one
       in the band
   * - Logic fix inside a slice
     - An island of the slice. The fix applies to all four copies, and it
       is signed off at the slice first and then at the top on the slice's
       new views.

Checks
------

The netlist step writes each level's islands with every cell's master and
role, and the spare stage adds every cell's place and checks the count and
the share as it places them. The flow writes a report of the spare flops at
placement and at the final stage (``<stage>.spares.rpt``), with the clocks
that its timing finds at each spare flop's clock pin, or none.

The island check (``make check-islands``, ``flow/check_islands.py``) reads
the final DEF of each level with that level's islands and the final spare
flop report. It lists every island with its place, role and contents, and
the largest distance from a standard cell to its nearest island. It fails in
each case listed below.

* A spare is missing, moved, resized, not locked or SLVT.
* A gate output is connected, or a gate input is on any net other than its
  island's ties.
* A tie net reaches a cell other than its island's spares.
* A spare flop's D is not on its island's tie-low net, its clock does not
  trace to its domain's clock port through buffers and an even number of
  inverters, its scan enable does not come from ``scan_en``, or its scan
  input or output is not on a chain.
* A spare flop is behind a clock gate.
* A spare flop has no clock in the spare flop report.
* The level has fewer islands than its floor, or a spare share outside
  1% to 3%.
* A standard cell lies more than 50 um from every island.

The bad case of the island check (``make check-islands-bad``) is a copy of
the placed slice with five faults: one spare moved, one resized, one gate
output joined to a logic net, one spare flop behind a clock gate of the
logic, and one spare flop shown unclocked in the spare flop report. The
check must fail and name all five.

The X-propagation check of each level's final netlist
(``make check-xprop-netlist-pfr_slice``, ``make check-xprop-netlist-pfr_top``)
requires every spare flop's QN and every ``scan_out`` bit to be known at the
first clock edge after each release of ``rst_n`` and of ``hresetn``. The top
lists its own spare flops and those of the four slices. Its bad case
(``make check-xprop-spares-bad``) ties one spare flop's clock low in a copy
of the slice's final netlist, and the check must fail and name that flop.

The equivalence check of sign-off pairs every spare of the final netlist
with the same spare of the netlist step's output. The project's own
equivalence check (``make equivalence-final``) proves each level's final
netlist against its RTL with ``scan_en`` held at 0 and the scan outputs
removed, where the spare flops reach nothing that is compared. At the top
the slices and the memory macros are boxes compared at their pins, and the
slices' ``scan_in`` pins are tied low in both designs. The layout feeds
them from the top's chains through lockup latches while the RTL chains the
slices directly, and a slice reads ``scan_in`` only with ``scan_en`` at 1.
Each level has a bad case, a copy of its final netlist with one gate that
reaches an output swapped for its dual, which the check must report as
different. Both checks run in ``make signoff``.

The scan shift check covers the spare flops on every chain, and the SLVT
share check (``make check-targets``) counts the spares with the rest of each
level.


Release 1.3
===========

Release 1.3 makes the three changes of function listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Change
     - Level
     - Reason
   * - Invert without a test
     - ``pfr_slice``
     - A column with INVERT set and no test enabled failed every row, so
       software that set INVERT on an unfiltered column dropped the whole
       group under AND.
   * - RO_WRITE, ERROR bit 3
     - ``pfr_top``
     - A write to a read-only register was ignored without a trace, so
       software had no way to see a write that went to the wrong address.
   * - Revision 0x04
     - ``pfr_top``
     - Software tells the layouts of release 1.3 from those of release 1.2
       by the revision byte.

It also carries the four repairs listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Repair
     - Level
     - Reason
   * - COMMIT_ABORTED only for a cut command that held COMMIT
     - ``pfr_top``
     - Command handshake. A CLEAR_ERRORS alone that a reset cuts must
       leave COMMIT_ABORTED at 0 (Murchison-PFR Interface, section 9).
   * - Slice banks loaded only on ``cfg_load``, never during a core reset
     - ``pfr_slice``
     - Crossing of the staging registers (section 5.2). The banks must
       sample ``cfg_data`` only while the handshake holds it stable.
   * - Grid sized for each macro at its stated full-rate power
     - both
     - Static drop within the shares of section 7.
   * - Setup met after detailed route, with global-route guards from the
       measured losses
     - both
     - Stage margins (section 9.1). Detailed routing has no repair of its
       own.

Sources
-------

The changes are part of the RTL, the reference model, the testbench and
the X-propagation benches, like every other function, and every build and
check of release 1.3 reads them there.

Invert without a test
---------------------

The predicate of release 1.3 applies INVERT only to a column with at least
one test enabled (Murchison-PFR Interface, section 5).

.. code-block:: text

   pred = (range_ok & eq_ok & dict_ok) ^ (INVERT & (RANGE_EN | EQ0_EN | EQ1_EN | DICT_EN))

The term is made where ``cfg_data`` enters the two configuration banks in
``pfr_slice_config``, and not at the predicate, which keeps its gates off
the comparator paths. The INVERT bit of either bank loads INVERT AND
(RANGE_EN OR EQ0_EN OR EQ1_EN OR DICT_EN) of the same configuration word,
and every other bit loads ``cfg_data`` unchanged. The staging register
COLc_CTRL and the top's configuration path do not change, so COLc_CTRL
reads back INVERT as written.

Read-only write flag
--------------------

RO_WRITE is one ``hclk`` register in ``pfr_ahb_regs``, read at ERROR bit 3
through the register bank's read multiplexer with no synchronizer, like
WRITE_WHILE_BUSY at bit 0. Its events are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - RO_WRITE
   * - Data phase of a word write to ID, STATUS, ERROR or GROUP_RESULT
     - Set, whether BUSY is 0 or 1
   * - CMD write with CLEAR_ERRORS that starts a command (BUSY = 0)
     - Cleared at the end of the write's data phase, with WRITE_WHILE_BUSY
   * - ``hresetn`` low at an ``hclk`` edge
     - Cleared
   * - ``rst_n``
     - Kept
   * - A set and a clear in the same ``hclk`` cycle
     - Cleared

The ERROR bits in the ``clk`` domain are therefore bits 1, 2 and 4 to 7.
A set and a clear cannot meet on the bus, because each is decoded from the
data phase of a write to its own address. The clear has priority, as the
Murchison-PFR Interface, section 9, states for that case. The next state is
(set OR RO_WRITE) AND NOT (clear OR reset).

Revision
--------

The revision byte of release 1.3 is 0x04, so ID reads 0x5046_5204. The RTL
swaps the kind of three tie cells of ``pfr_revision`` and keeps their
instance names, which gives the cells below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 18 12

   * - Instance
     - Cell
     - Bits
     - Value
   * - ``u_tie2``
     - ``TIEHIx1_ASAP7_75t_R``
     - 2
     - 1
   * - ``u_tie0``, ``u_tie1``, ``u_tie3`` to ``u_tie7``
     - ``TIELOx1_ASAP7_75t_R``
     - 0, 1, 3 to 7
     - 0

A later change in the metal layers alone can set another revision, as
section 12 describes.

Verification
------------

The reference model of release 1.3 applies INVERT only with a test
enabled, reads ID = 0x5046_5204 and gives RO_WRITE after a sequence of
register writes. Its tests add a case for each change: an untested inverted
column alone and under OR, each test alone with INVERT, the configuration
word with INVERT on an untested column, RO_WRITE from each read-only
register, no RO_WRITE from any other address, and RO_WRITE cleared by
CLEAR_ERRORS only. They run in ``make test-model`` with the model's other
tests.

The bench cases of the changes are listed below. They run in ``make bench``
and in the bench of sign-off, under the normal sign-off configurations of
both levels (``pfr_slice`` and ``pfr_top``).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Test
     - Cases
   * - ``+test=select``
     - INVERT on every column of six groups in both banks, with no test
       enabled and with the range, EQ0, EQ1 or the dictionary alone
   * - ``+test=registers``
     - A write to each read-only register, which completes with OKAY and
       sets RO_WRITE. CLEAR_ERRORS next to a read-only write and while
       BUSY = 1. COLc_CTRL read back with INVERT and no test.
   * - ``+test=core_reset``
     - RO_WRITE kept through ``rst_n``
   * - ``+test=fabric_reset``
     - RO_WRITE cleared by ``hresetn``

The X-propagation check of the top's RTL (``make check-xprop``) requires
ERROR to read RO_WRITE after a write to ID and a core reset alone, and 0
after ``hresetn`` alone.

The vector file of ``+test=vectors`` is that of release 1.2. Each column
that sets INVERT in it also enables a test, and it writes no read-only
register, so the model of release 1.3 computes the same file, which the
model's vector test confirms.
