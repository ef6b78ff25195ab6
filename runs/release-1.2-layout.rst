release-1.2-layout
==================

Release 1.2's layouts of both levels, with the spare islands, the revision
ties, the overflow gate and the column inputs of slices 0 and 3 inside
their channels, from the first build of the slice to the build at commit
``ad0f61d`` that met every stage gate at both levels, and then (sections 6
and 7) to the finished layouts of commit ``6a2a3d4``, with the spares in
the synthesized netlist and the slices' clock pins set in finer steps.
The layouts were made in the working tree's build folders; the runs from
an empty clone are recorded in signoff-05-release-1.2 and
signoff-06-release-1.2.

1 Spare islands
---------------

The islands of both levels, as the island check read them on the final
layouts (``make check-islands``):

=========  =======  ==============  ==========================  ==================
Level      Islands  Spares          Share of standard cells     Largest distance
=========  =======  ==============  ==========================  ==================
slice      23       437 (46 flops)  1.23% of 35,605             31.9 um
top        32       608 (64 flops)  1.78% of 34,158             47.4 um
=========  =======  ==============  ==========================  ==================

The share is 1.52% and 2.04% at the spare stage, before the clock tree,
hold and repair buffers. At both levels the spare flavour is RVT, and the
two most used logic kinds beside the fixed set are AO32x1 with OA332x1 in
the slice and AO32x1 with OA222x2 at the top. The slice's islands lie
beside the cursor and the packer, two more where the rule needed them and
the rest spread in the middle half of the strip's rows. The top's lie
beside the register bank (with the ``hclk`` flops) and the row-ID packer,
then in the band, the channels and the south and north margins. The
pictures ``runs/slice-1.2-islands.png`` and ``runs/top-1.2-islands.png``
frame every island on the placed level.

The bad case of the island check (``make check-islands-bad``) found all
four faults of its copy of the placed slice (a spare moved, one resized,
a gate output joined to a logic net and a flop marked unclocked).

2 Global-route overflow
-----------------------

Release 1.0's top left 33 tracks of overflow on 11 gcell edges, all
vertical and within 4 um of the west edge where slices 0 and 3 take their
column inputs. A column of 259 input pins at one per M4 track is 12.4 um
tall, more than the 11.99 um channel, so the last pins stood in the margin
beside the next slice. The inputs of slices 0 and 3 now take M4 and M6
tracks inside the channel. That alone left 30 tracks on 14 edges at the
same places: the port buffers, held at their ports, were legalized into
the margin rows beside the slices (122 of slice 3's 256 lay above its
channel), and their wires crossed the slices' edges there. With no rows in
those margins the overflow fell to 1 track on 1 edge, horizontal, at an M6
strap row inside a channel. The attempts are listed below.

=====  ==============================================  ===========  ===========  ==========
Build  Change                                          Tree (ps)    Route (ps)   Overflow
=====  ==============================================  ===========  ===========  ==========
1      inputs of slices 0 and 3 on M4 and M6           +4.3         +21.0        30 on 14
2      and no rows in the west margins                 -7.9         -0.0         1 on 1
3      and the control inputs nearest the slice        -9.3         -1.3         1 on 1
4      as 3, rows kept, port buffers packed in rows    +15.9        +3.5         23 on 14
5      as 4, islands 10 um from every port             +18.0        +1.2         17 on 13
6      as 5 with no rows in the west margins           -30.4        stopped      n/a
7      as 3, on the slice of ``ad0f61d``               +10.9        +32.8        0
=====  ==============================================  ===========  ===========  ==========

Builds 4 and 5 show that placement repair also pushes the buffers out of
their rows, so packing them did not help. The flow is that of build 3. Its
last track of overflow, at an M6 strap row inside a channel, was gone in
build 7, whose only new input was the slice's views after the slice's scan
chains stopped ending on spare flops; the same flow without that change
left it. The slice's global route left no overflow in any build.

3 Stage margins
---------------

