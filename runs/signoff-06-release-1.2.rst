signoff-06-release-1.2
======================

Release 1.2 finished: the spare islands in the synthesized netlist, the
spare flops on the plain clock tree, and the slices' clock pins balanced in
steps of a few ps. Both levels were built in a clone at commit ``6a2a3d4``
whose ``build/`` folder started empty, with one ``make signoff`` and
``SIGNOFF_FLAGS=--record`` (``SIGNOFF_JOBS=8``), which ran every step with
no step done by hand and exited 0 after 1 hour 47 minutes: the layouts of
both levels in 8 minutes, the slice's sign-off run in 36, the top's in 58
(its DRC 58 of them) and the project's own checks in 5. Each level was
then judged with the release bars into a folder of its own.

The first attempt at commit ``233a5ef`` stopped at the top's global-route
gate: incremental routing after hold repair left one track of overflow on
one gcell edge in the channel between slices 0 and 1. The stage now routes
every net again when that happens (``6a2a3d4``, release-1.2-layout,
section 7), and the run was started again in a new clone.

1 Slice
-------

::

  SIGNOFF PASS pfr_slice: 27 passed; not applicable: lock, frozen, antenna,
               rebuilt, levels, faults, record
  equiv        6 of 6, 8,263 registers paired, spares included
  slack        setup +8.6 ps (func, SS), hold +8.0 ps (func, FF);
               shift setup +2,737 ps (SS)
  clocks       latency 382 ps (SS), skew 28 ps, slew 39.7 ps
  power        17.15 mW on the workload
  ir           0.15% (1.07 mV)
  drc, lvs     pass
  coverage     100% of lines, 100% of branches; mutants 93% and 85%

2 Top
-----

::

  SIGNOFF PASS pfr_top: 28 passed; not applicable: lock, frozen, antenna,
               rebuilt, faults, record
  equiv        6 of 6, 4,993 registers paired, spares included
  levels       pass, on the slice's own run
  crossings    11 of 11
  slack        setup +0.0 ps (func, SS; lockup latches into the slices,
               which borrow, as in releases 1.0 to 1.2), hold +11.2 ps
               (func, FF); shift setup +4,177 ps (SS)
  clocks       latency 575 ps (SS), skew 54 ps, slew 29.0 ps
  power        78.8 mW on the workload, each slice at its own run's figure
  ir           1.84% (12.9 mV)
  drc, lvs     pass
  coverage     100% of lines, 99.7% of branches; mutants 90% and 90%
  goals        die 103,937 um2, throughput 99.84%, latency 12 cycles

The lock check is not applicable in the clone, which holds no copy of the
locked limits beside it; ``signoff lock`` in the working tree at the same
limits files gives LOCK PASS (0 of 2 locked files missing or changed).

3 Release bars
--------------

Each level was judged again in the same clone with ``--release``, into
``build/signoff/release_pfr_slice`` and ``build/signoff/release_pfr_top``,
one after the other:

::

  SIGNOFF PASS pfr_slice: 28 passed; not applicable: lock, frozen, antenna,
               rebuilt, levels, faults                       (30.5 minutes)
  SIGNOFF PASS pfr_top:   30 passed; not applicable: frozen, antenna,
               rebuilt, faults                               (58 minutes)
  lock         top: 2 of 2 locked limits files unchanged
  record       slice 17 of 17, top 19 of 19 figures as runs/signoff.csv
  levels       top: pass, on the slice's own run

Nothing failed and nothing was open under the release bars. The slice's
release run started before the clone had a copy of the locked limits
beside it, so its lock check was not applicable; the top's run compared
both locked files, the slice's among them.

4 Own checks
------------

In the same make call, on the final layouts, all passed: X-propagation of
both levels' RTL and final netlists (every spare flop known after each
reset release, 46 in the slice and 252 at the top with its slices, and
every ``scan_out``) and the bad case with an unclocked spare; scan shift
through every chain of both final netlists (slice 8 chains, longest 1,033
flops; top 9 chains, longest 4,671 flops, spares included) and its bad
case; copy stability of the group result crossing (34 and 76 copies) and
its bad case; equivalence of both final netlists with their RTL, the top's
slices as boxes, with ``scan_en`` held at 0 (1,628 and 4,407 points proved)
and the bad case at each level (one gate changed, not equivalent as
expected); the reset-length runs with the synchronizer jitter model
(``rst_n`` held five ``clk`` cycles in 8 runs and both resets twelve at
power-up in 7, all passing; ``rst_n`` held four cycles failing as expected
in 3 runs, and power-up at nine cycles failing as expected, since under
the model eleven cannot fail); the floorplan of both levels (9,074 and 7,752 checks) and its
bad case; the island check of both levels (slice 23 islands, 437 spares,
1.23%, largest distance 31.9 um; top 34 islands, 646 spares, 1.88%,
47.1 um); SLVT share (10.6% and 9.4%) and routing layers; flat timing
across the levels in both modes at SS and FF (setup 0.0 ps at func/SS on
the lockup latches' borrowing, hold +9 ps at FF, the slices' mean clock
arrival 12 ps after the top's at SS); layer RC correlation (22.8 ps and
18.1 ps against 36.4 ps); and the worst-path listing.

5 Before and after
------------------

Release 1.1 against release 1.2, each from its sign-off run (release 1.1's
top is its ECO top of signoff-04-release-1.1):

==========================  ==================  ==================
Figure                      Release 1.1         Release 1.2
==========================  ==================  ==================
Slice cells (synthesis)     24,940              25,377 with spares
Slice cells placed, spares  34,262, none        35,432, 437
Top cells (synthesis)       14,756              15,486 with spares
Top cells placed, spares    33,570, none        34,334, 646
Setup SS, slice / top       +13.5 / +0.0 ps     +8.6 / +0.0 ps
Hold FF, slice / top        +8.8 / +10.8 ps     +8.0 / +11.2 ps
Shift setup SS, top         +4,401 ps           +4,177 ps
Power, slice / top          16.86 / 77.0 mW     17.15 / 78.8 mW
IR drop, slice / top        0.21% / 1.81%       0.15% / 1.84%
SLVT share, slice / top     11.8% / 9.1%        10.6% / 9.4%
Die area, top               103,937 um2         103,937 um2
Overflow, slice / top       0 / 33 tracks       0 / 0
Global route, slice / top   +5.3 / +18.0 ps     +8.0 / +15.2 ps
Detailed route              +4.9 / +10.9 ps     +7.4 / +2.1 ps
Final stage (flow)          not gated           +6.2 / +8.2 ps
Equivalence                 proved              proved, spares paired
==========================  ==================  ==================

The top's power rises by 1.8 mW, 1.2 mW of it in the four slices (0.3 mW
each). The first 1.2 run, with the spare clock gates, gave 80.2 mW.

6 What failed or went unchecked
-------------------------------

* The first attempt stopped at the top's global-route overflow gate
  (section 1); nothing else failed.
* The sign-off command's lock check was not applicable in the clone
  (section 2); the working tree's ``signoff lock`` stands for it.
* The DRC deck ran on 36 of the slice's 156 windows and 216 of the top's
  1,080, as the command draws them; 17,144 and 103,732 markers lie in rules
  that stock blocks break too and are not judged.
* Every figure that includes a macro rests on the macros' typical-only
  timing views and is an estimate.
