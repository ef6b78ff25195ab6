top-02-ram-pins
===============

The top was built by make through global route on views of the placed slice
(``SLICE_VIEWS=placed``), and one detailed route was started to see whether
the lying bitmap macros can be reached. Its timing is not near closure (the
scan enable paths of top-01 remain), so the route served only as a probe.

1 Report
--------

The router stopped after its first round with 2,238 violations, all of them
at the pin row of the two bitmap macros (y = 126.3 um). The table counts them
by kind.

=====================  =====
Kind                   Count
=====================  =====
Short with a macro     1,046
Metal spacing, M4      784
Corner spacing, M4     260
End of line, M4        133
Other                  15
=====================  =====

::

  violation type: Short
    srcs: net:_04879_ inst:u_bitmap.g_ram\[0\].u_ram.u_macro
    bbox = (209.2690, 126.3360) - (209.3530, 126.3600) on Layer M4

2 Diagnosis
-----------

The bitmap macro's M4 obstruction covers its whole outline, pins included.
Standing, a wire leaves each pin along M4 and never enters the obstruction.
Lying (R270, pins north), each pin needs a via from M5 whose 46 nm M4 pad, and
the metal that the minimum area adds to it, reach into the obstruction. The
bitmap macros can therefore not lie either, and standing they are 84 um tall,
more than the band's 72.8 um.

3 Figures
---------

At global route the top held 36,189 cells (taps, fill and macros aside) and
68% of its rows, with no overflow. Its slack at SS was -823.9 ps, all of it
from scan enable as in top-01, and hold missed by 23.9 ps at SS and 26.9 ps
at FF at the slices' ``in_data`` pins, whose placed views carry no clock tree.
