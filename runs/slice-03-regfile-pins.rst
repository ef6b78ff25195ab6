slice-03-regfile-pins
=====================

The first detailed route of the slice, on the planned floorplan with the
eight dictionary regfiles lying in one row (R270, pins facing north), did
not converge and was stopped after its eighth iteration. A second route, with
the regfile row lifted onto the M4 tracks, ended by itself after 12 rounds
with 6,721 violations, 3,583 of them before its last round.

1 Report
--------

The count fell quickly to about 3,600 and then stalled, nearly all of it
metal spacing on M4 along the regfiles' pin edge (y = 10.5 um). The router's
report shows the markers side by side, one pin pitch apart.

::

  violation type: Metal Spacing
    srcs: net:_08597_ net:_08596_
    bbox = (70.5370, 10.4960) - (70.5490, 10.5200) on Layer M4
  violation type: Metal Spacing
    srcs: net:_08597_ net:_08598_
    bbox = (70.6330, 10.4960) - (70.6450, 10.5200) on Layer M4

At the end of the second route the router named the regfiles as the place
where its count stalled, most of all over ``u_dict_bitmap.g_lane[1]``.

2 Diagnosis
-----------

The regfile's pins are 24 nm squares on M4 at a pitch of 96 nm along its long
edge. Turned to lie, that edge is horizontal, so the pins can only be reached
by a via from M5 or M3. M4 has a minimum area of 0.002 um2 and allows only
rectangles, so the metal at each pin must run 83 nm along the track, which
leaves 13 nm to the next pin's metal where 24 nm are needed.

A small case (one regfile, 64 flops on its read data, its write pins on
ports) was routed to confirm this. Its results are in the table below.

=======================================  ===========  ===============================
Regfile                                  Violations   Kinds
=======================================  ===========  ===============================
Standing, R0, pins west                  0            none, after one iteration
Lying, R270, pins 16 nm off the tracks   233          191 Min Area, 17 RightWayOnGrid
Lying, R270, pins on the M4 tracks       210          194 Min Area on M4
Lying, R270, pins drawn 76 nm long       209          208 Rect Only on M4
=======================================  ===========  ===============================

The first lying case was routed with 8 iterations and the others with 64,
and the second ends with the same count at 8 as at 64. The pin row of a lying
macro now rises by under one M4 pitch so that its pins sit on the tracks
(2.176 um in place of 2.160 um here), which removes the off-track markers but
not the area rule.

3 Outcome
---------

No lying orientation of this regfile can be routed clean on ASAP7, so the
slice floorplan needs a decision outside the flow. Standing regfiles were
tried next (slice-04). The bitmap macros of the top lie the same way, but
their pins stand 144 nm apart, which leaves room for the 83 nm of metal.
