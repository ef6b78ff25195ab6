==============================
Murchison-PFR Layout Flow
==============================

.. sectnum::
   :suffix: .

Flow
====

The layout flow takes each level of Murchison-PFR from its synthesized
netlist to the views that sign-off and the next level read. The column slice
``pfr_slice`` is hardened once and placed four times in the top level
``pfr_top``, so the flow runs the same stages for both levels, slice first.

Each stage is one Tcl script in ``flow/``, which make runs in a separate
router session. A stage reads the database that the stage before it saved,
applies its gates and saves its results under ``build/LEVEL/``, where LEVEL
is the name of the level. A stage that fails a gate stops before it writes
the file that its make rule waits for, and make stops with it. The log of
the session is kept beside the results as ``build/LEVEL/STAGE.log``, and
its last 30 lines are printed on a failure.

Each session begins with ``flow/setup.tcl``. It reads the common settings,
the settings of the level, the cell lists, the libraries with the layer RC,
the gate procedures and the report procedures, in that order.
``tools/tools.mk`` names the router that runs the sessions, and the stage
scripts name no tool.


Technology
==========

The technology set-up is shared by both levels. It is read from the kit
installed under ``$FLOW_HOME/platforms/asap7``, and no file of the kit is
copied into the project. The generated Tcl files carry a first line that
names their generator and the target that runs it.

The technology files are listed below.

==================================  ========================================  ======================================
File                                Content                                   Written by
==================================  ========================================  ======================================
``flow/tech/asap7.tcl``             corners of the session, LEF and Liberty   hand
                                    views, layer RC of signal and clock
                                    wires
``flow/tech/cells.tcl``             tap, tie, filler and decap cells, clock   ``flow/tech/generate.py``,
                                    buffers and gates, hold and delay cells,  ``make tech-setup``
                                    scan twins, lockup and port buffer
                                    cells, barred cells, SLVT pattern
``flow/tech/layer_rc_LEVEL.tcl``    layer RC fitted to the extraction of      ``flow/rc/fit.py``,
                                    the level                                 ``make layer-rc``
``build/tech/asap7.layermap``       GDS layer map of the merge                ``flow/tech/layer_map.py``,
                                                                              at build time
``flow/tech/gates.tcl``             gate procedures of the stages             hand
``flow/settings/common.tcl``        settings of both levels by stage,         hand
                                    stage guards and the SLVT cap
==================================  ========================================  ======================================

The generated ``cells.tcl`` and layer RC files are committed. They are
rewritten only when their targets are asked for, and a build leaves them
as they are.

Cell lists
----------

``generate.py`` expands the kit's ``config.mk`` through make for the
threshold flavours in ``vt_flavours`` of the common settings. The kit gives
the tap cell, the tie cells, the hold buffer, the fill cells, its list of
barred cells and the LEF and Liberty files of the SS, TT and FF corners.
The team's choices are a table at the head of the generator: the clock root
and tree buffers, the clock gates, the delay cells, the scan twin pairs, the
lockup latch and the scan and port buffers. The kit's bar on scan flops is
replaced there by a bar on the plain flops that have no scan twin, because
the flow puts the scan flops in itself.

Each cell that the generator writes must be in the LEF of the kit, and in
the Liberty views of all three corners unless its LEF class is a spacer or
a well tap. Each pattern must match a cell of the kit, and each scan twin
must have its scan enable and scan input pins in each flavour. A missing
cell stops the generator before it writes anything. The SLVT cap stays in
the common settings (``slvt_cap``), where the stage scripts and the
floorplan and target checks read it.

``make check-tech-setup`` writes a fresh copy to ``build/tech/cells.tcl``
and fails, printing the difference, if the committed file differs from it.
``TECH_CELLS`` names another file to hold against the fresh copy, and
``make check-tech-setup-bad`` passes only when the hand-edited case kept in
``tests/cases/tech_bad/`` is rejected. A change of kit or of policy is made
with ``make tech-setup``, and the new file is committed. Note that all
stages of both levels read ``cells.tcl`` and rerun when its text changes.


Block files
===========

A block brings the files below. NAME is the name of the level, which is
also the top module of its design.

==================================================  =============================================================
File                                                Content
==================================================  =============================================================
``designs/NAME.json``                               top module, RTL file list, clocks, resets, testbench, macros
                                                    and the constraints that sign-off reads
