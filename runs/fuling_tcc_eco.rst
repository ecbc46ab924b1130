Top-level ECO on the routed database
====================================

Run fuling_tcc_eco_1: ``make LEVEL=fuling_tcc THREADS=8 eco`` at commit 4064dab on the routed top of run
fuling_tcc_drt_6 (``flow/eco.tcl`` with the top's own edits in ``flow/fuling_tcc/eco_edits.tcl``), then
``make LEVEL=fuling_tcc finish`` from its database (``FINISH_FROM = eco``). It answers the first sign-off run's
findings (``runs/fuling_tcc_signoff.rst``).

Parasitics
----------

Extraction in the stage first read setup +169.0 ps and hold -113.2 ps, against sign-off's -63.0 ps and -86.5 ps on
the same wires: ``extract_parasitics`` in a session with the two corners of ``flow/open.tcl`` left the slow corner
short of its wires. With the platform's via resistances put on the cut layers (the technology LEF gives them none)
it still read +169.0 ps; with the extraction written to a SPEF and read back for each corner (``read_spef -corner``)
it read -63.0 ps and -86.5 ps, as sign-off does. The stage now does both. The own-extraction figures of the earlier
records (fuling_tcc_finish_1 and tcc_part_eco_5: setup +135.8 ps, hold -9.4 ps) came from the single extraction and
are not comparable with sign-off's.

Edits
-----

=====================================  ============================================================================
edit                                   result in the log
=====================================  ============================================================================
test_mode buffered at its pin          its 12 loads (four partitions, the two test clock muxes and three gates) on a
                                       BUFx4, so that ``repair_design`` buffers the net (0.669 ns of slew before)
scan outputs gated                     each ``scan_out[k]`` through an AND2 with test_mode: the output stays low
                                       outside test mode, as the RTL's tie-off does and the bench checks
chain 0 ahead of ``u_part0``           ``phy_eq[2]`` (pclk) swapped with ``u_intensity_acc.u_ifft.u_column.s4_y[16]``
                                       (clk), 420 links earlier; the new link from ``phy_term_en`` (pclk) into
                                       ``s4_y[16]`` read -476.5 ps of hold at SS and was repaired
test clock muxes in shift              registers behind ``u_pclk_mux`` 450.7 ps and behind ``u_rx_clk_mux``
                                       517.5 ps after the core's mean (630.8 ps at SS); each mux's clk input moved
                                       up the tree through a new buffer, and the 11 delay stages left without a load
                                       removed; after: 624.5 ps and 610.4 ps
slow clock pins                        87 of 8,521 register clock pins over 50 ps at SS (9 over 80 ps), on 12 leaf
                                       nets: each net's slow pins on a BUFx12 at their centroid
=====================================  ============================================================================

Repair
------

``repair_design`` with a 20% slew margin found 118 slew violations (75 buffers, 30 resized cells). Hold in shift,
from the shift SDC without its port delays, started at -156.8 ps (191 hold buffers); hold in func with scan enable
free started at -476.5 ps (696 endpoints, 1,365 hold buffers); no endpoint was left short of the 10 ps margin at FF.
Setup started at -63.0 ps on 16 endpoints (the reset synchronizer to the datapath gate's ENA) and ended at +1.5 ps
with 14 cells resized. 1,669 cells were new or moved; the wires of all 57,834 routed signal nets were taken away and
the block routed again on the guides.

Detailed route: 12,121, 1,277, 639, 7, 1 and 0 violations in six passes, 1 h 24 min 37 s on 8 threads while the
partition's eco ran beside it; no antenna violation; 386,317 fill cells. Finish and the GDS merge took 2 min 25 s.
Design area 112,455 um2 (86% with the partitions counted as cells).

The sign-off run on this database is recorded in ``runs/fuling_tcc_signoff.rst``.

Hold in shift with the port budgets (commit 2b3fc0e)
----------------------------------------------------

The eco stage reads the functional SDC first, and OpenSTA can't replace or unset an input delay that has a reference
pin, so its shift repair read the shift SDC without port delays and never saw the APB inputs' hold in shift
(-115.2 ps in the second sign-off run). With ``ECO_SHIFT_FIRST = 1`` (set at the top) ``flow/eco_shift.tcl`` repairs
hold in shift from the whole shift SDC in a session of its own on the routed database, legalizes the new cells
around the locked ones, and gives the changed nets guides by the incremental global route; the eco stage then starts
from its ``eco_shift.odb``. A trial of the script on the partition's routed database (``make run-script``, 3 threads,
not a stage of the partition): hold in shift went from -9.5 ps to +1.9 ps at its own extraction (RSZ-0064 left it
short of the 10 ps margin), 64 cells new or moved, 63 nets left without a wire and 64 new nets given guides by the
incremental route, which had already taken those wires; the database was written. The script has not run on the top.

The top on the 1.5:1 outline (runs drt_7, eco_2, finish_3; files at 3eda1b6)
-----------------------------------------------------------------------------

Detailed route of grt_16 (8 threads): 0 violations after the fourth pass, 40 min; 0 antenna violations.

The eco stage started with ``flow/eco_shift.tcl``: hold in shift from the whole shift SDC went from -47.0 ps
(705 endpoints) to +6.5 ps with 6 buffers. On its own extraction the stage then read setup -190.6 ps and hold
-31.9 ps. The edits: no scan flop swapped, both test clock muxes left where they were (their registers 16.8 and
-1.5 ps from the core's mean arrival in shift, within 20 ps), and 23 clock buffers for 116 register clock pins over
50 ps of slew at SS (mostly on the result FIFOs' gated leaves). ``repair_design`` found 110 slew violations (74
buffers, 18 resized cells); hold in shift and func took 406 and 1 buffers, with none left short of the margin.

Setup repair started at -183.2 ps on 137 endpoints (TNS -6.44 ns) and reported +0.3 ps after resizing 42 cells and
swapping one pair of pins. That figure is false: every repair command of the stage printed EST-0027 (no estimated
parasitics, wire-load models), so the resizer timed each net it touched without its wire. The final database reads
-201.5 ps. This is the same cause as the swapped scan link of eco_1. The next attempt is to repair setup on parasitics
that the resizer keeps up to date: ``estimate_parasitics -global_routing`` after the incremental route, or a second
extraction and repair round. 510 cells were new or moved, and the whole block was routed again in 31 min 14 s
(0 violations, peak 23.9 GB).

Finish (run finish_3): setup -201.5 ps at SS in func (TNS -4.16 ns), hold -2.8 ps at FF. The worst class is the
result FIFOs' pop from ``u_rmw.return_bank[1]`` into ``g_fifo[2]``'s head registers, the same class as at grt_16.

Repair on kept-up parasitics (probes on the database of finish_3)
-----------------------------------------------------------------

Four probe scripts (``make run-script``, 4 to 8 threads) read the final database of finish_3 with its SPEF at both
corners and tried the eco stage's repairs:

=========================================  ===========================================================================
resizer's parasitics                       result
=========================================  ===========================================================================
SPEF only (as in eco_2)                    -201.5 ps read; ``repair_timing`` crashed in ``makeBufferedNetGroute``:
                                           after ``read_spef`` the resizer takes the wires as detailed routes, which it
                                           can neither estimate for a changed net nor rebuffer without a global route
global-route estimate, then the SPEF       the estimate read +42.9 ps (the guides of finish_3 miss the nets that eco_2
                                           changed, EST-0026); ``repair_design`` stopped with RSZ-0074 on such a net
placement source after the SPEF            -201.5 ps read, the SPEF's figure; ``repair_design`` (20% slew margin): 79
(``est::set_parasitics_src placement``)    slew violations, 46 buffers, 9 resized, -113.8 ps in 13 s; ``repair_timing
                                           -setup`` (10 ps margin): 4 buffers, 36 cells resized (28 by threshold), one
                                           pin swap, +10.6 ps (TNS 0) in 22 s; hold unchanged at -2.8 ps
the same with the incremental global       the same figures; ``global_route -end_incremental`` then ended cleanly
route started first
=========================================  ===========================================================================

With the placement source, a net that a repair changes gets a Steiner-tree estimate and every other net keeps its
extracted wires. The top's eco stage now sets it after its edits (``flow/fuling_tcc/eco_edits.tcl``, edit 5) and
repairs slew and setup there, ahead of the stage's hold repair, with a setup margin of 20 ps for the reroute;
``flow/eco_shift.tcl`` sets it before its hold repair. The partition's eco stage, signed off with the earlier script,
is unchanged.

The rebuilt top (files at 25eb4eb and 1ad78f4): runs grt_17, drt_8, eco_3, eco_round_1, finish_4 and finish_5
-------------------------------------------------------------------------------------------------------------

The top was built again from synthesis with the changes of commit 25eb4eb (register arrays mapped word by word, the
ground bump over the PHY, partition views with input slew and ``max_transition``). Placement read -55.6 ps, the tree
+1.1 ps. Global route (grt_17) read -253.2 ps on its first route; after 390 slew buffers and 1,738 hold buffers, the
second route read -578.0 ps: legalizing the repair's buffers and routing again left long wires on the result FIFOs'
pop (``place5215``, BUFx5, 75 fF and 1.7 ns of slew into ``g_fifo[3]``'s ``head_data[15]``) and in the column
transform (53 fF on a BUFx2). Detailed route (drt_8): 0 violations in 38 min.

Eco stage (eco_3): hold in shift from -93.1 to +10.0 ps with 25 buffers. On its extraction the stage read -360.6 ps
and hold -44.7 ps. The edits added 23 clock buffers; then, on kept-up parasitics, slew repair (96 buffers) took setup
to -223.1 ps and setup repair (9 buffers, 194 cells resized, 151 of them by threshold, 7 pin swaps, 2 clones) to
-0.4 ps on its estimates; hold repair added 33 buffers. Full reroute: 0 violations in 44 min. Extracted (finish_4):
**-147.5 ps**, TNS -0.44 ns (finish_3: -201.5 ps, -4.16 ns), hold -10.7 ps.

Second round (eco_round_1, ``flow/fuling_tcc/eco_round.tcl``): extracted -147.5 ps; 34 slew buffers; setup repair to
a 40 ps margin stopped at +0.4 ps on its estimates (39 buffers, 173 resized, 21 pin swaps); 65 hold buffers, hold
+10.0 ps. Full reroute: 0 violations in 45 min. Extracted (finish_5): **-95.5 ps** on 14 endpoints, TNS -0.49 ns,
hold +4.9 ps.

Why each round's estimate misses. The worst path of finish_4 and finish_5 is the same: ``a_q3_out`` to ``a3[28]``,
where ``place5304`` drives one wire of 35.4 fF (extracted before eco_3) and 37.6 fF (finish_5) to ``wire14496``,
which takes 238 to 245 ps and reaches the far pin with 0.49 to 0.51 ns. The wire was in the eco stage's extraction
as it is now; both rounds resized its driver (BUFx5 to BUFx6f to BUFx8), and a resized driver's net is timed by the
resizer on a Steiner-tree estimate, which misses the routed wire. The second and third paths (``ctl_shift[3]`` into
``u_part3`` and ``u_part2``, -85.0 and -80.4 ps at sign-off) have the same form: ``wire18315`` drives 41.9 fF with
239 ps to ``wire14522``. A global-route estimate for the changed nets was tried on the database of eco_3: its guides
miss nets that the eco stage changed, and ``repair_design`` stopped with RSZ-0074. A probe that scaled the estimate's
resistance and capacitance against the extraction (finish_4) found no single factor: with the stock values the
estimate read -165.4 ps against the extraction's -147.5 ps here, and -91.1 against -201.5 ps on finish_3.

Next attempts, not run: repeaters placed on the routed geometry of nets whose wire delay is over about 100 ps, or
such nets held to M5 to M7, and repair on the global routes of a fresh global route with the SPEF read over them.