The stage results of both levels' final builds (``ad0f61d``) against
release 1.1 (whose layouts are release 1.0's), in ps of setup at the worst
corner and hold at FF:

=================  ==========  =================  ==========  =================
Stage              1.1 slice   1.2 slice          1.1 top     1.2 top
=================  ==========  =================  ==========  =================
Placement          81.2        83.5               87.4        83.4
Clock tree         0.0         -0.0               1.2         10.9
Global route       5.3         14.4               18.0        32.8
Detailed route     4.9         12.0               10.9        -2.2
Final              not gated   +12.6, hold +9.4   not gated   +13.1, hold +11.6
=================  ==========  =================  ==========  =================

Every gate passes by more than 2 ps; the closest is the top's detailed
route, 7.8 ps above its -10 ps guard. The slice's clock tree stage ends at
-0.0 ps, 10 ps above its guard: its worst paths are the column inputs,
whose hold cells the same repair must keep, and global route takes out
those that no longer serve and lifts the slice to +14.4 ps, so that guard
lies 10 ps below the stage's usual result on purpose. The
top's detailed route lost 35 ps from its global route, more than any
earlier build, and the ECO stage's repair brought it to +13.1 ps.

In the first builds the slice's global route ended at 0.2 ps, under its
5 ps guard, on its column inputs. Their hold cells had been added at the clock tree stage
against the reference register of that stage's estimate; at global route
the paths met hold by 31 ps at FF without them, but setup repair leaves
hold cells alone. Global route now takes out the hold cells of paths under
a floor 2 ps above its guard, and hold repair puts back what hold needs
without going under the floor. The slice's detailed route then lost 6.6 ps
on a dictionary regfile's write data, which keeps four hold cells for the
macro's 50 ps hold, to -0.7 ps, so the zero guard moved behind the ECO
stage and the detailed-route guard lies at -10 ps.

The top's column inputs decide its margins: the ``in_valid`` path from the
west edge to a slice's pin 150 um east, through the core reset's gate,
ended between -1.3 and +32.8 ps at global route over the builds above. The
reference register of the port budgets, the mean of the top's registers,
lay 14 to 31 ps later than in release 1.1 in builds 2 to 5, and the
slices' clock pins follow it in steps of one buffer (30 ps), so these paths
move by tens of ps between builds.

4 Sign-off of an earlier slice
------------------------------

The slice's first whole sign-off run, on a layout before ``2fbe210``
(``-j 8``, into a folder of its own), gave:

::

  ERROR equiv   33 of 8266 registers' next states are undecided:
                spare_00_flop_0, spare_01_flop_0, ... (spare flops)
  FAIL  slack   hold/func/FF: -0.000454 ns, u_dict_writer.word[0] to
                u_dict_bitmap.g_lane[7].u_ram.u_macro/waddr_in[0];
                1 of 17171 endpoints
  setup +7.5 ps (SS), hold +12.9 ps (SS), setup +123.8 ps (FF)

The equivalence check leaves the spare flops, which have no counterpart in
the synthesized netlist, undecided; the project's equivalence check proves
the placed slice with its spares equal to the RTL (EQUIVALENT, scan_en
held at 0). The hold miss sat at a regfile's address pin. Hold repair had
padded the dictionary writer's word on the stem that it shares with the
regfiles' write data, whose setup is the slice's worst, and stopped short
of its margin there. The ECO stage's own estimate read the pin at +26 ps,
the final extraction after its route at +3.1 ps and sign-off at -0.5 ps.
The ECO stage now extracts after its route and puts a delay cell on the
branch of each macro input under 13 ps of hold whose setup leaves room:
one cell at that pin, and the slice's final hold rose to +8.9 ps (FF).

5 Own checks
------------

On the layouts of the working tree before ``ad0f61d``: scan shift of both
levels' final netlists (9 chains at the top, longest 4,670 flops, spares
included), X-propagation of both levels' RTL and the slice's final netlist
(ID and GROUP_RESULT as reset), copy stability of the group result
crossing (34 and 76 copies) and its bad case, floorplan of the slice and
its bad case, the island check of both levels' final layouts and its bad
case, the overflow gate's bad case, the generated cell lists and their bad
case, and the model's 40 tests passed. The X-propagation check of the
top's final netlist failed: ``scan_out[7]`` was X in one cycle after the
core reset, because the slice's chain 7 ended on a spare flop, which has
no reset and takes its first edge a cycle after the reset ends. The chain
stage now ends every chain on a register (``ad0f61d``), and the whole
set of checks runs again in the release run.

