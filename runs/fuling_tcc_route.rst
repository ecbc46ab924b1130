Top-level routing
=================

Signals and clocks route on M2 to M7 (``flow/route.tcl`` with the top's settings), under the M8 and M9 mesh. M7 is
the only layer over the partitions and runs vertically.

First global route
------------------

The first global route of the top (on run fuling_tcc_cts_5) was still in its congestion iterations after more than
30 minutes and was stopped. A probe of the same database with two congestion iterations and congestion allowed
(1 min 30 s) gave 2,746 gcells of overflow, 2,298 of them on M2 and 391 on M4. Each overflowing gcell had a capacity
of 0: eight nets ran straight across the north and south partitions at about 230 um and 47 um, each over 317 gcells.
All were scan links from the west column to the result FIFOs in the vertical channel. The row snake of the chain
order had put flops of the west column and of the vertical channel next to each other in a row 10 um high, and the
only way between them is a horizontal track, which the partitions leave nowhere but in the horizontal channel.

At the top the snake now runs in bands 10 um wide (``SCAN_SNAKE = columns``), so that a link over a partition can
take the vertical M7. The partition keeps its row snake, and its chains are unchanged.

Second global route
-------------------

On the top re-placed with the column snake (run fuling_tcc_cts_6), the global route again went into its extra
iterations and was stopped at the 14th of 50. The same probe gave 5,118 gcells of overflow, again in gcells of no
capacity over the partitions, now on functional nets: the configuration broadcast to the four partitions'
``ctl_`` ports (``ctl_term_words``) from buffers at the west column's edge, and the read-modify-write transit
registers in the west column fed from the select stage in the vertical channel. With the layer adjustments cut to
0.15 on M2 and M3 and 0.1 above, the probe still gave 5,072: capacity was not the cause, the router kept the straight
route. The placer had put the repair buffers of those nets at the column's edge level with the partition, not at the
horizontal channel.

The tree stage now puts a buffer at the west mouth of the horizontal channel on every signal net with a driver on
one side of the west partitions and loads on the other side outside the channel (``CTS_MOUTH_BUFFER``), so that
each part of such a net has a free path.

With the channel-mouth buffers (run fuling_tcc_cts_7), the same probe gave 105 gcells of overflow after two
iterations (39 on M2, 44 on M4, 22 on M6), spread over ordinary local congestion, against 5,118 before. 

Third global route
------------------

The full global route of that database (run fuling_tcc_route_4, commit 0c8cc66, 12 threads) converged after 50
extra iterations in 25 minutes with no overflow: 513,767 um of wire, 29.1% of M2 and 28.4% of M3 in use, 2.6% of M7.
Timing on the global routes is far off, though: setup -819.9 ps at SS (TNS -37,363 ps) and hold -90.9 ps at FF.

===========================================================  ===========
worst paths at SS                                            slack
===========================================================  ===========
``u_apb_bridge.term_go`` to ``tl_data`` (term load data)      -819.9 ps
``g_fifo[0].u_fifo.head_index`` to ``u_rmw.select_index``     -722.8 ps
``bc_addr`` to the four partitions                           -708.6 ps
===========================================================  ===========

The select path ends in a wire of 88.7 fF with 2 ns of slew: the congestion iterations spread the nets that meet
at the channel's west mouth and at the west column's edge into long detours. The channels carry the whole traffic
between the west column and the partitions (broadcast, term load, control, four result streams and the transit
registers) besides the FIFOs and pixel registers placed in them. What this calls for is in the floorplan rather than
in routing settings: the result FIFOs and the select stage in the west column next to the read-modify-write, with
the partition ports placed toward it, or wider channels. Detailed routing of this global route was started; it
has no recorded result.

Fourth global route, channels free of logic
-------------------------------------------

With the top's logic held in the west column during global placement (run fuling_tcc_place_9) and the tree of
run fuling_tcc_cts_8, global route (run fuling_tcc_grt_5, commit c807bc4, 8 threads, now a stage of its own,
``flow/fuling_tcc/grt.tcl``) converged after 5 extra iterations with no overflow: 601,005 um of wire, 32.9% of M2 and
31.9% of M3 in use, 3.2% of M7. A two-iteration probe of the same database had shown 4,707 gcells of overflow of 1,
all on M3 and M5 over the PHY, which blocks M1 to M6: the column now carries more traffic between its north and south
halves, past the PHY band. The extra iterations moved it.

====================================================================  ===========  ===========
figure at SS on global routes                                         grt_4        grt_5
====================================================================  ===========  ===========
setup WNS                                                             -819.9 ps    -82.8 ps
setup TNS                                                             -37,363 ps   -3,067 ps
hold WNS at FF                                                        -90.9 ps     -85.4 ps
====================================================================  ===========  ===========

The worst setup paths are now local to the column: the result FIFO head register of ``g_fifo[2]`` (-82.8 ps), the
receive unpack's beat register from one control flop with a fanout of 48 (-55 ps), and the inverse transform's column
output into the pixel register (-61 ps). Hold misses are scan links from the inverse transform's registers into the
result FIFOs' gated entries, whose clock comes 95 ps later at FF through the datapath gate, an ICGx1 with 140 ps of
slew into its tree's root. The tree stage now gives the top's clock gates ICGx3 and locks the tree while the repair
buffers are legalized; the global route stage repairs setup and hold on the global routes and routes again.

Global route with repair, and the first detailed route
------------------------------------------------------

On the tree of run fuling_tcc_cts_9 the global route stage (run fuling_tcc_grt_6, commit 7cfd478, 8 threads) routed
once (setup -143.4 ps, hold -77.5 ps), repaired electrical limits (282 buffers), setup (8 buffers, 31 resized) and
hold (2,206 buffers) on the global routes, legalized the new cells with the 56,164 others locked, and routed globally
again from scratch: no overflow either time, and setup -37.2 ps (TNS -387.9 ps) and hold -48.3 ps at FF on the second
route.

Detailed route (run fuling_tcc_drt_6, ``flow/fuling_tcc/drt.tcl``) ended clean after 7 passes (11,715, 1,105, 631,
13, 1, 1, 0 violations) in 1 h 32 min 42 s on 8 threads, with 512,074 um of wire, 558,588 vias and no antenna
violation. The finish stage wrote the final files and merged the partitions' GDS in 3 min. The routed top is pictured
in ``doc/images/fuling_tcc_routed.png`` (filler cells grey).

grt_7: a long scan link between clock roots (commit 0c12514)
-------------------------------------------------------------

On tree run fuling_tcc_cts_11, the first global route read setup -188.7 ps at SS, worst at the PHY capture registers,
and the stage's setup repair ended at -127.6 ps (RSZ-0062, 124 endpoints at the start) on one path: the scan link
from the last ``clk`` flop of chain 3's ``clk`` flops, at the east end of the pixel queue, to the first flop of the
``pclk`` root, ``u_apb_bridge.held_wdata[0]``, in the north-west. The chain order of clock roots (all ``clk`` flops,
then those of each test clock mux) put those two flops at the ends of their snakes. In functional mode such a link
has 1 ns less the 505 ps by which the ``pclk`` tree leads the ``clk`` tree. The run was stopped, and
``flow/scan_chains_partitions.tcl`` now puts the flops of the other roots in one block beside the nearest ``clk``
flop (0.2 um in place_12).
