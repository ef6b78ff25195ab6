top-signoff-01
==============

The first whole sign-off run of the top was made on the layout of top-05,
on the hand-off views of slice-08, with the configuration of ``2beaa4b``.
Every check but the DRC deck had finished after 68 minutes on 6 cores; the
DRC deck, reading the GDS of the faulty stream step, was still running when
this record was written, so its verdict here is taken from the separate
DRC and LVS run on the corrected GDS of the same layout.

1 Report
--------

::

  PASS  mutants, bench, coverage, design, size, lock
  pass  slack (setup +76.8 ps at func/SS, hold +6.5 ps at func/FF), electrical,
        clocks, sdc, constrained, exceptions, corners, parasitics, placement,
        macros, grid, routing, power, ir (0.84% on VDD), gatesim
  OPEN  structure   fail latch: 32 latches not listed: scan_lockup_0_u_slice0 ...
                    fail unread_input: ahb_htrans[0]
                    fail undriven: 24 undriven nets and pins: rebuffer2749.A ...
  OPEN  crossings   fail unlisted/func: hresetn (asynchronous) to u_slice3.cfg_load (clk)
                    fail reset/rst_n: rst_n reaches u_align0.g_entry[0].u_gate.u_icg.ENA,
                         which is no flip-flop ... and 622 more
  OPEN  equiv, rtl  fail macros: 32 of 2402 macro inputs differ: u_slice3/scan_in[0] ...
  OPEN  lvs         fail gds/wires: 632260 wires, vias or pins of the database are missing
                    fail gds/cells: 1082465 cells differ between the GDS and the database

The checks marked pass failed only on rows of ``signoff/pending`` that no
longer covered anything, and those rows were removed.

2 Diagnosis and fixes
---------------------

The GDS came from the stream step that the first run of the slice found
faulty. With the corrected stream (``7224c3d``) the DRC deck and LVS pass on
this layout. The lockup latches and the unused low bit of ``htrans`` are now
listed in the configuration, as are the slices' scan inputs that the
stitching rewires. The undriven pins belong to hold buffers that placement
repair put on the slices' old chain nets, which the stitching left
behind; the stitching step has to remove those nets. The crossing check
traces both resets through their synchronizers, which assert at once by
design, into logic that is no flip-flop; the configuration has no entry yet
that covers that.

3 Figures
---------

The timing of the run is listed below by corner.

======  ==========  ==========
Corner  Setup       Hold
======  ==========  ==========
SS      +76.8 ps    +22.9 ps
TT      +171.2 ps   +13.6 ps
FF      +222.8 ps   +6.5 ps
======  ==========  ==========

The static drop on VDD is 0.84% against the top's 2%, fed over the 135 M9
pin shapes, and the mutant draws pass (27 of 30, 16 of 20 or better). The
slices' own paths are timed by their Liberty views here, and flat timing
across the levels has not been run on this layout.
