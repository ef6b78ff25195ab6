metal-01-release-1.3
====================

The first builds of release 1.3's metal-only stage, in the working tree's
build folder, on the routed release 1.2 layouts of commit ``6a2a3d4``
(which the release run rebuilt to the same DEF). The stage is that of
commit ``16a4219``; commit ``d81c4aa`` adds only the list of used spares,
and a rebuild with it gave the same DEFs. No whole sign-off run of release
1.3 has been made.

The stage's files left the build when release 1.3 became a new base
layout (commit ``8a151ba``). As they stood at commit ``c06d3ca``, which
holds the stage of metal-02, they are kept under the same paths in
``archive/release-1.3-metal/``.

1 Stage
-------

Each level's change script moves pins of spare cells from their tie nets
to 1.2 nets and new ``metal13_*`` nets. The stage then removes the touched
nets' wires, routes them in a session of their own from a DEF in which
every other net is held as special wiring, and joins their wires back.
The results are listed below.

=============================  ====================  ====================
Figure                         Slice                 Top
=============================  ====================  ====================
Spares used                    2 (island spare_12)   9 (spare_00, spare_33)
Nets touched and rerouted      9                     29
Layers of the new wires        M2, M3                M2, M3
Router and DRC violations      0                     0
Stage time                     about 30 s            about 50 s
Worst new path, setup at SS    +21.6 ps              +198.5 ps
Worst new path, hold at FF     +40.9 ps              +25.8 ps
Whole level, setup SS / hold   +6.2 / +9.1 ps        +8.2 / +11.3 ps
=============================  ====================  ====================

The whole-level figures equal release 1.2's final stage at both levels.
The slice's worst new path is the INVERT bank registers' D, which loads
the two spare gates behind ``cfg_data[153]``. The top's worst hold is the
flag flop's own loop through ``spare_00_inv_0`` and ``spare_00_oa222_0``.

2 Changed masks
---------------

The GDS layers that differ from release 1.2 (``build/LEVEL_1_3/6_final.masks.rpt``):

=========  ============================  =====================================
Level      Layers with new shapes        Layers with shapes removed only
=========  ============================  =====================================
slice      M2, V1, V2, M3                V3, M4
top        M2, V1, V2, M3                V3, M4, V4, M5, V5, M6
=========  ============================  =====================================

The change's own wires need M2 and M3 alone. A 1.2 net that gains or loses
a pin is routed again whole, so the upper segments that it had are removed
and its new route runs on M2 and M3; at the top such nets lost segments up
to M6. Keeping such a net's old
wires and routing only its new branch would leave M4 and above unchanged.

3 Sign-off checks
-----------------

The sign-off command's frozen, equivalence and RTL checks ran alone on
both changed levels (``--only frozen,equiv,rtl,goals``, each into a folder
of its own), with the reference of the 1.3 RTL's synthesis, the 1.2
islands and without the used spares:

::

  pfr_slice_1_3  frozen 8 of 8, no cell added, removed, resized or moved,
                 9 nets rerouted; equiv 6 of 6 (8,279 registers); rtl 7 of 7
  pfr_top_1_3    frozen 12 of 12, no cell changed, 29 nets rerouted;
                 equiv 6 of 6 (4,995 registers); rtl 6 of 6

Both runs ended SIGNOFF FAIL only on goals whose figures come from checks
that ``--only`` left out (die area, throughput, lanes and latency).

4 What failed or went unchecked
-------------------------------

* No whole sign-off run of either 1.3 level, no release bars and no 1.3
  hand-off views beyond the slice's LEF, Liberty and clock views that the
  top's stage reads.
* Flat timing with the new slice, the layer RC correlation with the
  touched nets, and a picture of each changed region were not made. The
  island check with the used spares (slice 2 used, top 9), scan shift
  through every chain (the top's chain 8 with the flag flop) and
  X-propagation of both changed netlists (46 and 251 unused spare flops,
  ERROR as reset) passed on the stage's layouts at commit ``6be42fc``.
* The clock nets' double-spacing rule is not applied to the new wires in
  the isolated session, where clock wires are held as plain special wiring,
  and the design rule check does not judge that rule.
