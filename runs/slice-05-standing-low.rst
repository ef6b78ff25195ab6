slice-05-standing-low
=====================

The whole slice flow, through the ECO stage, fill, GDS and the hand-off views,
was run once on a floorplan that can be routed: standing regfiles (R0, pins
west, 6 um channels) at a slice utilization of 0.25, which makes the strip
489 x 52.9 um. The run was made in a scratch build folder from a copy of the
flow with these two settings changed and the router-count gates let pass, to
prove the stages and their make rules. It is no candidate layout: the strip
does not fit the planned die.

1 Figures
---------

The table gives the figures of each stage.

=================  ========  ==========  ==========  =========  ========
Stage              WNS SS    TNS SS      Hold SS     Hold FF    Router
=================  ========  ==========  ==========  =========  ========
Clock tree         -88.5     -46,910     +18.8       +8.1       n/a
Global route       -85.2     -40,885     +20.3       +8.0       0 overflow
Detailed route     -51.2     -10,829     -9.0        -7.4       4
ECO and fill       -49.3     -10,861     +5.7        +1.8       4
=================  ========  ==========  ==========  =========  ========

The detailed route and later rows are timed on extracted parasitics. The
clock tree has 802 buffers, 344.7 to 366.8 ps of insertion and 22.2 ps of skew
at SS. The standard-cell area is 7,718 um2, 30% of the core.

2 Findings
----------

The route reached zero violations in its eighth iteration and ended with four,
corner and end-of-line spacing between two ``out_data`` pins on the east edge
and the supply. Setup slack improved by 34 ps from global route to extraction,
and hold lost 29 ps at SS and 15 ps at FF, which the ECO stage repaired
with 28 endpoints and 135 touched nets. The longer strip costs setup slack
against the planned one (-85 ps at global route, against -44 ps).

The GDS held 882 cells with the regfiles as empty black boxes, and the views
were written at SS, TT and FF. The picture ``slice-05-route.png`` shows the
routed slice.
