slice-04-standing
=================

The regfiles were stood up (R0, pins west) with a 6 um channel on each pin
side, in one row across the middle of the strip, to see whether the strip can
carry its data flow past them.

1 Report
--------

Global routing ended with 20,332 tracks of overflow, and the router found
641 nets that must cross the line x = 153.3 um at the west end of the regfile
row, where only 355 tracks pass above the macros.

2 Diagnosis
-----------

A standing regfile is 28 um tall, which leaves about 7 um of rows above it in
a 37.5 um strip. M2 and M4 are the only horizontal layers of the slice, and the
data path is over 256 bits wide at every point along the strip. The slice
utilization was lowered to make the strips taller at the same 1.5:1 outline,
with the results below.

===========  ==========  ==============  ==========================  ========
Utilization  Strip (um)  Die (um)        Nets over tracks            Overflow
===========  ==========  ==============  ==========================  ========
0.47         374 x 37.5  382 x 255       641 over 355                20,332
0.35         422 x 44.3  430 x 287       656 over 582                1,317
0.30         451 x 48.1  459 x 307       685 over 671                120
===========  ==========  ==============  ==========================  ========

3 Outcome
---------

A standing row fits only at about 0.28 utilization, which makes the die some
50% larger. The flow was returned to the planned floorplan (lying, 0.47), and
keeps the settings ``macro_lying`` and ``macro_channel`` for either choice.
The ways open are a taller strip at a lower utilization, M6 for the slice's
horizontal routes over the regfiles, or a regfile view whose pins are spaced
for the kit's M4 rules.
