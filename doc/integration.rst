==================================
Murchison-PFR Integration Notes
==================================

.. sectnum::
   :suffix: .

Block
=====

Murchison-PFR is delivered as one hard macro, ``pfr_top``, which contains
four copies of the hardened partition ``pfr_slice`` (``u_slice0`` to
``u_slice3``), two ``fakeram7_256x256`` bitmap macros and the top logic.
Its function, ports and registers are given in the Murchison-PFR
Specification and the Murchison-PFR Interface. The figures below come from
release 1.3, the run recorded in signoff-07-release-1.3, and every figure
that includes a macro rests on the macros' typical-only timing views, so it
is an estimate.

The outline and the placement facts the chip needs are listed below.

=========================  ==============================================================
Item                       Value
=========================  ==============================================================
Outline                    394.848 x 263.520 um (1.498:1), 104,050 um\ :sup:`2`
Partition strips           386.640 x 35.100 um at x = 4.032 um; y = 4.032 and 51.120 um
                           below the band (R0), 177.324 and 224.412 um above it (MX)
Channels                   y = 39.132 to 51.120 um and 212.424 to 224.412 um
Band                       y = 86.220 to 177.324 um, full width
Monitor keep-out           18 x 18 um, x = 148.939 to 166.939 um, y = 149.112 to
                           167.112 um; placement and M1 to M5 blocked
Bitmap macros              at (247.968, 88.272) um in R0 and (281.376, 88.272) um in MY
Routing layers             M1 to M7 for signals, M8 and M9 for the supply mesh
Edge margin                4.032 um on every edge
=========================  ==============================================================

The keep-out sits at 40% of the width and 60% of the height, as the chip's
sensor grid fixes it. Above M5 the top routes over it, so the chip may
route M6 and above across it too.

Ports
=====

Every port stands on the edge given below. The exact pin shapes are in the
LEF view.

==============================================  =====  =========  ================================
Ports                                           Edge   Layer      Position
==============================================  =====  =========  ================================
``in1_*``, ``in2_*``                            west   M4         beside slice c's band-facing
                                                                  edge, one per M4 track
``in0_*``, ``in3_*``                            west   M4, M6     inside the channel beside slice
                                                                  c, 1 um clear of both slices,
                                                                  control inputs nearest slice c
                                                                  (release 1.2)
``clk``, ``rst_n``                              west   M4         middle of the band
``out{c}_*``                                    east   M4         in line with slice c's outputs
``rid_*``, ``bmp_*``                            east   M6         band, ``bmp_*`` in its lower half
``ahb_*``, ``hclk``, ``hresetn``, ``scan_*``,   south  M5         from x = 20 um eastward
``scan_mode``
==============================================  =====  =========  ================================

The column inputs run from the west edge along the channel or band to the
slices' input pins, 100 to 150 um east. Each input port drives one buffer
that stands at the port.

Clocks and resets
=================

``clk`` (1.1 GHz) and ``hclk`` (400 MHz) are asynchronous. The chip must
drive each with at least a ``BUFx2_ASAP7_75t_R``. The insertion delays at
SS from each clock port are listed below as the release run measured them.

========  ====================  ==============================================
Clock     Port edge             Insertion at SS
========  ====================  ==============================================
clk       west, in the band     558 ps at the mean of the top's registers; 246 to 250 ps at the slices' clock pins
hclk      south                 288 ps at the mean of its registers
========  ====================  ==============================================

The slices' own trees add 346 ps at SS, and their clock pins are driven so
that their registers come within 15 ps of the mean arrival of the top's
registers, so the port budgets below hold for every port of the block.
From release 1.2 each pin is set to that target in steps of a few ps, and
the slices' mean arrival lies 13 ps after the top's at SS in release 1.3's
layout.

``rst_n`` may be asserted and released at any time, and must stay low for
at least three ``clk`` cycles. It enters a two-stage synchronizer that
passes both edges, so the chip needs no synchronizer of its own.
``hresetn`` must be released in step with ``hclk``, as the AHB fabric
does. A reset of one domain alone leaves the other running, as the
Interface describes.

Port budgets
============

``rst_n`` is asynchronous and is bounded by one period to its
synchronizer. The block meets the budgets below in functional mode, counted from the
mean clock arrival at the top's registers, with a ``BUFx2_ASAP7_75t_R``
driving each input and 4 fF on each output. In shift mode the same budgets
hold at the 10 ns shift period.

===================================================  ==========  ==========  ===========
Ports                                                Input       Output      Clock
===================================================  ==========  ==========  ===========
``in*``, ``out*``, ``rid_*``, ``bmp_*``              410 ps      455 ps      clk
``ahb_*``, ``hresetn``                               1,250 ps    1,250 ps    hclk
``scan_*`` of chains 0 to 7 (functional, shift)      227, 2,500  227, 2,500  clk
``scan_in[8]``, ``scan_out[8]``                      625, 2,500  625, 2,500  hclk
``rst_n``                                            async       none        none
===================================================  ==========  ==========  ===========

Power
=====

