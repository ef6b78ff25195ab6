Synthesis 01: first count of both levels
========================================

The whole design was synthesized at full size as soon as the RTL elaborated,
with ``LANES`` = 8, at the slow corner with the RVT, LVT and SLVT libraries
(commit ``d657750``, ``make synth``). The top was synthesized with the slices
as black boxes, so its figures leave out the four slices.

The counts are given in the table below. Logic cells are all cells less
buffers, inverters and tie cells.

===========  ===========  ===========  =========  ===========  ======  ======
Level        All cells    Logic cells  Registers  Clock gates  Macros  Target
===========  ===========  ===========  =========  ===========  ======  ======
pfr_slice    25,501       20,677       8,210      67           8       27,000
pfr_top      15,446       11,326       4,791      133          2       16,000
===========  ===========  ===========  =========  ===========  ======  ======

``LANES`` stays at 8. Every lane-wide unit of the slice (unpacker lanes,
comparators, dictionary macros, crossbar inputs) scales with ``LANES``, so 7
and 6 would move the slice further below its estimate of 27,000 cells, and 8
is the largest value the specification allows. No other value was
synthesized. The slice is 1,499 cells (5.6%) under its estimate and the top
554 cells (3.5%) under its own.

Half of the slice's cells are storage that the plan fixes: 8,210 registers
for the skid buffer, window, unpacker, code queue, packer, output FIFO and
configuration banks. No logic was added to reach a size.

The synthesizer's own slack figure (-190 ps on the slice, -43 ps at the
top) uses ideal clocks and wires by fan-out alone. Timing is judged at
placement instead (see the layout runs in ``README.rst``).
