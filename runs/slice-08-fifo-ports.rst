slice-08-fifo-ports
===================

The slice was rebuilt from synthesis with three changes that the first
sign-off run (slice-signoff-01) called for: the output FIFO is read through
a one-hot pointer (RTL ``0f4ce5e``), every switching port gets a buffer in
placement, and the placement and global-route estimates use the per-layer RC
fitted to this block's extraction. The column input budgets were raised for
the band-facing input pins (``c3c38da``). The run was made with ``make
slice`` at ``a47db11``.

1 Report
--------

::

  slack: 6_1_global_route ss   setup     -6.8 tns      -10.8  hold     10.4
  slack: 6_2_detail_route ss   setup      4.9 tns        0.0  hold      6.6
  slack: 6_final        ss   setup      4.9 tns        0.0  hold      6.6
  slack: 6_final        ff   setup    151.9 tns        0.0  hold      4.3
  router violations: 0

The worst path is now ``in_valid`` into the input register's clock gates,
met by 4.9 ps. The ready input of the output FIFO no longer reaches a gate.

2 Figures
---------

The figures before and after are compared below.

=================  ===================  ===================
Figure             slice-07             slice-08
=================  ===================  ===================
Setup WNS (SS)     -14.3 ps             +4.9 ps
Setup TNS (SS)     -75.7 ps             0
Hold (SS, FF)      +17.7, +5.6 ps       +6.6, +4.3 ps
Router violations  0                    0
Cell area          7,555 um2            7,619 um2, 57%
=================  ===================  ===================

3 Not checked
-------------

The timing above is the flow's own, on its extraction. The whole sign-off
run and the GDS of this layout are still to be made, and the stream step is
being corrected (slice-signoff-01).
