top-01-trial
============

The top was taken through floorplan, grid, placement, scan, clock tree and
global route in a scratch folder, on slice views written from a slice route
stopped after three iterations (slice-03's floorplan, 8,171 router
violations). Its figures are estimates of the flow's behaviour at the top,
not of the final top.

1 Scan and clock trees
----------------------

The chains were stitched as planned. The table gives their lengths, which
count the top's own segment and the four slices' chains of the same index.

=======  ======  ==========  ================  ==============
Chain    Clock   Top flops   Slice flops       Length
=======  ======  ==========  ================  ==============
0 to 7   clk     517 or 518  4 x 1,026/1,027   4,621 to 4,626
8        hclk    625         none              625
=======  ======  ==========  ================  ==============

The tree of ``clk`` has 4,182 sinks and 480 buffers, with insertion from 250
to 672 ps because each slice's clock pin is driven early by the slice's own
insertion (about 400 ps in its view). The tree of ``hclk`` has 647 sinks, 92
buffers, insertion from 333 to 348 ps and 15.7 ps of skew. Hold repair added
2,947 buffers, and the top holds 41,952 instances after global routing, taps
and clock buffers included.

2 Timing
--------

Global routing closed without overflow (0.7% of the die above 100% of what
detailed routing can fill). Slack at SS after its repair is in the table
below, taken by start point.

===================================================  ===========
Paths                                                Worst slack
===================================================  ===========
``scan_en`` into the ``hclk`` clock gates (SE)       -1,007 ps
``scan_en`` into the slices' ``scan_en`` pins        -336 ps
``rid_ready`` into the row-ID FIFO entry gates       -80.7 ps
``out0_valid`` against its output budget             -63.2 ps
Register to register                                 -27.8 ps
Hold, SS and FF                                      +23.7, +8.7 ps
===================================================  ===========

3 Open
------

With scan enable left free for hold repair, it is timed as a ``clk`` input at
the functional period, so it also reaches the ``hclk`` gates across an
unrelated clock and the slices' pins, whose own budget keeps 227 ps outside
the slice where the top also keeps 227 ps outside the chip. Sign-off holds
scan enable by case analysis in both modes, so these paths only mislead the
flow's repair. The ready paths into the FIFO entry gates are the same kind of
miss as the slice's ``out_ready`` paths (slice-02).
