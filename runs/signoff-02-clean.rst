signoff-02-clean
================

Both levels were built in a clone that started empty, with ``make top``
(which makes the slice's views first), and signed off with the steps of
``make signoff`` and ``SIGNOFF_FLAGS=--record``. The slice's layout
(slice-09) and its whole run were made at ``2fb5df4``. That run's top
missed output setup in functional mode on the scan outputs, so the top was
rebuilt at ``2e78ebb`` (top-07), whose slice inputs are unchanged, on a copy
of slice-09's build, and its whole run and the project's own checks were
made there, with the slice's report of ``2fb5df4``.

1 Slice
-------

::

  SIGNOFF PASS pfr_slice: 27 passed; not applicable: frozen, antenna,
               rebuilt, levels, goals, faults, record
  slack        setup +16.8 ps (func, SS), hold +9.1 ps (func, FF)
  clocks       latency 328 ps (SS), skew 26 ps, port skew 16 ps, slew 29 ps
  power        16.4 mW on the workload (macros 1.17 mW)
  ir           0.18% (1.28 mV), fed at the M5 supply pins
  drc          0 violations beyond the stock markers
  coverage     100% of lines and branches; mutants 93% and 80% (control)

A first clean build (``b344056``) failed only the slew check, on a hold
buffer (HB1) that the ECO's hold repair left driving the write enables of
two dictionary macros at 373 ps, over the 320 ps limit. The ECO stage now
repairs slew again after hold repair (``2fb5df4``).

2 Top
-----

::

  SIGNOFF PASS pfr_top: 29 passed; not applicable: frozen, antenna,
               rebuilt, faults, record
  slack        setup +0.0 ps (func, SS; u_slice1 scan exit into a lockup
               latch, which borrows; next +2.2 ps), hold +10.4 ps (func, FF)
  clocks       latency 500 ps (SS), skew 63 ps, port skew 11 ps
  power        75.3 mW on the workload (macros and slices 67.0 mW)
  ir           1.43% (10.0 mV) on VSS, 1.24% on VDD, fed at the bumps
  drc, lvs     pass
  crossings    9 of 9; equiv and rtl pass with the slices' scan inputs
               held at 0 beside scan_en
  coverage     99.4% of lines, 98.5% of branches; mutants 90% and 85%
  levels       the slice's whole run of 2fb5df4 on the same GDS and RTL

The first clean top (``2fb5df4``) failed output setup in functional mode by
192 ps on the scan outputs: the flow's bound by the shift period, meant for
the paths into lockup latches, also covered slice 3's scan exits, which
drive the ports. The bound now names slices 0 to 2 (``2e78ebb``).

3 Own checks
------------

The project's own checks ran on the final netlists and layouts of slice-09
and top-07, each after its bad case had been seen to fail.

::

  scan-shift pfr_slice: PASS, 8 chains, longest 1028 flops
  scan-shift pfr_top: PASS, 9 chains, longest 4631 flops
  x-propagation pfr_slice.6_final: PASS, control outputs known in all 500 cycles
  x-propagation pfr_top.6_final: PASS, control outputs known in all 615 cycles
  pfr_slice: 9028 checks met, 0 missed   (floorplan, 47.0% starting use)
  pfr_top: 7566 checks met, 0 missed     (floorplan, channels 11.99 um)
  pfr_slice slvt-share: PASS, 2409 of 34355 cells (7.0%), at most 32%
  pfr_top slvt-share: PASS, 3759 of 30340 cells (12.4%), at most 32%
  pfr_slice routing-layers: PASS, highest M5
  pfr_top routing-layers: PASS, highest M7
  rc-correlation pfr_slice: PASS, 95% within 18.0 ps (limit 36.4 ps)
  rc-correlation pfr_top: PASS, 95% within 24.1 ps (limit 36.4 ps)

Flat timing (``make flat-timing``) failed by 0.17 ps, the one miss of the
run::

  mode   corner    setup     hold  x setup   x hold so setup  so hold
  func   SS       -0.000    0.024    0.000    0.065    0.000    0.028
  func   FF        0.177    0.011    0.177    0.033    0.183    0.010
  func_ss: flat setup slack -0.000 ns is negative
  flat timing: FAIL, 1 fault(s)

The path runs from the staging register ``stage_rows_m1[1]`` (``hclk``)
into slice 3's configuration bank under the one-period bound of the
configuration crossing. The hierarchical runs bound it at the slice's pin
and the slice bounds its own part; flat, the bound runs through to the
register and comes out 0.17 ps short.

4 Not checked
-------------

Macro timing rests on the typical-only views of the SRAM models, so every
slack that touches a macro is an estimate. The slice's whole run was not
repeated at ``2e78ebb``, since no input of the slice changed.
