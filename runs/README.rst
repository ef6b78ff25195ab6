Layout runs
===========

Each decisive layout run of the slice and the top has a row below and a
record of its own in this folder. Slack is in ps at the slow corner (SS)
unless a column names the fast one (FF), hold is the worse of the two
corners, and area is the standard-cell area with the core utilization.

1 Run table
-----------

The table lists every decisive run in the order it was made.

======================  =====  ============  ======  ========  ==========  ========  =====  =================
Run                     Level  Stage         WNS     TNS       Hold        Overflow  DRC    Area
======================  =====  ============  ======  ========  ==========  ========  =====  =================
slice-01-memory-clock   slice  clock tree    -28.0   -1,553    -28.9       n/a       n/a    not kept
slice-02-hold-cells     slice  global route  -58.8   -9,024    +8.0 (FF)   0         n/a    57.8% at the tree
slice-03-regfile-pins   slice  detail route  -44.0   -1,248    +8.0 (FF)   0         6,721  7,658 um2, 58.8%
slice-04-standing       slice  global route  -52.2   -20,352   +8.1 (FF)   120       n/a    n/a
top-01-trial            top    global route  -1,008  -619,961  +8.7 (FF)   0         n/a    68.9%
slice-05-standing-low   slice  hand-off      -49.3   -10,861   +1.8 (FF)   0         4      7,718 um2, 30%
top-02-ram-pins         top    detail route  -823.9  -506,617  -26.9 (FF)  0         2,238  68%
slice-06-scan-enable    slice  global route  -26.7   -913      +8.1 (FF)   0         n/a    7,681 um2, 55%
top-03-scan-enable      top    global route  -46.1   -638      -23.3 (SS)  0         n/a    68.9%
slice-07-end-block      slice  hand-off      -14.3   -75.7     +5.6 (FF)   0         0      7,555 um2, 58%
top-04-standing-rams    top    hand-off      -190.0  -40,239   +9.9 (FF)   0         0      62%
slice-08-fifo-ports     slice  hand-off      +4.9    0         +4.3 (FF)   0         0      7,619 um2, 57%
top-05-slice-views      top    hand-off      -2.4    -7.2      +7.1 (FF)   2         0      64,357 um2, 63%
top-06-column-inputs    top    hand-off      +10.0   0         +11.9 (FF)  0         0      64,247 um2, 62%
slice-09-clean          slice  hand-off      +7.6    0         +10.6 (FF)  0         0      7,673 um2, 57%
top-07-clean            top    hand-off      +9.2    0         +10.7 (FF)  0         0      64,275 um2, 62%
slice-10-gates          slice  hand-off      +9.5    0         +9.9 (FF)   6         0      7,772 um2, 58%
top-08-gates            top    hand-off      +10.9   0         +11.1 (FF)  33        0      64,395 um2, 62%
eco-01-group-result     top    ECO           +9.0    0         +11.1 (FF)  n/a       0      64,499 um2, 62%
release-1.2-layout      slice  hand-off      +12.6   0         +9.4 (FF)   0         0      5,939 um2 of cells
release-1.2-layout      top    hand-off      +13.1   0         +11.6 (FF)  0         0      4,593 um2 of cells
signoff-07-release-1.3  slice  hand-off      +10.0   0         +8.7 (FF)   0         0      7,891 um2, 59%
signoff-07-release-1.3  top    hand-off      +11.1   0         +11.6 (FF)  0         0      64,549 um2, 62%
======================  =====  ============  ======  ========  ==========  ========  =====  =================

The router's count in slice-03 is the one it ended with after 12 rounds, and
its WNS and TNS are those of its global route. The area of slice-03 is that
of its global route. slice-04 stopped at global route with the overflow
shown, and its slack is that of its clock tree stage. top-01 ran on slice
views from an unfinished slice route, and top-02 and top-03 on views of the
placed slice. The worst paths of top-01 and top-02 start at scan enable, which
the constraints left timed until slice-06. From slice-07 on the regfiles and
the bitmap macros stand, the slack is that of the extracted final layout, and
top-04 ran on the routed hand-off views of slice-07. The overflow of slice-10
and top-08 is that of their global routes, the top's with half of the
channels' lower tracks taken as used; detailed routing left no violation.
eco-01 is the release 1.1 ECO stage on top-08's routed database; its area
adds the change's 104 um2 to the top's, and it has no global route of its
own to overflow.
The release-1.2-layout rows are the final builds of both levels with their
spare islands (commit ``ad0f61d``); their area is that of the level's own
standard cells, spares included, as sign-off measured it.

