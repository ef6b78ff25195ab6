slice-signoff-03
================

The sign-off command's slack, electrical, clocks and routing checks were run
on the slice after the ECO stage had been given slew repair and a hold
margin (``fc458c1``). This was no whole run.

1 Report
--------

::

  pass  slack       setup +19.5 ps (func, SS), hold +1.8 ps (func, FF)
  pass  electrical  no slew, capacitance or port buffer fault
  pass  routing     5 of 5 items passed

2 Figures
---------

The figures of the slice's checks are compared below.

=================  ================  ================  ================
Figure             slice-signoff-01  slice-signoff-02  slice-signoff-03
=================  ================  ================  ================
Layout             slice-07          slice-08          slice-08 and ECO
Setup (func, SS)   -15.4 ps          met               +19.5 ps
Hold (worst)       +4.9 ps           -6.4 ps           +1.8 ps (FF)
Slew               met               8 pins over       met
Port buffers       163 missing       none missing      none missing
=================  ================  ================  ================

3 Not checked
-------------

The other checks of a whole run were not repeated on this layout. The top
was not rebuilt on the slice's new views.
