eco-01-group-result
===================

The release 1.1 ECO stage (``flow/eco/7_eco.tcl``) on the routed 1.0 top,
from its first run to the one that the release run repeats. Each run below
started from the same 1.0 database, and every run moved or removed no 1.0
cell unless the table says so. Slack is the stage's own final timing,
setup at SS and hold at FF.

The stage's files left the build when release 1.2 folded release 1.1 into
the RTL (commit ``0709b25``). As they stood at commit ``2b22073``, where the
release run repeats the last run below, they are kept under the same paths
in ``archive/release-1.1-eco/``.

1 Runs
------

The runs are listed in the order they were made.

====  ========================================  =====  =====  ======  =====  =========
Run   Placement and repair                      Cells  Added  Setup   Hold   Result
====  ========================================  =====  =====  ======  =====  =========
1     two anchors, legalization only            434    1,624  -1,269  -0.3   3 moved
2     global placement of the new cells         434    765    -444    +4.6   1 moved
3     as 2, delay cells barred until hold       434    818    -244.6  -43.3  missed
4     two anchors again, hold margin 30 ps      434    872    -48.4   +8.2   missed
5     anchors by the row-ID stage, two rounds   434    1,080  +9.5    +5.8   too many
6     row-ID copy, all by the bank, slew only   448    1,095  +8.6    +4.9   too many
7     core by the crossing logic, read gates    448    838    +10.8   +10.4  clock slew
      by their drivers
8     new clock leaves behind a trunk           443    791    +10.3   +11.1  passed
9     send wait after a core reset              457    798    +9.0    +11.1  passed
====  ========================================  =====  =====  ======  =====  =========

2 Causes and fixes
------------------

Run 1 placed every new cell at one of two anchors and let legalization
spread them. An inverter that feeds both the hold register's own feedback
and the bus-side copy went to the bus side, so the hold register's
feedback crossed the die twice through 40 buffers (-1,269 ps). Repair had
also rebuffered touched 1.0 nets with the hold delay cells, which the
stage had freed from the start, and three 1.0 hold buffers moved by one
site in the design repair.

Run 2 placed the new cells by global placement with every 1.0 cell fixed,
and the 1.0 cells were locked through every repair. Nothing moved, but the
read path of ID bits 0 and 1 still ran through chains of delay cells
(-444 ps). Run 3 kept the delay cells barred until the hold repair. Global
placement then pulled the count 150 um away from the row-ID stage that it
reads, and the 17-bit adder missed by 245 ps.

Run 4 went back to anchors, with each gate on the side of the clk
registers that it feeds. Setup came within 48 ps, but the hold repair, at a
margin of 30 ps, buffered 4,322 endpoints, 1.0 ones among them, and the
count of added cells passed twice the change's own. Run 5 repaired hold at
5 ps and again on the routed wires, which met both slacks, but the crossing
ran 330 um from the row-ID stage to the register bank and took 26 buffer
chains.

Run 6 moved the whole unit to the register bank, behind a registered copy
of the row-ID stage, so that only six nets cross the die. Placed below the
first slice next to the output buffers, its nets ran over the slices and
needed sharper edges (368 nets). Run 7 put the core side in the central
band by the existing crossing logic, the bus side by the address flops and
each read gate by the 1.0 driver of its read data net: 838 cells, both
slacks met. Its sign-off run failed the clock slew limit at TT, 95.2 ps
against 60 ps at ``u_group_result.u_request_sync.stage1``, because the new
flops hung on 1.0 leaf nets whose buffers stood up to 190 um away.

Run 8 gave the new flops leaf buffers of their own. Driven straight from
the net that feeds the nearest 1.0 leaf buffer, five new leaves raised
that net's slew at ``u_align1``'s clock gates to 63.3 ps; behind one trunk
buffer per clock the worst clock pin slew at TT is 56.4 ps (1.0: 54.9 ps).
Run 9 followed an RTL change (the wait after a core reset) and is the one
that the release run repeats: 457 cells of the change, 798 added in 7,130
sites, 858 nets rerouted, setup +9.0 ps, hold +11.1 ps, worst clock pin
slew 56.8 ps.

3 Not checked
-------------

Runs 1 to 6 were judged by the stage's own timing only. Sign-off timing
ran on runs 7 and 9 alone, and the whole sign-off run only on run 9 in the
release run.