``constraints/NAME.sdc``                            constraints of both modes, by clock and interface
``constraints/NAME.func.sdc``, ``NAME.shift.sdc``   mode files, which set ``::pfr_mode`` and read the shared file
``flow/settings/NAME.tcl``                          settings of the level by stage, read after the common ones
``flow/floorplan.py``                               planner of outline, macros, pins and blockages
``flow/grid_NAME.tcl``                              power grid of the level
``signoff/NAME.toml``, ``NAME.limits.toml``         sign-off configuration and limits
==================================================  =============================================================

``floorplan.py`` reads the facts that the floorplan stage writes, which
include all settings of the level, and returns the plan as Tcl and JSON. It
chooses its planner by the name of the level, and ``plan_top`` serves any
level other than ``pfr_slice``.

Bringing up a block
-------------------

A new block is brought up in the order below.

1. Write ``designs/NAME.json`` and the constraints. Synthesis reads the
   functional mode file, and the layout reads the shared file behind the
   functional mode with scan enable left free for hold repair.
2. Add NAME to ``LEVELS`` in the root Makefile with its RTL lists (``RTL``,
   ``SYNTH_RTL``), macro Liberty files (``MACRO_LIBS``), resets
   (``RESETS``) and black boxes (``BLACKBOXES``).
   In ``flow/flow.mk`` add the views, chain report and GDS of any hardened
   block that it holds (``BLOCK_VIEWS``, ``BLOCK_CHAINS``, ``BLOCK_GDS``),
   which are empty for a block that holds none.
3. Write ``flow/settings/NAME.tcl`` by stage, as the two existing levels do
   (floorplan, clock tree, routing layers, scan, placement, gates and spare
   cells). A block that holds another names it in ``block_master`` and sets
   the balancing of its clock pin (``block_clock_*``).
4. Add a planner for the block to ``floorplan.py`` if neither existing one
   fits, and write ``flow/grid_NAME.tcl``.
5. Run ``make build/NAME/1_synth.v`` and then the stages one at a time by
   their saved files (``make build/NAME/4_place.def``). The entry points
   ``make place``, ``make slice`` and ``make top`` name the two existing
   levels only.
6. Write the sign-off configuration, name the database of the early checks
   in ``EARLY_DB`` and run ``make early-NAME`` before the whole sign-off
   run.


Stages
======

The stages of a level are listed below in the order they run. The saved
files are under ``build/LEVEL/``, and the gates are described in the next
section.

================  ===========================  ======================================  ============================================
Stage             Script                       Saves                                   Gates
================  ===========================  ======================================  ============================================
Synthesis         synthesis script in          ``1_synth.v``, ``1_synth.sdc``          none
                  ``tools/``
Spare netlist     ``1_2_spares.tcl``,          ``1_2_spares.v``, ``1_2_spares.json``   spare netlist
                  ``netlist_spares.py``
Floorplan         ``2_floorplan.tcl``          ``2_floorplan.odb``,                    constraint matching, macros, supplies,
                                               ``2_floorplan.plan.json``               unconstrained endpoints, SLVT share
Power grid        ``3_pdn.tcl``                ``3_pdn.odb``                           constraint matching, macros, supplies
                                                                                       with the floorplan grid check
Global placement  ``4_1_global.tcl``           ``4_1_global.odb``                      constraint matching, macros
Spare islands     ``4_1_spares.tcl``,          ``4_1_spares.odb``,                     spare islands, supplies
                  ``spares.py``                ``4_1_spares.islands.json``
Scan stitching    ``4_2_scan.tcl``             ``4_2_scan.odb``,                       scan chains, supplies
                                               ``4_2_scan.chains.rpt``
Placement         ``4_place.tcl``              ``4_place.odb``, ``4_place.def``,       constraint matching, macros, supplies,
                                               ``4_place.spares.rpt``                  unconstrained endpoints, SLVT share,
                                                                                       setup guard
Clock tree        ``5_cts.tcl``                ``5_cts.odb``                           as placement, and slice clock pins at
                                                                                       the top
