rc-01-correlation
=================

The layer RC of the flow was fitted by OpenRCX extraction and measured
against it on the routed layouts (``make layer-rc``, ``make rc-correlation``,
``710bddc``). The target is that global-route estimated slack at 95% of the
worst 1,000 endpoints lies within 4% of the period (36.4 ps) of extracted
slack.

1 Results
---------

The 95th percentile of the difference is given below for each layer RC file
on each routed level (slice-08 after its ECO, top-05).

=====================================  =========  =========
Layer RC                               Slice      Top
=====================================  =========  =========
Platform values                        21.9 ps *  not run
Fitted on an earlier routed slice      35.0 ps    40.4 ps
Fitted on the top                      46.5 ps    22.5 ps
=====================================  =========  =========

The figure marked * was measured on the earlier routed slice itself, where
the fit read 12.3 ps.

2 Diagnosis
-----------

The slice's load is short M2 to M4 wires in dense logic, and the top's is
long M4, M6 and M7 wires, so one set of per-layer values cannot serve both
within the limit. Each level now sources a fit of its own
(``flow/tech/layer_rc_pfr_slice.tcl``, ``flow/tech/layer_rc_pfr_top.tcl``),
which passes at both levels. The slice's margin is small (35.0 ps against
36.4 ps), and its fit should be repeated on its own final layout. The
layouts above were built with the slice's fit at both levels, so the top
has not yet been routed on its own values.
