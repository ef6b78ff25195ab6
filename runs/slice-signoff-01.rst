slice-signoff-01
================

The first whole sign-off run of the slice was made on the routed slice of
the standing-macro floorplan (slice-07), with the RTL of ``c81a5bc``, in
38 minutes on 8 cores. Every check ran. The checks below failed or stayed
open, and all others passed.

1 Report
--------

::

  OPEN  lvs          0 of 3 items passed
        fail gds/wires: 864830 wires, vias or pins of the database are missing from the GDS
        fail gds/cells: 206734 cells differ between the GDS and the database
  OPEN  drc          1 of 66 items passed
        fail rule/ACTIVE.AUX.3: 5305 of 'notch in ACTIVE along vertical axis is not allowed'
  OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.01535 ns, out_ready to u_out_fifo.g_entry[2].u_entry_gate.u_icg/ENA;
             7 of 17110 endpoints miss, by 0.08805 ns in all
  OPEN  electrical   12 of 13 items passed
        fail port_buffers: 163 ports meet logic with no buffer or pad between
  OPEN  record       runs/signoff.csv has no row for pfr_slice

2 Diagnosis
-----------

The decks never reached the layout itself: the streamed GDS lacks the routed
wires and draws the cells unlike their library, so the DRC markers and the
LVS failure both come from the stream step, not from the router, whose own
check found no violation. The setup misses are the ready input of the output
FIFO, which reaches the clock gates of the FIFO's entries. A gate's clock pin
sits ahead of the registers it drives, so its enable has less time than the
port budget, which counts from the registers' mean clock arrival. The ports
lack the input and output buffers that the electrical check asks for.

3 Figures
---------

The figures of the run are listed below.

=====================  ==================
Figure                 Value
=====================  ==================
Setup slack            -15.4 ps (func, SS)
Hold slack             +4.9 ps
Cells (synthesis)      25,493
Cell area              5,651.6 um2
Die area               13,243 um2
Wire length            285,320 um
Power                  17.6 mW
Static drop            0.15%
Bench                  15 of 15 runs
Coverage, mutants      pass
=====================  ==================

4 Outcome
---------

The GDS stream is being corrected, the flow gets port buffers, and the
ready paths into the FIFO's clock gates are the next timing work. The open
items stand in ``signoff/pending`` with these figures.
