top-05-slice-views
==================

The top was rebuilt with ``make top`` on the hand-off views of slice-08
(pointer-read FIFO, port buffers, fitted layer RC, column input budgets of
560 ps in and 605 ps out), at ``21c17b4``.

1 Report
--------

::

  slack: 5_cts            ss   setup    -45.2 tns     -248.8  hold     26.0
  slack: 6_1_global_route ss   setup    -33.1 tns     -149.4  hold     23.2
  slack: 6_2_detail_route ss   setup    -32.5 tns   -10527.3  hold     23.0
  slack: 6_final          ss   setup     -2.4 tns       -7.2  hold     23.0
  slack: 6_final          ff   setup    178.8 tns        0.0  hold      7.1
  router violations: 0

The ECO stage repaired 581 endpoints on the extracted layout. The worst
paths left run from a slice's output registers to the ``out{c}_data``
ports (-2.4 ps on ``out2_data[158]``, -1.2 ps on ``out1_data[38]``).

2 Figures
---------

The figures before and after are compared below.

=================  ===================  ===================
Figure             top-04               top-05
=================  ===================  ===================
Setup WNS (SS)     -190.0 ps            -2.4 ps
Setup TNS (SS)     -40,239 ps           -7.2 ps
Hold (SS, FF)      +21.3, +9.9 ps       +23.0, +7.1 ps
Router violations  0                    0
Cell area          62%                  64,357 um2, 63%
=================  ===================  ===================

The input paths into slices 0 and 3, which missed by 190 ps in top-04, now
meet: the slice's ports are buffered and its column input pins carry the
larger budget, so the top's repeated wire is timed against the part of the
period that the slice leaves it.

3 Not checked
-------------

These are the flow's own figures on its extraction. The GDS of this run
still comes from the stream step that slice-signoff-01 found faulty.
