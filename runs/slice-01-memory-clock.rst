slice-01-memory-clock
=====================

The first clock tree of the slice was built with the dictionary regfiles'
clock pins taken off the tree and hung back on it afterwards. Each regfile
clock pin is driven by its own clock gate, a single-drive ICGx1 from the
RTL, and it loads that gate with 25 fF.

1 Cause
-------

The gate passed the memory clock with a 385 ps edge, so the regfiles were
clocked about 200 ps after the registers. Every register path into a regfile
then missed hold, and hold repair stopped at its limit of 20% of the cells
after 6,014 buffers. The capture side of the worst hold path shows it.

::

  Fanout    Cap   Slew  Delay   Time   Description
       3   11.1   25.3   46.0  432.9 ^ clkbuf_leaf_43_clk/Y (BUFx12_ASAP7_75t_R)
       1   25.5  385.5  192.1  625.0 ^ u_dict_bitmap.g_lane[6].u_ram.u_write_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                 289.1    3.2  628.2 ^ u_dict_bitmap.g_lane[6].u_ram.u_macro/wclk (fakeregfile_64x64)

2 Fix
-----

After the tree is built and the pins are joined again, each memory gate is
sized to ICGx4 and fed from the input net of the leaf buffer that drove it,
one level up the tree. The memory clock then arrives within 90 ps of the
latest register at SS.

3 Figures
---------

The table gives the SS figures after the tree stage of both runs.

===========================  ==========  ==========
Figure                       Before      After
===========================  ==========  ==========
Memory clock latency         629 ps      487 ps
Hold before repair           -201 ps     -75 ps
Hold after repair            -28.9 ps    +21.5 ps
Hold buffers                 6,014       5,752
Setup WNS after repair       -28.0 ps    -40.8 ps
===========================  ==========  ==========

The "after" column already includes the delay cells of slice-02, which
cleared the remaining hold misses.
