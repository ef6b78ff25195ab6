slice-07-end-block
==================

The eight regfiles were stood up in one block at the west end of the strip,
on its south (outer) edge, at the slice utilization of 0.47. The band of the
top now holds the standing bitmap macros (top-04), so the strip became
383.2 x 34.6 um (was 374.1 x 37.5 um). The block is 92.0 um long and 28.0 um
tall, which leaves 6.3 um of rows above it. Every attempt below was judged at
global route on the same netlist, and the last one was taken through every
stage to the hand-off views.

1 Report
--------

With the column input on the west edge above the block the global route
could not finish. Even with the input pins moved off the block (attempt 3
below), the router counted 387 nets that must leave the area from (0.0, 0.0)
to (95.2, 34.6) um, where it found 264 tracks across the edge. The
congestion report of attempt 1 put the overflow over the whole block, at
every height from 0 to 34 um, as wires the router had to lay across the
macros.

No wire passes over a standing regfile except on M5, which runs the wrong
way, so every net between the block and the rest of the strip uses the rows
above it. Those rows hold about 264 horizontal tracks on M2 and M4, fewer
than the 260 bits of the column input and the regfiles' own nets together.
The input pins cannot all stand there either: 260 pins on M4 need 12.5 um of
edge, and the rows above the block give 6.3 um.

2 Attempts
----------

The table lists the attempts in order. A probe is a global route straight
after placement (30 rounds, no clock tree), and the flow column gives the
global route stage after the clock tree and its repair.

==  ==============================================================  ========  ===============
#   Arrangement                                                     Overflow  Flow
                                                                    (probe)
==  ==============================================================  ========  ===============
1   Pairs face each other across shared 6 um channels, input pins   16,831    not run
    on the west edge above the block and down a 4 um end gap
2   As 1, with the block at the east end (the output bus crosses)   16,080    not run
3   As 1, input pins on the north edge just past the block          934       2,014 overflow,
                                                                              387 nets over
                                                                              264 tracks
4   As 3, one tie cell per regfile for ``wmask_in``                 491       not run
5   As 4, pairs stand back to back and lane 7 faces east            0         291 overflow,
                                                                              297 nets over
                                                                              272 tracks
6   As 5, nets that reach several regfiles kept whole               not run   0
==  ==============================================================  ========  ===============

At placement, 573 nets had pins on both sides of the block's east end in
attempt 1, and 504 crossed the west end of the block in attempt 2. Keeping
the input on the west edge costs area instead. At a utilization of 0.40
(strip 405 x 38.3 um) the overflow of attempt 1 was still 7,506, and at 0.36
(strip 421 x 41.0 um, die 429 x 285 um) it was 2,116.

In attempt 3 the repair had given each of the 512 ``wmask_in`` pins a tie
cell of its own, and the 496 that landed in the rows above the block took the
room of the regfiles' read multiplexers. In attempt 5 the repair split the 64
shared write data nets into branches, so that 152 write data nets crossed
where 64 are needed.

3 Fix
-----

The floorplan is now that of attempt 6.

* The regfiles stand R0 and MY in back-to-back pairs at the west end, on the
  south edge. Each 6 um channel serves two regfiles, the first one lies on
  the west edge, and lane 7 faces the core directly. The channels have no
  rows, because rows that narrow get no taps.
* The column input enters on the north edge from 4 um past the block, one pin
  on every fourth M5 track (192 nm). The top places the ``in{c}`` ports on
  its west edge beside the spine face of each slice, alternately on M4 and
  M6.
* The floorplan stage gives each regfile one tie cell for ``wmask_in`` and
  keeps every net that reaches more than one regfile whole (80 nets).
* The M4 rail pair and the 2 um supply gap of the lying arrangement are gone.
  The M5 straps cross the standing regfiles' M4 stripes directly.

The first detailed route had the input pins at 96 nm. It stalled at 28
same-net spacing markers on M4 at the top edge, beside the M5 straps, and
was stopped. At 192 nm it reached zero in under two minutes.

Two further changes came from the routed result. Placement had left the
clock gates of lanes 0 to 2 up to 28 um from their regfiles, which gave the
memory clock pins a 75 ps edge at TT. The clock tree stage now moves each
memory gate to the row nearest the pin it drives. The ECO stage also lost
the wires of 12 nets when its setup repair was taken back, and the final
extraction found them open. Nets left without wires are now routed again
with the touched ones.

4 Figures
---------

The table compares slice-06 (lying regfiles, global route only) with the
final layout of this run. Slack is in ps.

=================================  ==============  ==============
Figure                             slice-06        slice-07
=================================  ==============  ==============
Strip (um)                         374.1 x 37.5    383.2 x 34.6
Global route overflow              0               0
Router violations                  6,721 (03)      0
WNS / TNS SS, global route         -26.7 / -913    -35.1 / -227
WNS / TNS SS, extracted            n/a             -14.3 / -75.7
Hold SS / FF, extracted            n/a             +17.7 / +5.6
Cells (taps, fill, macros aside)   36,230          34,246
Standard-cell area                 7,681 um2       7,555 um2
=================================  ==============  ==============

The picture ``slice-07-route.png`` shows the routed slice.

5 Open
------

All the setup misses that remain start at ``out_ready``: the entry clock
gates of the output FIFO (-14.3 to -8.1 ps) as in slice-02. The moved memory
gates now take their clock from the level above the leaves, whose long wire
gives their ``CLK`` pins a 65 ps edge at TT (lanes 0 to 2), 5 ps over the
60 ps target. The memory clock pins themselves are below 61 ps.
