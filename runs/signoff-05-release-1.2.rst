signoff-05-release-1.2
======================

Release 1.2, the next base layout with spare islands and the revision
byte, built in a clone at commit ``afd8c21`` whose ``build/`` folder
started empty, with ``make signoff`` and ``SIGNOFF_FLAGS=--record``
(``SIGNOFF_JOBS=8``). Both levels met every stage gate of the flow with no
global-route overflow; the stage results are those of the final builds in
release-1.2-layout, which this clone reproduced to the tenth of a ps. The
layouts took 11 minutes and the slice's sign-off run 38 minutes. The top's
first run failed the crossings check: the group result's crossings had
stood in release 1.1's ECO configuration and were left out of the top's
when it was folded. make signoff was stopped there, the entries were
added (``8c29dfe``, which changes no build input), and the top was judged
again in the same clone with ``--record`` (57 minutes). The project's own
checks of make signoff then ran by hand in the same clone. No run with the
release bars was made.

1 Slice
-------

::

  SIGNOFF OPEN pfr_slice: 27 passed; open: equiv; not applicable: frozen,
               antenna, rebuilt, levels, faults, record
  equiv        34 of 8267 registers' next states undecided, all spare
               flops; ports, outputs (275), clocks, resets, macro inputs
               (1,152) proved
  slack        setup +13.0 ps (func, SS), hold +8.1 ps (func, FF)
  clocks       latency 376 ps (SS), skew 34 ps, slew 36.3 ps at TT
  power        17.56 mW on the workload (release 1.1: 16.86 mW)
  ir           0.15% (1.0 mV)
  drc, lvs     pass
  coverage     100% of lines, 100% of branches; mutants 93% and 85%

The equivalence check pairs every register of the synthesized netlist
with the layout's and proves ports, outputs, clocks, resets and macro
inputs, but leaves 34 of the 46 spare flops' next states undecided; they
have no counterpart in the synthesized netlist. The item stands in
``signoff/pending`` as the tool's, and the project's own equivalence check
proves the placed slice with its spares equal to the RTL (EQUIVALENT, with
scan_en held at 0).

2 Top
-----

::

  SIGNOFF OPEN pfr_top: 27 passed; open: equiv, levels; not applicable:
               frozen, antenna, rebuilt, faults, record
  equiv        19 of 4946 registers' next states undecided, all spare
               flops; ports, outputs, clocks, resets and macro inputs proved
  levels       open, since the slice's own run is open
  crossings    11 of 11, the group result request, acknowledge and hold
               register among them
  slack        setup +0.0 ps (func, SS; lockup latches into the slices,
               which borrow, as in releases 1.0 and 1.1), hold +11.6 ps
               (func, FF); shift setup +4,310 ps (SS)
  clocks       latency 567 ps (SS), skew 55 ps, slew 38.1 ps at TT
  power        80.2 mW on the workload, each slice at its own run's figure
  ir           1.83% (12.8 mV)
  drc, lvs     pass
  coverage     100% of lines, 99.7% of branches; mutants 90% and 90%
  goals        die 103,937 um2, throughput 99.84%, latency 12 cycles

3 Own checks
------------

In the same clone, on the final layouts: X-propagation of both levels' RTL
and final netlists (ID and GROUP_RESULT as reset at the top), scan shift
through every chain of both final netlists (slice 8 chains, longest 1,033
flops; top 9 chains, longest 4,670 flops, spares included), copy
stability of the group result crossing (34 and 76 copies) and its bad
case, the floorplan of both levels (9,074 and 7,748 checks) and its bad
case, the island check of both levels (section 4), SLVT share (11.7% and
7.0%) and routing layers, layer RC correlation (14.2 ps and 15.2 ps
against 36.4 ps), flat timing across the levels in both modes at SS and FF (setup 0.0 ps at
func/SS on the lockup latches' borrowing, hold +9 ps at FF) and the
worst-path listing all passed.

4 Before and after
------------------

Release 1.1 against release 1.2, each from its sign-off run (release 1.1's
top is its ECO top of signoff-04-release-1.1):

==========================  ==================  ==================
Figure                      Release 1.1         Release 1.2
==========================  ==================  ==================
Slice cells (synthesis)     24,940              24,940
Slice cells placed, spares  34,262, none        35,605, 437
Top cells (synthesis)       14,756              14,840
Top cells placed, spares    33,570, none        34,158, 608
Setup SS, slice / top       +13.5 / +0.0 ps     +13.0 / +0.0 ps
Hold FF, slice / top        +8.8 / +10.8 ps     +8.1 / +11.6 ps
Shift setup SS, top         +4,401 ps           +4,310 ps
Power, slice / top          16.86 / 77.0 mW     17.56 / 80.2 mW
IR drop, slice / top        0.21% / 1.81%       0.15% / 1.83%
SLVT share, slice / top     11.8% / 9.1%        11.7% / 7.0%
Die area, top               103,937 um2         103,937 um2
Overflow, slice / top       0 / 33 tracks       0 / 0
Global route, slice / top   +5.3 / +18.0 ps     +14.4 / +32.8 ps
Detailed route              +4.9 / +10.9 ps     +12.0 / -2.2 ps
Final stage (flow)          not gated           +12.6 / +13.1 ps
==========================  ==================  ==================

The top's power rises by 3.2 mW, of which the slices give 2.8 mW (0.7 mW
each): the spares' clock gates and flops are clocked, and the spare
islands and the slices' new placement lengthen wires.

5 What failed or went unchecked
-------------------------------

* The equivalence check of both levels is open (the spare flops,
  undecided), a tool item in ``signoff/pending``; the project's own
  equivalence check stands in at the slice alone.
* The top's first run failed on unlisted crossings, from the configuration
  left behind by the fold; its second run at ``8c29dfe`` passed them.
* make signoff's own checks ran by hand after the top's second run, not
  as part of one make call.
* No run with the release bars was made, and the 1.2 views built by make
  signoff were not handed off.
* The equivalence of the top's final netlist with its RTL, beyond what the
  sign-off command proved, was not checked by the project.