Global route      ``6_1_global_route.tcl``     ``6_1_global_route.odb``                as placement, and global-route overflow
Detailed route    ``6_2_detail_route.tcl``     ``6_2_detail_route.odb``,               constraint matching, router violations,
                                               ``6_2_detail_route.spef``               setup guard
ECO               ``6_3_eco.tcl``              ``6_3_eco.odb``                         constraint matching, port buffers,
                                                                                       router violations, global-route overflow
Final             ``6_final.tcl``              ``6_final.odb``, ``.def``, ``.v``,      constraint matching, router violations,
                                               ``.sdc``, ``.spef``, ``.spares.rpt``    macros, supplies
GDS               ``stream.py``                ``6_final.gds``                         none
Hand-off views    ``handoff.tcl``,             ``handoff/LEVEL.lef``, ``.lib`` per     none
                  ``handoff_sdc.tcl``          corner, ``.v``, ``.spef``, ``.gds``,
                                               ``.sdc`` per mode
================  ===========================  ======================================  ============================================

From the clock tree on, each stage times the SS and FF corners together,
and reads its SDC only once its parasitics are estimated or extracted,
because the port budgets count from the register nearest the mean clock
arrival, which is chosen as the SDC is read. The SDC sets port loads, so
the parasitics are estimated or read again after it.
Detailed routing judges the router's violations before extraction, because
extraction refuses a layout with shorts, and its setup guard after it. The
final stage writes its database, DEF, netlist and SDC before extraction,
which drops the router's patches, and its parasitics last.
Global routing routes only the nets around the cells that repair adds.
Where such an incremental route leaves overflow, the stage routes every net
again before its gates, because a complete route of the top had left none
where the incremental one left a track short in a channel.

Gates
-----

The gates are the procedures of ``flow/tech/gates.tcl`` and a few checks
in the stage scripts. A stage collects every failed gate, prints each as a
``GATE FAIL:`` line and stops at ``gate_close``. The gates are listed below.

=======================  ===========================  =====================================================
Gate                     Procedure                    Stops the stage when
=======================  ===========================  =====================================================
Constraint matching      ``read_checked_sdc``         a pattern of an object query in the SDC matches
                                                      nothing, each pattern of a list tried alone
Macros                   ``gate_macros``              a macro is not fixed, lies outside the die or off
                                                      the manufacturing grid, is turned without R90
                                                      symmetry, or overlaps a blockage or another macro
Supplies                 ``gate_supplies``            a supply pin is unconnected, or a supply net fails
                                                      the grid check once the grid is in
Unconstrained endpoints  ``gate_unconstrained``       an output port, or a pin with a setup or recovery
                                                      check other than scan enable, has no setup slack
SLVT share               ``gate_slvt``                the share of SLVT cells among the core cells
                                                      exceeds ``slvt_cap``
Setup guard              ``gate_setup``               the worst setup slack over the session's corners is
                                                      under the stage's guard
Router violations        stage script                 the router's report of the stage, or the final
                                                      design rule check, lists a violation
Spare netlist            ``1_2_spares.tcl``           the netlist with the islands, read back, holds no
                                                      spare cell
Spare islands            ``4_1_spares.tcl``           an island holds other cells than the first, a
                                                      spare is missing from the plan or not placed and
                                                      locked as planned, fewer islands are placed than
                                                      the netlist holds or than ``spare_min_islands``,
                                                      the spare share lies outside ``spare_share``, or
                                                      a pattern of ``kept_tie_cells`` matches nothing
Scan chains              ``4_2_scan.tcl``             a scan flop still feeds its own scan input
Global-route overflow    ``gate_overflow``            the congestion report of the stage's last global
                                                      route lists a gcell edge over its capacity
Slice clock pins         ``5_cts.tcl``                a slice's clock pin is earlier than its aim by more
                                                      than ``block_clock_tolerance``
Port buffers             ``6_3_eco.tcl``              a port meets logic with no buffer after repair
=======================  ===========================  =====================================================

Each setup guard is a setting in ps, named in the table below.

================  ======================  ========================================
Stage             Setting                 Set in
================  ======================  ========================================
Placement         ``place_setup_guard``   each level's settings
Clock tree        ``cts_setup_guard``     common settings
Global route      ``route_setup_guard``   common settings, the top's own value
Detailed route    ``detail_setup_guard``  common settings
================  ======================  ========================================

