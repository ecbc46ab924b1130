Partition clock tree
====================

The tree stage (``make LEVEL=tcc_part cts``, ``flow/cts.tcl``) was run three times on the same
``place.odb`` (placed WNS +6.3 ps at SS with ideal clocks, 12,319 um2, 53%).

Tool lines
----------

::

   set_wire_rc -clock -layer M5
   clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets
   repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 75
   repair_timing -hold -hold_margin 15 -max_buffer_percent 20 -max_utilization 75

The twenty SRAM clock pins are taken off the clock net before the tree is built and connected again
afterwards. The SDC is read again with ``::clock_tree_built`` set before repair.

Diagnosis
---------

In the first run each SRAM clock pin joined the leaf net whose buffer was nearest. All four term banks
landed on one leaf buffer at the north edge (``clknet_leaf_12_clk_regs``), which then drove 100 fF of
SRAM clock pins (25 fF each) over about 50 um. At SS their clock arrived at 441 ps with 236 ps of slew,
against 150 to 345 ps at the registers. Hold repair then needed 2,790 buffers, the worst of them at the
term banks' write data. Choosing the leaf by its nearest pin rather than its driver (second run) changed
nothing, since no other leaf passes the term banks.

Fix
---

Each SRAM now gets a BUFx12 of its own, 3 um outside its clock pin edge, fed from the leaf net that
passes nearest. The spectrum banks' two clock pins share their bank's buffer.

Figures
-------

Estimated parasitics, slow corner SS for setup and fast corner FF for hold.

========================  ==========  ==========
figure                    first run   third run
========================  ==========  ==========
setup WNS at SS           +1.5 ps     +20.7 ps
setup TNS at SS           0           0
hold WNS at FF            +6.4 ps     +6.3 ps
hold buffers              2,790       2,301
term bank 0 clock at SS   441 ps      387 ps
mean register clock, SS   303 ps      303 ps
mean register clock, FF   176 ps      176 ps
cell area                 12,628 um2  12,595 um2
run time, 8 / 4 threads   2 min 14 s  2 min 24 s
========================  ==========  ==========

In the third run the clock latency at SS runs from 250 ps (term read registers) to 387 ps (term bank 0),
137 ps in all; the registers alone lie between 282 and 344 ps, those on port paths between 295 and
328 ps. At FF the range is 148 to 230 ps. The term banks are still 80 ps behind the mean at SS, because
their buffers hang on the one leaf net at the north edge.
