==============================================
Murchison-PFR Correlation and Margin Record
==============================================

.. sectnum::
   :suffix: .

Scope
=====

This record gives the layer RC that the layout flow estimates with, how well
its estimates match extraction, and the setup margins that each stage keeps,
for both levels of Murchison-PFR: the column slice ``pfr_slice`` and the
top ``pfr_top``. Every figure comes from the release run recorded in the
layout run record signoff-03-release, made from a clean checkout at commit
``60b29bc``, unless a table names another run. Timing is at the slow corner
(SS) unless the fast one (FF) is named, in ps.


Layer RC
========

Fit
---

The flow estimates wires at placement and global route from a resistance
and capacitance per um of each routing layer and per via, fitted to the
extraction of the routed level. ``make layer-rc RC_LEVEL=LEVEL`` extracts
the level's final layout with the kit's extraction rules, tabulates every
routed net's length on each layer and its vias, and fits the values by
weighted least squares, each net weighted by the inverse of its extracted
value so that short and long nets count alike. Clock nets are left out of
the layer fit, because their root nets carry wide wires of their own rule,
and get one mean R and C per um of their own instead. A layer or via with
less than 1% of the metal or 1,000 cuts keeps the platform's value. The
result is the committed file ``flow/tech/layer_rc_LEVEL.tcl``, which every
stage of that level reads.

The extraction is redone whenever the routed database, the rules or the
script change, because its make rule depends on a stamp of their content.
The fit itself is rewritten only when ``make layer-rc`` is asked for, since
its output is an input of every stage and a new fit reruns both levels.
The committed fits were made on earlier layouts of the final flow: the
slice's on the slice of build C of the layout run record
closure-01-stage-gates, and the top's on the top of build B. Each layout
since differs from those in detail only, and the correlation below is
measured on the release layouts.

The fitted values are listed below, with the platform's for comparison. R
is in kohm per um (per cut for vias) and C in fF per um.

===========  ======  ===========  ===========  ======  ===========  ===========
Layer        Slice   R            C            Top     R            C
             share                             share
===========  ======  ===========  ===========  ======  ===========  ===========
M2           21.1%   2.957e-02    2.115e-01    16.8%   2.963e-02    1.745e-01
M3           25.6%   3.124e-02    1.881e-01    13.3%   3.118e-02    1.628e-01
M4           42.4%   1.789e-02    1.935e-01    25.5%   1.792e-02    1.316e-01
M5           10.8%   1.890e-02    1.721e-01    9.4%    1.894e-02    1.186e-01
M6           kept                              25.4%   1.187e-02    1.583e-01
M7           kept                              9.6%    1.250e-02    1.240e-01
V1 to V4     fitted  1.23e-02 to               fitted  1.16e-02 to
                     1.73e-02                          1.76e-02
Clock nets   529     4.436e-02    1.603e-01    520     3.837e-02    1.340e-01
===========  ======  ===========  ===========  ======  ===========  ===========

The slice routes no metal on M6 and M7 and the top none on M1 above its
cells' pins, so those keep the platform's values, as do the vias above the
highest layer each level routes. The capacitance fit leaves an rms error of
17.8% per net in the slice and 22.3% at the top, with R2 of 0.989 and 0.908.
The clock nets' resistance, 38 to 44 ohm per um, is twice that of M5, on
which the platform estimates clock wires, because they also run on M4 and
through vias.

Correlation
-----------

On the final routed netlist of each level the setup slack of every
endpoint is timed twice in one session at SS, once with the global-route
estimate from the fitted layer RC and once with the extracted parasitics,
under the flow's constraints. The figure is the 95th percentile of
the difference between the two, taken without its sign, over the 1,000
endpoints with the worst extracted slack, and the limit is 4% of the
period, 36.4 ps.

==========  ================  ================  ==================  ================
Level       95% within        Mean (est-ext)    Largest             Verdict
==========  ================  ================  ==================  ================
pfr_slice   22.7 ps           -6.3 ps           60.6 ps             pass
pfr_top     9.0 ps            +5.5 ps           16.5 ps             pass
==========  ================  ================  ==================  ================

The error by endpoint class is listed below for each level. A class is a
port, a pin of a slice or macro, a clock gate enable, or the registers of
one unit.

==========================  =========  ==============  ==============
Slice class                 Endpoints  95% within      Mean (est-ext)
==========================  =========  ==============  ==============
Input register              519        9.2 ps          -6.2 ps
Ports                       263        11.7 ps         -3.9 ps
Cursor registers            59         16.4 ps         -11.5 ps
Macro pins                  51         59.1 ps         +9.7 ps
Clock gate enables          43         31.3 ps         -23.0 ps
Other registers             65         up to 32.3 ps   -6.9 to -18.8 ps
==========================  =========  ==============  ==============