The block has one supply pair, VDD and VSS. The top's mesh is on M8 and M9,
where each 9.12 um pitch holds two VSS straps and one VDD strap, each 2 um
wide, joined through M7 and M6 to the slices' M5 straps and to the bitmap
macros. The static drop budget is 12.6 mV at the top and 6.3 mV inside
each slice (2% and 1% of the slow corner's 0.63 V), with every macro at the
power that the requirements state for full rate. At that power the block
draws @TOP_MW@ mW on the sustained workload, of which each slice draws
@SLICE_MW@ mW, and the drop is @TOP_MV@ mV at the top and @SLICE_MV@ mV in the slice
(the run record signoff-07-release-1.3).

The chip's bumps land on the M9 straps. Each rail has its bumps on a square
grid of 50 um pitch, centred on the die, and the VSS grid is offset from
the VDD grid by 25 um in both directions. A pad is 16 um square. The sites
that sign-off feeds are listed below, with the die's lower left corner at
the origin.

======  =====================  =======================  =====
Rail    First feed (x, y)      Columns x rows           Bumps
======  =====================  =======================  =====
VDD     (14.3 um, 31.8 um)     8 x 5                    40
VSS     (44.7 um, 56.8 um)     7 x 4                    28
======  =====================  =======================  =====

Sign-off feeds each rail at one point on every M9 strap of the rail under a
pad, at the pad's centre line (80 points on VDD and 104 on VSS).

Test
====

Scan shift runs at 100 MHz with ``scan_en`` and ``scan_mode`` at 1. The
chains are listed below.

=======  ======  =======================================================  ==============
Chain    Clock   Path                                                     Flops
=======  ======  =======================================================  ==============
0 to 7   clk     the top's own segment, then slices 3, 2, 1 and 0, a       4,626 to 4,631
                 lockup latch (``DLLx1``) at each slice's scan input
8        hclk    the AHB register bank                                    625
=======  ======  =======================================================  ==============

The lockup latches are transparent while ``clk`` is low, so each slice's
first flop takes its scan input half a period after the flop before it.
The reset synchronizers and the clock domain synchronizers are on no chain.
``scan_mode`` passes both resets around their synchronizers.

Views
=====

``make handoff`` writes the views below for each level under
``build/LEVEL/handoff/``. The top's netlist instantiates ``pfr_slice``,
whose views come with it, and the top's GDS holds the slice's GDS as a
cell.

====================  ============  ==========================================================
View                  Corner        Use and caveats
====================  ============  ==========================================================
``LEVEL.gds``         none          layout with the kit's cells merged; the memory macros
                                    are black boxes with their abstracts only
``LEVEL.lef``         none          abstract for the chip's floorplan and routing; each layer
                                    the level uses is one obstruction outside its pins
``LEVEL_ss.lib``      SS            timing model for setup; each written in a session of its
``LEVEL_tt.lib``      TT            own corner, without the port driving cell; the models
``LEVEL_ff.lib``      FF            leave out the 5% derate inside the block and rest on the
                                    macros' typical-only views
``LEVEL.clock``       SS            mean register clock latency, which the next level aligns to
``LEVEL.v``           none          final netlist, physical cells left out
``LEVEL.spef``        one RC set    extracted parasitics of the final layout
``LEVEL_func.sdc``    SS tree       constraints of functional mode, resolved on the routed tree
``LEVEL_shift.sdc``   SS tree       constraints of scan shift mode, resolved likewise
====================  ============  ==========================================================

The kit has one extraction rule set, so one SPEF serves every corner and
both modes.


Release 1.1
===========

Release 1.1 adds the read-only register GROUP_RESULT at word 0x01C and
raises ID to 0x5046_5202 (the Murchison-PFR Interface, section 6). It was
made as an ECO on the routed top of release 1.0, so the block's boundary is
that of release 1.0: the same ports, pin shapes, pin order, outline,
partitions, macros, supply mesh and feed points, and the same slices. The
views of the 1.1 top are written at commit ``2b22073`` by ``make
eco-handoff`` (also part of ``make handoff`` there) under
``build/pfr_top_eco/handoff/``, with the same names and uses as the views
listed above.

The changes that the chip can see are listed below, each against release
1.0, from the run recorded in signoff-04-release-1.1.

=====================  =======================  ========================================
Item                   Release 1.0              Release 1.1
=====================  =======================  ========================================
Ports, pins, outline   as listed above          unchanged
Register map           ID 0x5046_5201           ID 0x5046_5202, GROUP_RESULT at 0x01C
Cells of the top       14,437 (synthesis)       14,756 (synthesis); 798 added by the ECO
clk insertion at SS    579 ps                   580 ps (mean of the top's registers)
Setup and hold, func   +0.0 ps SS, +10.8 ps FF  +0.0 ps SS, +10.8 ps FF
Setup, shift at SS     +4,426 ps                +4,401 ps
Power on the workload  76.8 mW                  77.0 mW
Static IR drop         1.81% on VSS             1.81% on VSS, 1.01% on VDD
Scan chains 0 and 8    4,626 and 625 flops      4,715 and 654 flops
=====================  =======================  ========================================

Two reset rules gain a condition. The guarantee that no group from before
a core reset is read after it needs ``rst_n`` low for at least five
``clk`` cycles; the three-cycle minimum still resets the core as in release
1.0. At power-up both resets are held together for at least twelve
``clk`` cycles with both clocks running, so that the new synchronizers
flush before either reset ends. The scan chains keep their ports; chain 0
grows from 4,626 to 4,715 flops and chain 8 from 625 to 654.


Release 1.2
===========

Release 1.2 is the block's next base layout, with the function of release
1.1, spare-cell islands at both levels and ID 0x5046_5203, whose revision
byte comes from tie cells of the layout (the Murchison-PFR Interface,
section 6.5). Its ports, port budgets and outline are those of release 1.1.
One change reaches the boundary: the column input pins of slices 0 and 3
stand on M4 and M6 tracks inside their channels, as listed under Ports,
because a column of one pin per M4 track was taller than the channel and
its wires overflowed the margin beside the next slice.

Release 1.2 is signed off and released at both levels (the run record
signoff-06-release-1.2). ``make handoff`` builds the 1.2 views under
``build/LEVEL/handoff/`` with the names and uses listed above. The changes
that the chip can see are listed below, each against release 1.1.

=====================  =======================  ========================================
Item                   Release 1.1              Release 1.2
=====================  =======================  ========================================
Pins                   as listed above          ``in0_*`` and ``in3_*`` on M4 and M6
                                                inside their channels
Register map           ID 0x5046_5202           ID 0x5046_5203, revision byte by tie
                                                cells
Spare cells            none                     437 in each slice, 646 at the top, RVT
Setup and hold, func   +0.0 ps SS, +10.8 ps FF  +0.0 ps SS, +11.2 ps FF
Setup, shift at SS     +4,401 ps                +4,177 ps
clk insertion at SS    580 ps                   575 ps (mean of the top's registers)
Power on the workload  77.0 mW                  78.8 mW
Static IR drop         1.81% on VSS             1.84%
Scan chains 0 and 8    4,715 and 654 flops      4,666 and 656 flops, spares included
=====================  =======================  ========================================

The spare flops have no reset. Each is a plain leaf of its domain's clock
tree, with no clock gate, and its D is tied low, so it reads 0 from the
first clock edge of a reset while the reset is held. The spare flops sit
on the scan chains of their domain like any other flop, and a chain can
end on one, whose scan output is then known from that first edge. Their
places are in the islands that the spare stage writes
(``build/LEVEL/4_1_spares.islands.json``).


Release 1.3
===========

Release 1.3 is the block's next base layout, built by the whole flow from
its RTL. Its function differs from release 1.2 in three places: a column
with no test enabled passes every row whatever INVERT says, a write to ID,
STATUS, ERROR or GROUP_RESULT sets ERROR bit 3 (RO_WRITE), and ID reads
0x5046_5204. A command that a reset cuts sets COMMIT_ABORTED only when it
held COMMIT. The ports, pin shapes and port budgets are those of release
1.2. The slices' strips grow by one 0.432 um step in width with the
synthesized cell area, so the outline and the macro places move as listed
under Block. The M8 and M9 mesh is new (see Power), and so are the feed
points. Every mask changes.

Release 1.3 is not signed off: both levels pass the sign-off command (the
run record signoff-07-release-1.3), but the X-propagation check of the top's
final netlist fails and the slice's stage-margin target is missed, both open
in the pending list. The release bars were not run. ``make handoff``
builds its views under ``build/LEVEL/handoff/`` with the names and uses
listed above. The changes that the chip can see are listed below, each
against release 1.2.

=====================  =======================  ========================================
Item                   Release 1.2              Release 1.3
=====================  =======================  ========================================
Outline                394.416 x 263.520 um     394.848 x 263.520 um
Register map           ID 0x5046_5203           ID 0x5046_5204, ERROR bit 3 RO_WRITE
M8 and M9 mesh         1.6 um at 8.64 um        2 um, two VSS and one VDD per 9.12 um
Setup and hold, func   +0.0 ps SS, +11.2 ps FF  +0.0 ps SS, +11.6 ps FF
Setup, shift at SS     +4,177 ps                +4,128 ps
clk insertion at SS    575 ps                   558 ps (mean of the top's registers)
Power                  78.8 mW on the workload  140.5 mW, every macro at full rate
Static IR drop         1.84% (12.9 mV)          7.9 mV at the top, 1.3 mV in a slice
Scan chains 0 and 8    4,666 and 656 flops      4,666 and 657 flops, spares included
=====================  =======================  ========================================

The power of release 1.2 takes the macros at the workload's access rate.
Release 1.3 takes each at its stated full-rate power, 1.5 mW a regfile and
8 mW a bitmap macro, which adds about 62 mW. The chains keep their ports.
A chain of a slice that would end on a configuration bank word, which has
no reset, ends on a spare flop, so every scan output is known after a
reset.
