slice-signoff-02
================

The sign-off command's slack, electrical, clocks, DRC and LVS checks were run
on the layout of slice-08, with the GDS of the corrected stream step
(``7224c3d``). This was no whole run.

1 Report
--------

::

  pass  lvs (opens, shorts, ports, wells: none)
  OPEN  slack       fail hold/func/SS: -0.006376 ns, in_data[138] to
                    u_input_reg.second_entry[138]$_DFF_P_/D; 2 of 17124 endpoints miss
  OPEN  electrical  fail slew/func/SS: 8 pins over; worst _41210_/A2 0.5266 ns (at most 0.32)

2 Diagnosis
-----------

Setup is now met at every corner, and the port buffers that slice-signoff-01
asked for are in place. The hold misses are two column input bits whose
minimum input delay is 0 ps, which the flow's hold repair left 6 ps short at
the sign-off extraction. The slew faults sit on one net that the flow's
repair did not see at its own corner. Both are for the ECO stage on the
routed database.

3 Figures
---------

The figures of the three runs of the slice are compared below.

=================  ================  ================
Figure             slice-signoff-01  slice-signoff-02
=================  ================  ================
Layout             slice-07          slice-08
Setup (func, SS)   -15.4 ps          met
Hold (worst)       +4.9 ps           -6.4 ps
Port buffers       163 missing       none missing
Slew               met               8 pins over
LVS                not traced        pass
=================  ================  ================
