top-04-standing-rams
====================

The top was built by make on the routed hand-off views of slice-07, with both
bitmap macros standing (84 um tall) in a taller band. The band height is the
larger of the keep-out rule (0.2 H + 20 um, 72.3 um here) and the macro
height with the edge gap above and below (88.1 um). After rounding to whole
rows it is 91.1 um, and the die is 391.4 x 261.4 um (1.498:1) at the same
slice utilization of 0.47. The keep-out stays at 40% of the width and 60% of
the height, with placement and M1 to M5 blocked.

1 Report
--------

With the macros at the east end of the band, each with its pin channel on
the west side, global routing ended with 79 gcell edges over, all in the
4 um margin beside the slices at the east edge. The router counted 863 nets
that must cross the edge of the area from (386.5, 176.7) to (391.4, 201.8) um
beside ``u_slice2``, against 894 tracks. The nets over capacity were
``rid_data``, ``out2_data``, ``bmp_data`` and ``out1_data``. M6 over the west
macro carried the pins of the east macro (519 nets) as well as the row-ID
and bitmap ports (522 nets), close to its 1,180 free tracks, and the rest
went round over the slices.

2 Fixes
-------

The table lists the runs that followed, with the outcome of their detailed
route. Each row keeps the changes of the rows above it, and the last row is
the layout that was kept.

==  ===========================================================  ================================
#   Change                                                       Detailed route
==  ===========================================================  ================================
1   Macros back to back (R0 and MY) between the keep-out and     2,044 after 3 rounds, 1,885 at
    the east edge, ``in{c}`` ports alternately on M4 and M6      the ``in0`` and ``in3`` ports,
    beside each slice's spine face                               stopped
2   ``in{c}`` ports on every other M4 track                      68 after 6 rounds, 33 at the
                                                                 same ports, 21 shorts to VDD on
                                                                 M6 at the face of ``u_slice2``
3   Ports on every M4 track, wires along the channel or band     21 to 23 same-net markers on M6
                                                                 at the face of ``u_slice2``,
                                                                 stopped
4   M5 straps stopped 0.6 um short of every spine face           4, spacing between the two
                                                                 macros' obstructions (14 nm)
5   Macros back to back keep one M4 pitch (158 nm here)          0
==  ===========================================================  ================================

In the kept layout the macros stand at x = 245.5 and 278.9 um, 87.2 um up,
halfway between the keep-out and the east edge, with their pins facing the
rows on either side. The ``in{c}`` ports stand on the west edge beside the
spine face of their slice, in the channel or the band.

The markers of run 3 lay on a 5.4 um period, the pitch of the top's M5
straps, just inside the face of ``u_slice2``.

::

  violation type: Same Net
    srcs: net:net22983 net:
    bbox = (109.2850, 176.2560) - (109.3550, 176.2880) on Layer M6
  violation type: Same Net
    srcs: net:net2169 net:
    bbox = (114.6610, 176.2560) - (114.7310, 176.2880) on Layer M6

An input pin of a slice next to a strap has no M5 track to arrive on, so the
router came in over the slice on M6. Global routing closed without overflow
in every run from 1 on.

3 Figures
---------

The table gives the figures of the kept run in ps.

=================  ========  ==========  =========  =========  ==========
Stage              WNS SS    TNS SS      Hold SS    Hold FF    Router
=================  ========  ==========  =========  =========  ==========
Clock tree         -168.4    -65,544     +23.0      +2.0       n/a
Global route       -203.0    -71,652     +29.1      +9.5       0 overflow
Detailed route     -200.1    -40,238     +21.3      +9.9       0
ECO and fill       -190.0    -40,239     +21.3      +9.9       0
=================  ========  ==========  =========  =========  ==========

The detailed route and later rows are timed on extracted parasitics. At
global route the design repair (slew and wire length) took the worst slack
from -139.3 to -403.7 ps on the long input nets, and setup repair won back
only to -201.7 ps. The detailed route took 352 s on 8 threads. The top holds
37,503 cells (taps, fill and macros aside), and ``report_design_area`` gives
63,535 um2 and 62% of the core with the slices and macros included. Its
``clk`` tree reaches the slices' clock pins at 94 ps and its own registers
and macros at up to 604 ps, since each slice adds its own insertion of about
450 ps. The ``hclk`` tree has 136 to 305 ps of insertion.

4 Clock pins
------------

Top-01 was not rebuilt, but its 273 ps edge points at the slice views it
read. A view written without the slice's tree carries every clock sink of
the slice on its ``clk`` pin (188.6 fF in the placed views), which the top's
leaf buffer drove with a 180.6 ps edge at SS here. The routed hand-off view has 2.5 fF on ``clk``,
and the slices' clock pins now stay below 55 ps at TT.

5 Open
------

Every setup miss of more than 60 ps is an ``in{c}`` path into a slice, the
worst -190 ps into ``u_slice0/in_data[212]``. The slices' input pins now
stand on their spine edges 96 to 146 um from the west edge. The wire of that
distance with its repeaters takes about 280 ps at SS, where the split of the
stream budgets assumes 70 ps. Inside the slice, each ``in_data`` bit also
carries three hold delay cells (about 120 ps) because the slice's minimum
input delay is 0. The output ``out{c}_valid`` and ``in3_ready`` ports miss
their 454 ps budgets by up to 60 ps.

At TT the clock pins of the bitmap store's gates miss the 60 ps target
(``u_bitmap.g_slot[14]`` 105 ps, the two macro gates 103 and 80 ps). The
clock tree stage now moves each memory gate beside its macro, and the level
above the leaves that then feeds it runs a long wire.