6 Spares in the netlist, on the plain clock tree
------------------------------------------------

The first layouts above made the islands in the layout and hung their
flops on a spare clock gate enabled by the released reset. From commit
``e40a2ce`` a netlist step between synthesis and the floorplan writes each
level's synthesized netlist with its islands (``build/LEVEL/1_2_spares.v``),
each spare flop clocked directly from its domain's clock port with D tied
low, and the spare stage finds the islands by name, places and locks them.
Sign-off reads that netlist, so its equivalence check pairs every spare:
6 of 6 items passed at both levels on the layouts of the working tree,
against 34 and 19 spare flops left undecided before. The spare clock gate
and the chain stage's reordering of spares away from a chain's end are
gone. The islands of the release run's layouts are listed below.

=========  =======  ==============  ============================
Level      Islands  Spares          Share at the spare stage
=========  =======  ==============  ============================
slice      23       437 (46 flops)  1.52% of 28,718 cells
top        34       646 (68 flops)  2.16% of 29,940 cells
=========  =======  ==============  ============================

The top gained two islands over the first layouts, because the netlist
step fixes the island count before placement, from the level's settings,
where the layout had found it from the distance rule.

7 Slice clock pins and the column paths
---------------------------------------

The slices' clock pins followed the top's mean register arrival in steps
of one buffer, about 30 ps, so the column paths moved by tens of ps between
builds. The tree stage now tries each buffer in front of a pin in ten
sizes and three flavours and keeps the cell that brings the pin nearest
its target, in steps of a few ps (``a4859ca``). Aims of 9 and 5 ps before
the target, meant to allow for the later drift, left the column inputs
13.0 and 2.3 ps of setup at global route, under the stage's 15 ps guard,
so the pins are aimed at the target itself (``35cb5ec``).

In the release run, the incremental global route after hold repair left
one track of overflow on one gcell edge in the channel between slices 0
and 1, where the complete route before it had left none. The stage now
routes every net again in that case (``6a2a3d4``). The router had also
written the incremental route's stale marker into the new route's
congestion report, which the stage prevents by removing the old markers
first.

The slice pins' error against their target and the column paths' worst
setup slack at SS are listed below for each stage of the release run's
top, in ps.

================  ==========================  ===========  ============
Stage             Pin error, slices 0 to 3    Column in    Column out
================  ==========================  ===========  ============
Clock tree        -2.2, -5.0, -7.1, +0.4      +6.1         +28.9
Global route      -3.1, -7.5, -9.9, -1.6      +15.2        +15.3
Detailed route    +7.8, +4.5, +1.4, +9.5      +21.0        +2.1
Final             +7.8, +4.5, +1.4, +9.5      +21.0        +8.2
================  ==========================  ===========  ============

From global route to the routed extraction the target, the top's mean
arrival less the slice's latency, fell by 28.5 ps and the pins by 16.5 to
17.6 ps, so every pin came late by 1.4 to 9.5 ps. A late pin launches the
slice's outputs late and captures its inputs late, so the column outputs
lost 13.2 ps and the inputs gained 5.8 ps, and the column outputs set the
top's detailed route at +2.1 ps, 12.1 ps above its guard. The ECO stage's
repair brought them to +8.2 ps.

The top's detailed route of the first 1.2 layouts lost 35 ps from its
global route on another path, the row-ID output bus (``rid_data[138]``
from ``u_rid_fifo.read_select[1]``). Its extracted capacitance came 27 to
66% above the global-route estimate, 40 to 56% of it coupling to the
neighbouring bits of the bus, which added 42.7 ps to the data path, while
its clock arrival moved by -1.3 ps. The slice pins were not the cause. In
the release run the five worst setup paths at detailed route are column
outputs, from +2.1 to +3.1 ps.
