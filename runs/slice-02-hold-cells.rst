slice-02-hold-cells
===================

With the memory clocks mended, 4,692 endpoints still missed hold before
repair, by up to 75 ps at SS and 51 ps at FF.

1 Cause
-------

Two groups make up nearly all of them. Every input port has a minimum delay
of 0 against the register nearest the mean clock arrival, whose early arrival
lies about 60 ps before the late arrival of a capturing register once the 5%
derates are applied to a 400 ps tree. The scan paths from one flop's QN to the
next flop's SI have no logic at all, and miss wherever the two flops sit on
different branches of the tree.

::

  0.0  358.9 v input external delay
  0.4  365.8 v u_config.g_bank[0].word[58]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
  ...
       -71.0   slack (VIOLATED)

2 Fix
-----

The delay cells (HB1xp67 to HB4xp67) are barred with the other fractional
drives, and are let back for hold repair from the clock tree on. The repair
may add buffers up to 40% of the cell count.

3 Figures
---------

The table gives the figures after the tree stage, and after global routing
with the same settings.

=======================  ============  ============
Figure                   Clock tree    Global route
=======================  ============  ============
Hold SS                  +21.5 ps      +23.5 ps
Hold FF                  +8.1 ps       +8.0 ps
Hold buffers             5,752         not kept
Setup WNS SS             -40.8 ps      -58.8 ps
Setup TNS SS             -351 ps       -9,024 ps
Utilization              57.8%         not kept
=======================  ============  ============

4 Open
------

The setup misses all start at ``out_ready``. Its 480 ps input budget leaves
429 ps for the logic that loads the output FIFO entries, and the entry clock
gates need 65 ps of setup on a clock that arrives about 200 ps before the
reference register. At global route the worst paths were these.

::

  u_out_fifo.g_entry[2].u_entry_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  1066.6  1125.4  -58.8 (VIOLATED)
  u_out_fifo.g_entry[3].stored[191]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  1243.1  1269.4  -26.3 (VIOLATED)

This needs either a smaller ``out_ready`` budget or a register on
``out_ready`` inside the slice.