==========================  =========  ==============  ==============
Top class                   Endpoints  95% within      Mean (est-ext)
==========================  =========  ==============  ==============
Ports                       828        8.3 ps          +6.5 ps
Slice pins                  155        12.5 ps         0.0 ps
Issue registers             13         14.0 ps         +8.8 ps
Row-ID FIFO registers       4          15.7 ps         +11.6 ps
==========================  =========  ==============  ==============

The worst-correlated endpoints are the dictionary macros' write data pins
and the clock gate enables in the slice, and the slices' pins, the issue
credit registers and the row-ID FIFO at the top. The macro pins are reached through the
6 um pin channels of the standing regfile block, where the router's detours
and the nets kept whole over several macros differ most from the global
routes. At the top, the slice pins carry the long column and spine wires,
whose buffered segments the estimate sees as straight. The clock gate enables
see the estimate's clock wires at their clock pins, so they carry what is
left of the clock wire error. Ports and the input registers, which are most
of the worst endpoints, agree within 8 to 12 ps.


Stage margins
=============

Guards
------

Every stage from placement to detailed routing ends with a gate on its
worst setup slack over SS and FF, under the flow's constraints. The guards
are derived in the Murchison-PFR Specification, section Stage margins, and
listed below with the stage's repair aim.

==================  ===========  ===========  ===========  ===========
Stage               Guard slice  Guard top    Aim slice    Aim top
==================  ===========  ===========  ===========  ===========
Placement           46           60           46           60
Clock tree          -10          -10          15           15
Global route        5            15           25           40
Detailed route      0            0            none         none
ECO                 none         none         10           10
==================  ===========  ===========  ===========  ===========

Detailed routing has no repair, so the guard at global route covers its
largest loss there with the final estimates: in the last two builds the
slice changed by +1.6 and -0.4 ps and the top by -12.7 and -7.1 ps. The larger losses of earlier builds, up to 22.6 ps, came
from causes that the final flow removed, which the layout run record
closure-01-stage-gates lists.

Release run
-----------

The worst setup slack of each stage of the release run is listed below, with
hold at FF. Every gate passed, and setup was met after detailed routing,
before the ECO stage.

============================  ===================  ===================
Stage                         pfr_slice            pfr_top
============================  ===================  ===================
Placement, ideal clocks        +81.2                +87.4
Tree, before repair            -14.7                +0.4
Clock tree                     +0.0                 +1.2
Global route, before repair    -18.6                -2.6
Global route                   +5.3                 +18.0
Detailed route                 +4.9                 +10.9
ECO and final                  +9.5                 +10.9
Hold at FF, detailed route     +3.9                 +10.7
Hold at FF, final              +9.9                 +11.1
============================  ===================  ===================

The tree stage's figure before repair shows what the tree took from the
ideal-clock placement: 95.9 ps in the slice and 87.0 ps at the top. Global-route repair then lifted the
route estimate's slack by 23.9 ps and 20.6 ps.

ECO stage
---------

The ECO stage times the extracted detailed route and repairs setup to 10 ps
and hold to 5 ps, and slew and load only where the routed wires broke a
limit, because the sign-off run read the top's worst input path 8 ps later
than the flow's own final timing and read a few ps less hold on the column
inputs. In the release run it repaired the items below.

==========================================  ===========  ===========
Repair                                      pfr_slice    pfr_top
==========================================  ===========  ===========
Nets over a slew or load limit              5            0
Cells resized                               6            0
Hold buffers inserted                       776          288
Nets routed again                           1,618        579
==========================================  ===========  ===========


Global-route overflow
---------------------

Detailed routing is meant to start only with no global-route overflow, and
both levels started it with a little in the release run. The slice's last
global-route iteration left 6 tracks short on 6 gcell edges, in its tightest
area near (85, 27) um, where the router rated 2.1% of the die above what
detailed routing can fill. The top's left 33 tracks short on 11 gcell edges,
all vertical and all within 4 um of the west edge, at y = 51 um and
y = 224 um, where the column input pins of slices 0 and 3 enter
(``in0_data`` and ``in3_data``). The channel adjustment over the soft
blockages took the top from 249 tracks to 33. In both places detailed
routing had local room and ended with no violation, and the sign-off DRC
and LVS of both levels pass, so the overflow cost no repair. The flow does
not yet stop a run on overflow, so this stands as an open item of the flow:
a gate that fails on global-route overflow above zero would have stopped
both levels here.

Not checked
===========

The correlation compares global-route estimates with extraction on the
final layout only, at SS, and with the flow's constraints, not at each
stage's own layout. Placement estimates are not correlated. The fits rest
on one extraction rule set, which the kit gives for all corners. Hold is
not gated before the ECO stage. Every timing figure that includes a macro
rests on the macros' typical-only timing views, derated by 10%, and is an
estimate. The slices' timing at the top rests on their Liberty views, which
leave out the 5% derate on the slice's internal part of a boundary path;
flat timing of the two levels covers that difference.