The guards are derived in the Murchison-PFR Specification, section Stage
margins, from the changes of worst slack between stages that the layout run
records show. A stage prints its guard, its worst slack and the verdict as a
``setup guard:`` line of its log.


Spare cells
===========

The spare islands of both levels, their contents, count, places and checks
are given in the Murchison-PFR Specification, section Spare cells. The flow
adds them to the netlist in one stage and places them in another.

The netlist step runs between synthesis and the floorplan. It counts the
cell kinds of the synthesized netlist, adds the level's ``spare_islands``
islands to it and writes ``build/LEVEL/1_2_spares.v``, with the islands and
their cells listed in ``1_2_spares.json``. Every spare takes the name that
the layout keeps (``spare_NN_<kind>_<index>``). The floorplan reads this
netlist and sizes the core without the spares, and the equivalence check of
sign-off compares the final netlist with it and finds a counterpart for
every spare there.

The spare stage runs after global placement. It finds the islands by name,
checks that each holds the cells of the first, and passes the facts of the
placed design to ``flow/spares.py``, which plans the islands' places. The
stage then places every spare as planned and locks it. The spare gates, the
tie cells and the tie nets are also held against repair, as are the tie
cells of the revision byte (``kept_tie_cells``). The planner stops the
stage when the distance rule needs more islands than the netlist holds, and
the count in the level's settings must then be raised.

The netlist step puts each spare flop's clock pin on its domain's clock
port, its D on the island's tie-low net, its scan enable on ``scan_en`` and
its scan input on its own QN. The tree builder makes the spare flops plain
leaves of their domain's tree, with no clock gate, and they are held once
the tree is built. Their clock runs while their domain's reset is held, and
they load their low D and read 0 from the first clock edge of a reset. The
chain stage stitches them with the other flops of their domain. A chain
that would end at a scan output on a register of ``scan_end_avoid`` (the
registers without a reset) ends instead on the spare flop nearest its end. The placement and final stages write ``STAGE.spares.rpt``
with the clocks that timing finds at each spare flop's clock pin, which the
island check reads.


Restarting a stage
==================

A stage depends on a stamp, ``build/LEVEL/STAGE.sum``, which holds the
checksums of its inputs and a line of settings. The inputs are the saved
files of the stage before, the SDC, the files that all sessions read
(``setup.tcl``, the common settings, the technology files, the reports and
the repair settings of the router), the settings of the level and the stage
script. The settings line holds the version of the router, ``FLOW_HOME``,
the thread count and the exploration flag. From the clock tree on it also
holds the corners, and the clock tree stage adds its tree options. Make
recomputes the stamps on each run and replaces a stamp only when its text
changes. A stage therefore reruns when the content of an input changes, and
not on a file date alone.

A stage is forced by deleting its stamp and making its saved file again.

.. code-block:: text

   rm build/pfr_slice/5_cts.sum
   make build/pfr_slice/5_cts.odb

The later stages then rerun only if the saved database changed. Note that
make uses each pattern rule once in a chain, so a stage of the top is made
by file after ``make views``, or through an entry point such as ``make cts``.

``FLOW_EXPLORE=1`` makes an exploratory run, in which a stage that misses
its setup guard logs the miss and goes on, to let a later stage be judged.
The other gates still stop the stage. The flag is part of the stamps, and
each stage made with it is made again by the next run without it.


Thread counts
=============

The thread counts are fixed in the project's files and do not follow the
``-j`` of make, because a run must repeat exactly. The counts are listed
below.

==========================================  ===========================  ====================================
Step                                        Threads                      Set by
==========================================  ===========================  ====================================
Router stages and hand-off views            8                            ``PNR_THREADS`` in ``flow/flow.mk``
Synthesis                                   4                            the synthesis script in ``tools/``
Sign-off command                            ``-j 4``                     ``SIGNOFF_JOBS`` in the Makefile
Flat timing                                 1 a session, four sessions   ``flow/flat/flat.mk``
Layer RC extraction and correlation         4                            ``RC_THREADS`` in ``flow/rc/rc.mk``
==========================================  ===========================  ====================================

The router's count is part of the stamps, and a stage made with another
count is made again.


Two levels
==========

