metal-02-kept-wires
===================

Release 1.3's metal-only stage with the wires of the touched 1.2 nets kept,
built on the routed release 1.2 layouts of the release run (read through
``METAL_RELEASE``, so no 1.2 stage was rebuilt). A second build in the
working tree's own build folder gave the same new paths, gates and changed
masks.

The stage is that of commit ``c503335``, unchanged at ``c06d3ca``, the last
commit that holds it. Its files left the build when release 1.3 became a
new base layout (commit ``8a151ba``); as they stood at ``c06d3ca`` they are
kept under the same paths in ``archive/release-1.3-metal/``.

1 Cause
-------

In metal-01 every touched net was routed again whole. A 1.2 net that only
gained a spare's input therefore lost its upper segments, and the masks of
V3 to M6 changed at the top although the change's own wires need M2 and M3
alone.

2 Fix
-----

A touched net of the release now keeps its wire. The stubs to pins that
left the net are cut first, because each ends on a pin that another net
takes now and would short it. The cut removes every segment or via with an
end that meets neither another piece of the wire nor a pin of the net,
until none is left. A net whose wire is all stub, such as a tie net whose
only load moved, is routed whole as new nets are.

The router routes a net whole and takes no wire of its own as a way to a
pin, which holding the kept wire on its own net showed. So in the isolated
session the new pins of a kept net move to a branch net of their own, whose
second pin is a port in place of the M2 or M3 segment of the kept wire
nearest to them, with the pads of the vias at its ends. The rest of the
kept wire is held. Violations between the held wire and its branch, and
those of a branch within 45 nm of its port, are left out of the session's
count, because they vanish or are judged once the two are joined. When
joined, branch metal that lies on a kept segment, vias that repeat kept
ones and the stubs this leaves are dropped, and a kept segment is split
where a branch lands inside it, as the router splits its own segments.

A new gate checks that each touched net is one piece of metal with its pins
(shapes of wire and pins joined where they overlap). Rings and dead ends are
left to the wiring check, which runs on the whole design. The bad case
``make check-metal-bad-open`` cuts a segment out of a kept wire and the
stage stops there (``1 touched net(s) not in one piece, such as _08188_
(2 parts)``).

3 Results
---------

The table below compares metal-01 with this build.

=============================  ===================  ===================
Figure                         Slice                Top
=============================  ===================  ===================
Touched nets                   9                    29
Kept wires, with branches      6, 5                 16, 14
Routed whole                   3 (9 before)         13 (29 before)
Layers of the new wires        M2, M3               M2, M3
Router, DRC, wiring faults     0, 0, 0              0, 0, 0
Touched nets in one piece      9 of 9               29 of 29
Worst new path, setup SS       +21.6 / +18.3 ps     +198.5 / +201.2 ps
Worst new path, hold FF        +40.9 / +40.4 ps     +25.8 / +25.6 ps
Whole level setup SS           +6.2 ps, unchanged   +8.2 ps, unchanged
Stage time                     25 s                 40 s
=============================  ===================  ===================

The slice's worst new path is again the INVERT registers' D through
``metal13_invert_load``, which is routed whole in both builds. Its route
now runs among the kept wires and is 3.3 ps slower.

The GDS layers that differ from release 1.2 (``6_final.masks.rpt``) are
listed below.

=====  ============================  ============================
Level  metal-01                      this build
=====  ============================  ============================
slice  M2, V1, V2, M3; V3, M4 less   M2, V1, V2, M3
top    M2, V1, V2, M3; V3 to M6 less M2, V1, V2, M3
=====  ============================  ============================

At the top M2 loses 0.44 um2 and gains 5.33 um2, M3 loses 0.02 um2 and
gains 1.92 um2. What M2 and M3 lose is the cut stubs and the wires of the
nets routed whole.

4 Sign-off of the changed slice
-------------------------------

With the 1.3 configurations freezing V3 and every layer above, the whole
sign-off run of the changed slice in the working tree at commit
``c503335`` (``-j 8``, into a folder of its own) gave:

::

  SIGNOFF FAIL pfr_slice_1_3: 29 passed; failed: record; not applicable:
               antenna, rebuilt, levels, faults
  frozen       10 of 10: no cell added, removed, resized or moved,
               9 nets rerouted, V3 to M5 unchanged
  equiv, rtl   6 of 6 and 7 of 7 against the 1.3 RTL
  slack        setup +8.9 ps (func, SS), hold +8.0 ps (func, FF)
  drc, lvs     pass
  bench        15 of 15 on the 1.3 RTL; coverage and mutants pass
  record       runs/signoff.csv has no row for pfr_slice_1_3

Every check of the layout passed. The record check fails because no run of
release 1.3 has written its figures yet; that belongs to the release run
with ``--record``. At the top, the frozen and equivalence checks ran alone
(``--only frozen,equiv``): frozen 18 of 18, with V3 to M9 unchanged, and
equiv 6 of 6.

5 What failed or went unchecked
-------------------------------

* No whole sign-off run of the changed top, and no run of release 1.3 with
  ``--record`` or the release bars.
* A net whose kept wire has no M2 or M3 segment is routed whole. Neither
  change has one.
* The session's count leaves out violations near the ports. Only the
  design rule check of the joined design judges them.