2 Records
---------

* ``slice-01-memory-clock.rst``: memory clock pins behind single-drive gates.
* ``slice-02-hold-cells.rst``: hold repair with the delay cells let back.
* ``slice-03-regfile-pins.rst``: the lying regfiles' pins cannot be routed.
* ``slice-04-standing.rst``: standing regfiles overflow the strip.
* ``top-01-trial.rst``: the top's stages on provisional slice views.
* ``slice-05-standing-low.rst``: every stage on a routable but oversized slice.
* ``top-02-ram-pins.rst``: the lying bitmap macros cannot be reached either.
* ``slice-06-scan-enable.rst``: both levels with scan enable untimed, covering
  top-03 too.
* ``slice-07-end-block.rst``: the standing regfile block at the west end,
  routed to the hand-off views.
* ``slice-08-fifo-ports.rst``: the pointer-read FIFO, port buffers and fitted RC.
* ``top-04-standing-rams.rst``: the standing bitmap macros in a taller band,
  routed on the slice's hand-off views.
* ``slice-signoff-01.rst``: the first whole sign-off run of the slice.
* ``top-05-slice-views.rst``: the top on slice-08's views, nearly closed.
* ``top-signoff-01.rst``: the first whole sign-off run of the top.
* ``slice-signoff-02.rst``: timing and decks of slice-08 at sign-off.
* ``slice-signoff-03.rst``: timing of slice-08 after the ECO repair, met.
* ``rc-01-correlation.rst``: the layer RC fits against extraction at both levels.
* ``top-06-column-inputs.rst``: the top's rebuilds after the reset change,
  and the column inputs' budget.
* ``signoff-02-clean.rst``: both levels built from an empty clone
  (slice-09 and top-07) and the whole sign-off run of make signoff.
* ``closure-01-stage-gates.rst``: the stage gates and the causes of the
  stage-to-stage losses, over five builds of both levels (slice-10, top-08).
* ``signoff-03-release.rst``: release 1.0, both levels built from an empty
  clone at one commit and signed off, with the release bars.
* ``eco-01-group-result.rst``: the release 1.1 ECO stage on the routed 1.0
  top, from its first placement to the clock leaves and the wait after a
  core reset.
* ``signoff-04-release-1.1.rst``: release 1.1, the 1.0 levels and the ECO
  built from an empty clone at one commit and signed off, with a before
  and after table.
* ``release-1.2-layout.rst``: release 1.2's layouts with spare islands, the
  overflow at the top's west edge and its fix, and the stage margins.
* ``signoff-05-release-1.2.rst``: release 1.2 built from an empty clone and
  judged at both levels, open on the spare flops' equivalence, with a
  before and after table.
* ``signoff-06-release-1.2.rst``: release 1.2 finished, built from an empty
  clone at one commit, signed off at both levels and judged with the
  release bars, with a before and after table.
* ``metal-01-release-1.3.rst``: the first builds of release 1.3's
  metal-only stage on the routed 1.2 layouts, with the changed masks and
  the frozen and equivalence checks.
* ``metal-02-kept-wires.rst``: the metal-only stage keeping the 1.2 wires
  of the nets that the change joins, so that only M2, M3, V1 and V2 change.
  Release 1.3 was then laid out as a new base instead.
* ``signoff-07-release-1.3.rst``: release 1.3 as a new base layout with its
  four repairs, the builds that led to it, both levels passing the sign-off
  command, with a before and after table. Release 1.3 is not signed off:
  the top's X-propagation check and the slice's stage-margin target stay
  open.

The pictures ``slice-03-route.png``, ``slice-05-route.png`` and
``slice-07-route.png`` show the slices of those runs as the router left them,
and ``slice-route.png``, ``slice-place.png``, ``top-route.png`` and
``top-place.png`` the layouts of slice-10 and top-08. ``slice-1.2-islands.png``
and ``top-1.2-islands.png`` frame the spare islands of the placed levels of
release 1.2's run, and ``top-1.2-route.png`` shows its routed top.
``top-1.3-route.png`` shows the routed top of release 1.3.