The top reads the slice only through its hand-off views. The settings of
the top name the slice in ``block_master``, and ``setup.tcl`` then reads
the abstract LEF ``build/pfr_slice/handoff/pfr_slice.lef`` and one Liberty
view of the slice per corner. Every stage of the top from its netlist step
on depends on those views, and a change of them reruns the top from that
step. The chain report of the top adds the lengths of the slice chains, and
the GDS of the top is merged with that of the slice.

The views of the slice are written from its final stage, one corner per
session (SS, TT and FF), because a session with several corners loaded
gives all views the clock-to-output of the slow corner. The SS session also
writes the abstract LEF. The timing views are written without the driving
cell of the SDC, which would otherwise be counted into each arc of the
model. The SDC of each mode is written resolved on the routed tree at SS.

The SS session also writes ``pfr_slice.clock``, the slice's mean register
clock latency, from which the top balances the slices' clock pins as
described below. At the top the input port buffers are moved to their ports
and held there before repair (``anchor_port_buffers``), so that their nets
stay short. Design repair splits the wires of both levels at 50 um
(``max_wire_length``) before routing, and the ECO stage repairs only the
routed slew and load misses, without splitting again. Global routing takes half of the M2 to M4 tracks
in the channels beside the slices as used (``channel_adjustments``),
because detailed routing found fewer there than global routing assumed and
lost up to 49 ps on one column input.

``make top`` makes the views of the slice first, in a separate make, and
the stages of the top after them. The entry points that reach the top (``make
floorplan`` to ``make pictures``) do the same. ``SLICE_VIEWS=placed`` gives
the top views of the placed slice at SS and FF instead, to work on the top
before the slice is routed. Their clock latency is not final.

Slice clock pins
----------------

Every port budget of either level counts from the level's own mean register
clock arrival, so the slices' registers must be clocked at the top's mean.
The tree builder gives each slice's clock pin a shallow branch of its own,
which left the slices' registers 46 to 52 ps before the top's mean in
earlier builds. After the tree is built, the tree stage of the top
therefore puts a short chain of clock buffers in front of each slice's
clock pin.

The target of a pin is the mean clock arrival at the top's own registers
less the slice's mean register latency from ``pfr_slice.clock``, and its
aim lies ``block_clock_offset`` from the target. While a pin is earlier
than its aim by more than ``block_clock_tolerance``, buffers are added in
front of it, one for each ``block_clock_step`` of the shortfall and at most
``block_clock_buffers`` in all. Each buffer of the chain then tries every
size of ``block_clock_sizes`` in every flavour of ``block_clock_flavours``
and keeps the cell that brings the pin nearest its aim, the pin's own
driver first, in as many passes as the chain has buffers. One buffer there
adds 15 to 38 ps, in steps of a few ps. Buffers of a single cell moved a
pin in steps of about 30 ps, and a pin left anywhere within half such a
step of its target let the column input paths move by tens of ps between
builds.

Legalizing moves the new buffers, which once left a pin 9.7 ps before its
aim, so each chain is fitted again where it stands and legalized once
more. The pins are judged after that. A pin earlier than
its aim by more than the tolerance stops the stage, and a late one is
reported and left as it is. The settings of the top are listed below.

=========================  ======================================  ===================================
Setting                    Value                                   Use
=========================  ======================================  ===================================
``block_clock_buffer``     ``BUFx4_ASAP7_75t_R``                   cell of a buffer as it is added
``block_clock_step``       30 ps                                   shortfall counted per added buffer
``block_clock_buffers``    3                                       most buffers in front of one pin
``block_clock_sizes``      BUFx3, BUFx4, BUFx4f, BUFx5, BUFx6f,    sizes tried for each buffer
                           BUFx8, BUFx10, BUFx12, BUFx12f,
                           BUFx16f
``block_clock_flavours``   R, L, SL                                flavours tried for each buffer
``block_clock_tolerance``  8 ps                                    largest shortfall left at the aim
``block_clock_offset``     0 ps                                    aim against the target
=========================  ======================================  ===================================

The offset would allow for the pins' drift after the tree, but the drift
has no settled sign. From the tree stage to global route the pins moved by
-10 to +3 ps against the top's mean arrival in two builds, and to the
routed extraction they came 7 to 12 ps after their target in two others.
Aims of 9 and 5 ps before the target left the column inputs 13.0 and
2.3 ps of setup slack at global route, under the 15 ps guard of that
stage, so the tree stage aims at the target itself.

