signoff-04-release-1.1
======================

Release 1.1, the group result register as an ECO on the routed 1.0 top.
Both 1.0 levels and the ECO were built in a clone at commit ``89c3796``
whose ``build/`` folder started empty, with ``make signoff`` and
``SIGNOFF_FLAGS=--record`` (``SIGNOFF_JOBS=8``). The rebuilt 1.0 layouts of
both levels are bit for bit those of release 1.0 (the same DEF), and the
ECO's layout is that of eco-01-group-result, run 9.

At ``89c3796`` make signoff judged the ECO before the slice. The ECO's run
then failed the levels check alone (``pfr_slice: no run of its own has
judged this GDS``), with every other check passed, because a top that holds
the slice needs the slice's own run of the same layout first. The ECO was
judged again with the same command once the slice's run had passed, beside
the 1.0 top's run, and then with the release bars into a folder of its own.
Commit ``646d6d3`` puts the slice's run first in make signoff again; it
changes no build input.

1 Slice and 1.0 top
-------------------

::

  SIGNOFF PASS pfr_slice: 28 passed; not applicable: frozen, antenna,
               rebuilt, levels, faults, record
  SIGNOFF PASS pfr_top: 29 passed; not applicable: frozen, antenna,
               rebuilt, faults, record

Both runs recorded the same figures as release 1.0, so their rows of
``runs/signoff.csv`` are unchanged: slice setup +13.5 ps and hold +8.8 ps,
16.86 mW, 0.21% drop; top setup +0.0 ps (the lockup latch's borrowing) and
hold +10.8 ps, 76.8 mW, 1.81% drop.

2 Release 1.1 top
-----------------

::

  SIGNOFF PASS pfr_top_eco: 30 passed; not applicable: antenna, rebuilt,
               faults, record
  frozen       ports, pins, pin_order, outline, placement: 0 changes
  goals        cells_added 798 (at most 914), cells_moved 0, cells_removed 0;
               die_area_um2 103,937, throughput 99.84%, latency 12 cycles
  equiv        the final netlist against the patched RTL, synthesized again
  crossings    11 of 11, the group result request, acknowledge and hold
               register among them
  slack        setup +0.0 ps (func, SS; the 1.0 lockup latch), hold +10.8 ps
               (func, FF)
  clocks       latency 580 ps (clk, SS), skew 66 ps, slew 39.5 ps at TT
  power        77.03 mW on the workload, each slice at the 16.86 mW of its run
  ir           1.81% (12.7 mV) on VSS, 1.01% on VDD
  drc, lvs     pass
  coverage     99.4% of lines, 98.6% of branches; mutants 90% and 90%
  levels       build/signoff/pfr_slice/report.json says PASS

The release bars (``--release``, into ``build/signoff/release_pfr_top_eco``)
then gave ``SIGNOFF PASS pfr_top_eco: 31 passed``, with the record check
comparing the figures of ``runs/signoff.csv`` with the run above and the
levels check reading the slice's run of this build. It took 57 minutes at
eight jobs.

3 Before and after
------------------

The table compares release 1.0 (signoff-03-release) with this run. Slack
is in ps, power in mW, and the figures that include a macro rest on the
macros' typical-only timing views, so they are estimates.

=============================  ========================  =================================
Figure                         Release 1.0               Release 1.1
=============================  ========================  =================================
Cells added, removed, moved                              798, 0, 0
Nets rerouted                                            911 (858 touched by the change)
Setup, func SS / TT / FF       +0.0 / +117.7 / +195.1    +0.0 / +117.8 / +195.2
Hold, func SS / TT / FF        +26.4 / +18.0 / +10.8     +26.4 / +18.0 / +10.8
Setup, shift SS / FF           +4,426 / +4,688           +4,401 / +4,676
Hold, shift SS / FF            +26.4 / +10.8             +26.4 / +10.8
New logic, setup SS / hold FF                            +127.7 / +15.0
Crossing hold to result (SS)                             +2,151 (bound 2,500, flow timing)
Power on the workload          76.76                     77.03
IR drop, VSS / VDD             1.81% / 1.01%             1.81% / 1.01%
SLVT share                     9.1%                      9.1%
Clock latency clk SS, skew     579, 68                   580, 66
Synthesized cells              14,437                    14,756
Cell area of the top           4,399 um2                 4,503 um2
Wire length                    455,543 um                468,616 um
Mutants, coverage              90% / 90%, 99.4% / 98.5%  90% / 90%, 99.4% / 98.6%
=============================  ========================  =================================

4 Own checks
------------

::

  scan-shift pfr_top: PASS, 9 chains, longest 4715 flops, 4779 pattern bits
  x-propagation pfr_top: PASS, control outputs known in all 626 cycles, ID and GROUP_RESULT as reset
  x-propagation pfr_top.6_final: PASS, control outputs known in all 626 cycles, ID and GROUP_RESULT as reset
  dict,group_result,8: copy-stability pfr_top: PASS, 34 copies, each two hclk periods or more after the hold register settled
  fabric_reset,result_reset,10: copy-stability pfr_top: PASS, 69 copies, each two hclk periods or more after the hold register settled
  pfr_top: 7684 checks met, 0 missed   (floorplan, on the 1.1 DEF)
  pfr_top slvt-share: PASS, 3049 of 33570 cells (9.1%), at most 32%
  pfr_top routing-layers: PASS, 0 of 36347 routed nets above M7, highest M7
  flat timing: PASS   (func SS setup -0.000 ns at the lockup latch, hold +0.010 ns FF)
  rc-correlation pfr_top 6_final: PASS, 95% within 11.0 ps over the worst 1000 endpoints (limit 36.4 ps)

The 1.0 levels' own checks in the same make signoff all passed, with the
same lines as signoff-03-release. The worst paths of the 1.1 top list the
group result registers as a class of their own: setup +127.7 ps at SS
(``count[15]`` from the row-ID copy), hold +15.0 ps at FF (a scan input).

5 Failed or unchecked on the way
--------------------------------

* make signoff at ``89c3796`` judged the ECO before the slice, and the
  ECO's run failed the levels check alone. It was judged again with the
  same command after the slice's run had passed (30 passed), and the
  recorded rows of ``runs/signoff.csv`` are those of that run. Commit
  ``646d6d3`` restores the order.
* The copy-stability bad case failed with no result in that make signoff,
  because make read its copy's file list before the copy existed. Fixed in
  ``e0565fd``; from an empty check folder the bad case is caught (5 of 34
  copies too soon) and the check passes. Every other own check passed in
  the run itself.
* The ECO's run with the release bars went beside make signoff's eco-checks
  step, and the ECO's second run beside the 1.0 top's, so two whole runs
  went side by side twice, each at eight jobs.
* An earlier attempt, at ``7e0c304``, stopped in the ECO's run: its
  netlist gave nine clock buffers the names of their nets, which the
  sign-off run could not read. ``89c3796`` renamed the buffers and made
  the ECO stage stop on such a name.
* Not checked: the crossing's behaviour with metastable synchronizer stages,
  which the zero-delay bench cannot produce (the five-cycle rule for
  ``rst_n`` and the twelve-cycle power-up rest on reasoning, design review
  findings 26 and 27); the gate-level netlist at the minimum reset lengths;
  mutants inside the new unit beyond the one of the draw that lands there,
  which the bench caught.
