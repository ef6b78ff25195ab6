slice-06-scan-enable
====================

Both levels were run again through global route on the planned floorplan once
the layout constraints left the paths of a free scan enable untimed (a false
path from ``scan_en`` in the constraints' scan-free branch). The top read views
of the placed slice (``SLICE_VIEWS=placed``). The floorplan check of unconstrained
endpoints now passes over scan enable pins, which carry nothing else.

1 Figures
---------

The table gives the slow-corner setup and the hold of both corners, in ps,
after each stage's repair.

======================  ========  ========  =========  =========
Level and stage         WNS SS    TNS SS    Hold SS    Hold FF
======================  ========  ========  =========  =========
Slice, clock tree       -11.1     -66.5     +23.4      +8.0
Slice, global route     -26.7     -913      +23.0      +8.1
Top, clock tree         -44.6     -514      -49.0      -37.0
Top, global route       -46.1     -638      -23.3      -21.5
======================  ========  ========  =========  =========

Global routing closed without overflow at both levels. The slice held 36,230
cells and 55% of its core, the top 36,907 cells and 68.9% of its rows (taps,
fill and macros aside). The slice's tree has 574 buffers with 377 to 402 ps
of insertion and 24.2 ps of skew. The top's ``clk`` tree has 521 buffers with
475 to 495 ps of insertion and 20.0 ps of skew, and its ``hclk`` tree 64
buffers with 329 to 341 ps and 11.7 ps.

2 Open
------

The worst setup paths of the slice start at ``out_ready`` as in slice-02, and
those of the top at ``rid_ready`` (into the row-ID FIFO entry gates, -43.9 ps)
and at the slices' ``out_ready`` pins (-43.8 ps). The top's hold misses lie at
the slices' ``in_data`` pins, where the placed views carry no clock tree. Hold
repair there took setup slack that setup repair could not win back, and was
undone. The top's cell count is over the ceiling of 32,000, and hold buffers
(2,785) are the largest share of the growth.
