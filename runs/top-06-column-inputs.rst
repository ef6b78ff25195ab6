top-06-column-inputs
====================

Both levels were rebuilt from synthesis with ``make top`` in a clone that
started empty, after the reset synchronizers began to synchronize the
assertion of their reset (``4462ab5``, review finding 14). Eight builds
were needed before the top met setup in the flow. The last one ran at
``e08440c``, and its inputs are those of the whole sign-off run
(slice-signoff-04 and top-signoff-02).

1 Causes and fixes
------------------

The first build met setup within 1.1 ps in the flow and missed by 0.7 ps
at sign-off (``out2_ready`` into ``u_issue.credit``), but the top's
crossings check still traced both resets into the core: synthesis had
mapped the scan bypass multiplexer into one OA222 whose consensus term left
``rst_n`` a path that ``scan_mode`` = 0 does not block. The bypass term is
now a kept net (``af1e11c``). Setup repair had also taken out the buffers
of three ports. Holding every port buffer from placement on (``54e8b3a``)
froze a BUFx2 on the column inputs and cost 32 ps, so the ECO stage now
restores a buffer only where repair took one out (``7adc2eb``).

The remaining misses were on the column inputs, from the top's west ports
to the slices' input pins 96 to 146 um further east, which finding 11 moved
to the band-facing edge. The top's port buffer and wire took 190 to 210 ps
there, against the 150 ps that the slice's budget left it. Three changes
closed it:

* The slice's data inputs now leave the top 190 ps (600 ps input budget);
  at 630 ps the slice missed by 36.7 ps on ``in_valid`` into its input
  register's clock gates, so valid keeps 560 ps (``b182a91``, ``36e9b2e``).
* The ECO stage runs design repair only where routing broke a slew or load
  limit. On a layout without such a miss it rebuffered 28 long nets over the
  slices by estimates, and the extracted setup fell from -12.0 to -37.2 ps;
  without it the same layout ended at -3.7 ps (``e08440c``).
* The flow bounds the lockup latches' paths into the slices and the last
  slice's scan outputs by the shift period, as sign-off's shift mode does.
  Timed at 909 ps they showed -54.7 ps and led setup repair (``4ca5e91``).

A higher price of period for the router's repair helped the slice (+26.6
instead of +6.3 ps) but took the top's global route to -87.4 ps, with the
same result alone and with wide late nets, so it applies to the slice only
(``tools/router_options.tcl``).

2 Report
--------

::

  pfr_slice  4_place (ideal clocks)  setup   +47.9
  pfr_slice  5_cts                   setup    +2.3   hold +17.5
  pfr_slice  6_1_global_route        setup    +8.4   hold +19.9
  pfr_slice  6_2_detail_route        setup   +11.2   hold +21.6
  pfr_slice  6_final          ss     setup   +10.0   ff hold +8.5
  pfr_top    4_place (ideal clocks)  setup   +57.4
  pfr_top    5_cts                   setup   +18.7   hold +27.9
  pfr_top    6_1_global_route        setup   +20.1   hold +28.0
  pfr_top    6_2_detail_route        setup   +10.0   hold +27.5
  pfr_top    6_final          ss     setup   +10.0   ff hold +11.9
  router violations: 0 at both levels

3 Figures
---------

The top's builds of this record are compared below, by the flow's own
timing of the extracted final layout at SS.

======  ==========================================  =========  ============
Build   Change                                      Setup      Sign-off
======  ==========================================  =========  ============
1       synchronized reset assertion (``4462ab5``)  -1.1 ps    -0.7 ps
2       every port buffer held                      -33.5 ps   not run
4       ECO restores port buffers                   -14.3 ps   -22.6 ps
5       router keeps port buffers at their pins     -54.7 ps   not run
6       router's price of period at both levels     -81.7 ps   not run
8       input budget split, ECO repair narrowed     +10.0 ps   top-signoff-02
======  ==========================================  =========  ============

Build 3 stopped in the slice's ECO stage, whose port check took hold
buffers for logic (``2731cff``), and build 7 was the slice at 630 ps.

4 Not checked
-------------

The figures of the table are the flow's own, on its extraction. Sign-off's
figures of build 8 are in top-signoff-02.