The clock tree, global route, detailed route and final stages of the top
record the column paths and the slice pins in their logs and at the head of
their timing reports (``build/pfr_top/STAGE.timing.rpt``). The lines are
listed below, with all times in ps.

==================  ==========  ==============================================================
Line                Count       Content
==================  ==========  ==============================================================
``column:``         per corner  stage, corner, and the worst setup slack with its endpoint of
                                the paths into the slices' inputs (``in``) and of those
                                through their outputs (``out``)
``block clock:``    per slice   stage, slice, the pin's arrival, its target and the error
==================  ==========  ==============================================================

The tree stage also logs a ``block clock:`` line for each slice once its
buffers are legalized, with the pin's arrival, aim, target, error against
the aim and the cells of its chain.


Functional ECO
==============

Release 1.1 was made as a functional ECO on the routed top of release 1.0,
so that make still rebuilt the released level's database. Its scripts,
patches and sign-off configuration are kept in ``archive/release-1.1-eco/``
as they stood at commit ``2b22073``, under the paths that they had in the
repository then; neither make nor CI reads them. They run at that commit,
where one ``make signoff`` builds the release 1.0 levels and then the ECO
on the routed 1.0 top. The paths below are those of that commit.

The change is a set of patches in ``eco/`` (RTL, constraints, model, bench
and the X-propagation bench), which ``make eco-src`` applies to a copy under
``build/eco/src``. Its design file is rewritten to point at that copy, and
the change has a sign-off configuration of its own
(``signoff/pfr_top_eco.toml``) with the level's locked limits.

The patched top is synthesized again, as the reference of equivalence.
The change alone (``eco/pfr_group_eco.sv``) is synthesized on its own, with
the released level's nets that it reads as ports, and the ECO stage
(``flow/eco/7_eco.tcl``) adds its cells to the routed database:

1. Record every cell's place and every net's pins, and find the released
   nets that the change reads, by register name and by the port buffers.
2. Create the change's cells and nets, reconnect the changed output
   buffers, and swap the new flops to scan flops.
3. Remove fill, lock the released cells, place the new cells at their
   anchors and legalize them into free sites.
4. Give the new flops clock leaf buffers behind one trunk per clock, and
   link them into existing scan chains.
5. Hold every released cell and untouched net, repair the new and
   touched nets on global routes, route them, and repair and route again
   on the extracted wires.
6. Fill, prove that no released cell moved or went, and write the same
   files as the final stage into ``build/pfr_top_eco``.

At that commit ``make eco`` runs the stage after ``make top``, ``make
eco-handoff`` writes the changed level's views, ``make eco-checks`` runs
the project's checks on it, and ``make signoff`` does all of these after
the released levels. The ECO's decisive runs are recorded in
``runs/eco-01-group-result.rst``.

Release 1.3 was first made in metal alone on release 1.2's routed
layouts. That metal-only stage of both levels, with its change scripts,
its patches, its sign-off configurations and its bad cases, is kept in
``archive/release-1.3-metal/`` as it stood at commit ``c06d3ca``, under
the paths that its files had then; neither make nor CI reads it. It runs
at that commit, where ``make metal`` changes the routed release 1.2
layouts of commit ``6a2a3d4``, read from the build folder or from the copy
that ``METAL_RELEASE`` names. Its runs are recorded in
``runs/metal-01-release-1.3.rst`` and ``runs/metal-02-kept-wires.rst``.
Release 1.3 itself is a new base layout, built by the flow above from its
RTL.

Results
=======

The stages print their slack by corner as ``slack:`` lines and write
timing, clock and area reports beside their databases. From the clock tree
on, the top's stages also print the ``column:`` and ``block clock:`` lines
described under Slice clock pins. The figures of the decisive runs and
their causes and fixes are recorded in the layout run records in
``runs/``, which are listed in Layout runs, section Run table.
``make signoff SIGNOFF_FLAGS=--record`` renews the sign-off table, and
``make worst-paths`` lists the worst 20 setup and hold endpoints of each
level and mode by class in ``build/LEVEL/worst_paths_MODE.rpt``. The
derivation of the stage guards is in the Murchison-PFR Specification,
section Stage margins.
