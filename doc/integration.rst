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
Specification and the Murchison-PFR Interface. Figures below come from the
layout built by ``make top``, and every figure that includes a macro rests on
the macros' typical-only timing views, so it is an estimate.

The outline and the placement facts the chip needs are listed below.

=========================  =========================================
Item                       Value
=========================  =========================================
Outline                    393.6 x 261.4 um (1.51:1)
Partition strips           385.3 x 35.1 um, slices 0 and 1 below the band (R0), 2 and 3 above it (MX)
Band                       y = 86.2 to 175.2 um, full width
Monitor keep-out           18 x 18 um centred at (157.4, 156.8) um, placement and M1 to M5 blocked
Routing layers             M1 to M7 for signals, M8 and M9 for the supply mesh
Edge margin                4 um on every edge
=========================  =========================================

The keep-out sits at 40% of the width and 60% of the height, as the chip's
sensor grid fixes it. Above M5 the top routes over it.

Ports and edges
===============

Every port is placed on the edge given below, on M4, M5 or M6 tracks. The
exact pin shapes are in the LEF view.

==============================================  =====
Ports                                           Edge
==============================================  =====
``in{c}_*``, ``clk``, ``rst_n``                 west
``out{c}_*``, ``rid_*``, ``bmp_*``              east
``ahb_*``, ``hclk``, ``hresetn``, ``scan_*``    south
==============================================  =====

The column input ports of each slice stand on the west edge beside that
slice's band-facing side. The slices take their column input on the
band-facing edge just east of their dictionary macro block, so the block's
own wires carry each input bus about 100 to 150 um from the port.

Clocks and resets
=================

``clk`` (1.1 GHz) and ``hclk`` (400 MHz) are asynchronous. The chip must
deliver them with the drivers and budgets below. Insertion delay from each
clock port is listed as the layout measures it at the slow corner.

========  ====================  ===========================================
Clock     Port edge             Insertion at SS (min to max)
========  ====================  ===========================================
clk       west, in the band     94 ps at the slices' clock pins to 568 ps at the bitmap macros
hclk      south                 134 to 319 ps
========  ====================  ===========================================

``rst_n`` may be asserted at any time and is released inside the block
through a two-stage synchronizer, so the chip needs no synchronizer of its
own. ``hresetn`` must be released in step with ``hclk``, as the AHB fabric
does. A reset of one domain alone leaves the other running, as the
Interface describes.

Port budgets
============

The block meets the budgets below, counted from the mean clock arrival at
its port registers, with a ``BUFx2_ASAP7_75t_R`` driving each input and
4 fF on each output.

=================================================  ==========  ==========
Ports                                              Input       Output
=================================================  ==========  ==========
``in*``, ``out*``, ``rid_*``, ``bmp_*`` (clk)      410 ps      455 ps
``ahb_*`` (hclk)                                   1,250 ps    1,250 ps
=================================================  ==========  ==========

Power
=====

The block has one supply pair, VDD and VSS. The top's mesh is on M8 and M9
(straps of 1.6 um at an 8.64 um pitch on both layers), joined through M7 and
M6 to the slices' M5 straps and to the bitmap macros. The static drop
budget is 2% at the top and 1% inside each slice.

The chip's bumps land on the M9 straps. Each rail has its bumps on a square
grid of 50 um pitch, centred on the die, and the VSS grid is offset from
the VDD grid by 25 um in both directions. A pad is 16 um square. The table
below gives the sites that sign-off feeds, with the die's lower left corner
at the origin.

======  =====================  =======================  =====
Rail    First bump (x, y)      Columns x rows           Bumps
======  =====================  =======================  =====
VDD     (21.8 um, 30.7 um)     8 x 5                    40
VSS     (46.8 um, 55.7 um)     7 x 4                    28
======  =====================  =======================  =====

Sign-off feeds each rail at one point on every M9 strap of the rail under a
pad, at the pad's centre line.

Test
====

Scan shift runs at 100 MHz with ``scan_en`` and ``scan_mode`` at 1. The
chains are listed below.

=======  ======  =======================================================  ======
Chain    Clock   Path                                                     Flops
=======  ======  =======================================================  ======
0 to 7   clk     the top's own segment, then slices 0 to 3, a lockup      4,626 to 4,631
                 latch at each partition boundary
8        hclk    the AHB register bank                                    625
=======  ======  =======================================================  ======

The reset synchronizers and the clock domain synchronizers are on no chain.
``scan_mode`` passes both resets around their synchronizers.

Views
=====

``make top`` writes the hand-off views of both levels below
``build/<level>/handoff/``: GDS, LEF, Liberty at SS, TT and FF (each written
in a session with one corner, from constraints without the port driving
cell), the netlist, SPEF and SDC. The top's netlist instantiates
``pfr_slice``, whose own views come with it, and the top's GDS holds the
slice's GDS as a cell.

Open items
==========

The block is not signed off. The items still open at each level stand in
``signoff/pending`` with their figures, and the README's table gives the
latest measured figures against every target.
