run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
tcc_part_cts_1,7120223,tcc_part,cts,0.0015,0,0.0064,,,12628,SRAM clock pins on the nearest leaf buffer; term banks at 441 ps with 236 ps slew; 2790 hold buffers
tcc_part_cts_3,0bd1ec0,tcc_part,cts,0.0207,0,0.0063,,,12595,a BUFx12 for each SRAM from the nearest leaf net; 2301 hold buffers; mean clock 303 ps SS and 176 ps FF
tcc_part_grt_1,7120223,tcc_part,route,-0.0170,-0.138,0.0048,0,,,global route on cts_1; incremental reroute after repair stopped with GRT-0228
tcc_part_grt_3,0bd1ec0,tcc_part,route,0.0015,0,0.0037,0,,,global route on cts_3 with no repair; 16.6% usage and 32.6% on M2
tcc_part_drt_3,0bd1ec0,tcc_part,route,,,,0,0,,detailed route on grt_3 clean after 19 iterations in 44 min 41 s; stage stopped at fill (DPL-0050: LVT fillers only) so no route.odb
tcc_part_place_1,93fad8e,tcc_part,place,-0.265,,,,,,ABC restructuring turned the 52-bit adders into ripple carries
tcc_part_place_2,7120223,tcc_part,place,0.0063,0,-0.0107,,,12319,generic netlist mapped as it stands; 31138 cells; hold before the tree
fuling_tcc_place_1,d988e51,fuling_tcc,place,-0.242,,,,,,pixel port registers pulled west by the placer
fuling_tcc_place_2,5777402,fuling_tcc,place,-0.0215,-0.0215,-0.0086,,,,pixel port registers fixed at the east end of the horizontal channel
fuling_tcc_place_3,a00142b,fuling_tcc,place,-0.0631,-1.300,0.0125,,,,clean-checkout CI run; 20 endpoints in intensity_acc
fuling_tcc_place_4,5630a91,fuling_tcc,place,-0.0746,-0.871,-0.0089,,,,clean-checkout CI run; 20 endpoints on the intensity_acc read-modify-write select
fuling_tcc_place_5,5d67db4,fuling_tcc,place,-0.0404,-0.3055,,,,,one-hot round-robin grant and AND-OR select (tree before the transit stage was added to that commit); select flops spread over 200 um
fuling_tcc_place_6,5d67db4,fuling_tcc,place,-0.0398,-0.2098,,,,,transit stage between the select and the banks; conflict test still fed from the transit registers in the west column
fuling_tcc_place_7,6062d37,fuling_tcc,place,0.0294,0,0.0048,,,,return stage's bank decoded beside the arbiter; 46821 cells; hold at FF before the tree +4.8 ps
tcc_part_drt_4,2949241,tcc_part,route,0.0015,0,0.0037,0,0,12595,second routing run on cts_3 with the fill list fixed; detailed route clean in 37 min 23 s; first routed database
tcc_part_finish_1,2949241,tcc_part,finish,0.1358,0,-0.0428,0,0,12595,extracted: hold misses at the term and spectrum bank data inputs (SRAM hold 50 ps against a late macro clock)
tcc_part_eco_1,076a5cc,tcc_part,eco,0.1358,0,-0.0428,,,,hold repair left the worst SRAM input; detailed route stopped (DRT-0218)
tcc_part_eco_4,076a5cc,tcc_part,eco,,,,,,,103 delay buffers then incremental route with congestion allowed; 723576 markers and a crash
fuling_tcc_cts_5,968bf05,fuling_tcc,cts,-0.0711,-0.2299,-0.1097,,,111848,partition branch with 10 delay stages; partition pins 436.3-436.7 ps SS; top mean 573.8 ps SS; hold misses on scan links
fuling_tcc_place_8,9ae7559,fuling_tcc,place,0.0312,0,,,,,scan snake in columns
fuling_tcc_cts_6,9ae7559,fuling_tcc,cts,-0.0754,-0.1770,-0.0943,,,,partition pins 412.2-412.4 ps SS (spread 0.2 ps); top mean 563.6 ps SS; 9 delay stages
fuling_tcc_grt_2,9ae7559,fuling_tcc,route,,,,5118,,,stopped in extra iterations; overflow on nets routed straight over partitions; probe with lower adjustments 5072
fuling_tcc_cts_7,0c8cc66,fuling_tcc,cts,-0.0754,-0.8378,-0.0693,,,,54 channel-mouth buffers ahead of repair
fuling_tcc_grt_probe_7,0c8cc66,fuling_tcc,route,,,,105,,,two congestion iterations with congestion allowed on cts_7
fuling_tcc_grt_4,0c8cc66,fuling_tcc,route,-0.8199,-37.363,-0.0909,0,,,global route converged with no overflow after 50 extra iterations; long detours through the channels
fuling_tcc_place_9,c807bc4,fuling_tcc,place,0.0456,0,0.0126,,,111157,array blocked for global placement apart from the pixel registers; channels hold repeaters only; chains end on a top flop after the partitions
fuling_tcc_cts_8,c807bc4,fuling_tcc,cts,0.0048,0,-0.0638,,,112100,pixel branch (681.9 ps against a mean of 689.5 at SS); 95 delay buffers from the tree builder's latency balancing; hold repaired to +10 ps then -63.8 ps at FF (-131.5 at SS) after legalization moved cells up to 68 um
fuling_tcc_grt_5,c807bc4,fuling_tcc,route,-0.0828,-3.067,-0.0854,0,,,global route on cts_8 converged in 5 extra iterations; 601 mm of wire; was -819.9 ps on the old floorplan
fuling_tcc_cts_9,7cfd478,fuling_tcc,cts,0.0021,0,0.0062,,,112044,clock gates on ICGx3; tree legalized before repair and locked after; top mean 599.1 ps SS and 378.3 ps FF; partition pins 412.1-412.5 ps SS; pixel registers 608.2 ps SS; 7817 hold buffers
fuling_tcc_grt_6,7cfd478,fuling_tcc,route,-0.0372,-0.388,-0.0483,0,,,on cts_9: first global route -143.4 ps setup and -77.5 ps hold; repair (282 electrical and 8 setup buffers and 2206 hold buffers) then a second full global route; both without overflow
tcc_part_eco_5,7cfd478,tcc_part,eco,0.1358,0,-0.0094,,0,,repair then every signal wire taken away and the block routed again on the guides: 0 violations after 8 passes in 44 min; own extraction; not signed off
fuling_tcc_drt_6,7cfd478,fuling_tcc,route,,,,0,0,112333,detailed route on grt_6 clean after 7 passes (11715 1105 631 13 1 1 0) in 1 h 32 min 42 s on 8 threads; 512 mm of wire; 0 antenna violations; first routed top
fuling_tcc_finish_1,7cfd478,fuling_tcc,finish,0.169,0,-0.1132,0,0,112333,own extraction: hold misses on scan links; GDS merged with the partition's
fuling_tcc_signoff_1,965c952,fuling_tcc,signoff,-0.0630,,-0.5148,0,,,first whole sign-off run of the top (96 min on 10 jobs): 7 pass; setup -63.0 ps SS func; hold -86.5 ps FF func and -514.8 ps SS shift; mirrored partitions misplaced in the merged GDS (drc and lvs)
tcc_part_eco_6,4064dab,tcc_part,eco,0.0373,0,0.0057,,0,,eco stage with slew margin and shift and scan-input hold repair; per-corner SPEF: no slew or capacitance violator; rerouted clean; not signed off
fuling_tcc_eco_1,4064dab,fuling_tcc,eco,0.0015,0,,,0,112455,edits (chain swap; test mux retap; 12 leaf buffers) and repair (75 slew; 191 shift and 1365 func hold buffers) then full reroute 12121 1277 639 7 1 0 in 1 h 24 min 37 s; setup is the stage's estimate
fuling_tcc_finish_2,4064dab,fuling_tcc,finish,,,,,,112455,final files and merged GDS from eco_1 in 2 min 25 s
fuling_tcc_signoff_2,4064dab,fuling_tcc,signoff,-0.1388,,-0.1152,0,,,cut off during drc by a machine shutdown: 19 checks pass; slack (setup on the swapped scan link; hold -10.1 ps FF func; -115.2 ps SS shift); electrical; clocks; ir 17.9% VSS in the channel; equiv; rtl
tcc_part_route_5,1b1e119,tcc_part,route,,,,0,0,12595,partition built again from synthesis on a new machine; synthesis and placement byte-identical to the CI run; detailed route clean in 29 min 46 s; 202803 um
tcc_part_eco_7,1b1e119,tcc_part,eco,,,,,0,12601,5 slew and 77 shift and 19 func hold endpoints repaired; full reroute 6748 1128 923 25 5 5 0 in 28 min 3 s; 0 antenna violations
tcc_part_signoff_2,2b3fc0e,tcc_part,signoff,0.0328,0,0.0057,0,0,12601,SIGNOFF PASS on the eco stage's files (the run before failed only on two stale pending rows); IR 0.28%; 32.0 mW
fuling_tcc_place_10,2b3fc0e,fuling_tcc,place,0.0247,0,,,,,partition's placed views (PART_STAGE=place); scan through the partitions first; test_mode buffered at its pin; 46 slew violators on the partitions' result repeaters
fuling_tcc_place_11,2b3fc0e,fuling_tcc,place,-0.0044,-0.0044,,,,111169,on the partition's final views from tcc_part_eco_7; repair_design buffered test_mode; 29 slew violators left after legalization
fuling_tcc_cts_10,2b3fc0e,fuling_tcc,cts,-0.6545,-0.9519,0.0073,,,112061,stopped: with the core's flops first in the chains their links into the registers behind the test clock muxes (0.46 to 0.60 ns late in shift) took 1 ns of shift hold buffers and missed functional setup clk to pclk
fuling_tcc_cts_11,27558df,fuling_tcc,cts,-0.0434,-0.0434,0.0073,,,111977,test clock muxes moved up the core tree in the tree stage: registers 633.8 and 640.3 ps against the core's 632.9 ps in shift; 6650 hold buffers; one long clk-to-pclk scan link -43.4 ps
fuling_tcc_grt_7,0c12514,fuling_tcc,route,-0.1276,,,,,,on cts_11; first global route -188.7 ps at the PHY capture registers; setup repair left -127.6 ps on the long clk-to-pclk scan link into u_apb_bridge.held_wdata[0] (RSZ-0062); stopped during hold repair
fuling_tcc_place_12,58cb591,fuling_tcc,place,0.0040,0,,,,111157,the flops behind the test clock muxes stitched as one block beside the nearest clk flop (link 0.2 um); 35 slew violators after legalization
fuling_tcc_cts_12,58cb591,fuling_tcc,cts,0.0025,0,0.0077,,,,on place_12; test clock mux registers 615.3 and 621.7 ps against the core's 637.1 ps in shift; 7052 hold buffers; partition pins 413.4-413.8 ps SS; pixel registers 608.1-611.3 ps SS
fuling_tcc_grt_8,58cb591,fuling_tcc,route,-0.0195,-0.0450,-0.3183,0,,,"on cts_12: global route with repair; hold -318.3 ps left at the stage's end, not yet analysed; detailed route not started"
tcc_part_place_3,0e0d94b,tcc_part,place,0.0261,0,,,,12317,170.1 x 141.48 um outline: term banks along the north edge; spectrum groups at the port corner with 14 um gather channels; -nofsm synthesis 31876 cells; starting utilization 51.9%
tcc_part_cts_4,5be3f89,tcc_part,cts,0.0193,0,0.0067,,,12618,2608 hold buffers; the tree walk skips the tree builder's dummy loads (an unloaded buffer stopped the first attempt)
tcc_part_route_6,5be3f89,tcc_part,route,,,,0,0,,detailed route 0 violations in 13 min 19 s on 8 threads; 202603 um; 0 antenna violations
tcc_part_eco_8,5be3f89,tcc_part,eco,,,0.0101,,0,12628,3 slew buffers and 124 hold buffers on the extracted route; full reroute clean in 13 min 55 s
tcc_part_finish_2,0ebb18d,tcc_part,finish,0.0122,0,0.0041,,,12628,final timing with the extracted wires read back from SPEF (before the fix the stage read +118.4 and -41.0 ps without wire parasitics); views' mean clock 243.0 ps SS
tcc_part_signoff_3,0ebb18d,tcc_part,signoff,0.0122,0,0.0056,,0,24066,SIGNOFF PASS on the new outline: 28 checks pass; hold +5.6 ps FF; IR 0.25% fed at the M6 pins; 32.0 mW; mutants 96.7%
tcc_part_ir_1,b8bb3f6,tcc_part,signoff,,,,,,,signoff --only power ir with supply sources at the 806 crossings of the top's M7 straps over copy u_part1: IR 0.35% (2.46 mV)
fuling_tcc_place_13,0ebb18d,fuling_tcc,place,0.0040,,,,,,1.5:1 outline (447.36 x 299.28 um); M8 straps every 10 um per net; two VDDPHY bumps
fuling_tcc_cts_13,0ebb18d,fuling_tcc,cts,-0.0046,-0.0075,0.0068,,,,partition latency 272.4 ps from the corrected views; 3046 hold buffers
fuling_tcc_grt_9,0ebb18d,fuling_tcc,route,-0.2265,-12.6714,-0.2082,,,,first global route; long clock leaf wires over u_part0 (133 to 273 ps a stage); stopped during repair
fuling_tcc_cts_14,4beb50f,fuling_tcc,cts,-0.0163,-0.0425,0.0066,,,,register tree rooted in the column; stub buffers; top registers 851 ps SS
fuling_tcc_grt_10,4beb50f,fuling_tcc,route,-0.2598,,-0.2540,,,,probe of the first global route; transform output registers at the east end kept a 330 um gated tree
fuling_tcc_place_14,4beb50f,fuling_tcc,place,-0.0678,-1.1605,,,,,rows around the pixel port registers blocked in global placement
fuling_tcc_cts_15,4beb50f,fuling_tcc,cts,0.0047,0,0.0055,,,,tree of place_14; top registers 846.7 ps SS
fuling_tcc_grt_11,4beb50f,fuling_tcc,route,-0.2267,-28.6733,-0.2194,,,,first global route with clock nets on M2 to M7: 100 to 150 um clock nets on M2 and M3
fuling_tcc_grt_12,4beb50f,fuling_tcc,route,-0.3668,-6.8246,-0.1862,,,,first global route with clock nets on M5 to M7: no clock stage above 63 ps; repair_timing stopped with DPL-0036 on a long-wire buffer over a partition
fuling_tcc_grt_13,ddb0cd0,fuling_tcc,route,-0.0885,-2.1649,,,,,repair_design then setup repair with the long-wire buffers legalized first; the first pass of repair_timing at global route had not ended after 34 min; stopped
fuling_tcc_grt_14,a2b4275,fuling_tcc,route,-0.1596,-4.6877,-0.0067,0,,,slew capacitance and hold repaired at global route and setup left to the eco stage; worst paths are the row engine's long wires across the column (49.7 fF 655 ps slew into a3[27])
fuling_tcc_grt_15,9f71b2e,fuling_tcc,route,-0.3668,-6.8246,-0.1862,,,,repair_design with -max_wire_length 100 and a 20% slew margin on the global routes' parasitics had not finished after 40 min; stopped and the setting taken out
fuling_tcc_place_15,3eda1b6,fuling_tcc,place,-0.5132,-12.0617,,,,,fence attempt (scratch files not committed): the fence cells spread evenly over their fences lost their clusters; the other five fence attempts stopped in the placer (GPL-0304 GPL-0305 GPL-0119) or the legalizer (DPL-0036)
fuling_tcc_place_16,3eda1b6,fuling_tcc,place,-0.0619,-1.5769,,,,,the committed settings again after the fence attempts; timing-driven placement does not repeat (place_14 -67.8 ps)
fuling_tcc_cts_16,3eda1b6,fuling_tcc,cts,0.0069,0,0.0076,,,,tree of place_16
fuling_tcc_grt_16,3eda1b6,fuling_tcc,route,-0.2615,-7.4968,-0.0006,0,,,first route -210.0 ps; worst class the result FIFOs' pop from u_rmw.return_bank[1] (capture clock 109 ps early behind the head gate; a 42 fF wire re-routed after repair with 558 ps slew); row engine a_q3_out -142.2 ps
fuling_tcc_drt_7,3eda1b6,fuling_tcc,route,,,,0,0,,detailed route of grt_16: 0 violations in 40 min on 8 threads; 0 antenna violations
fuling_tcc_eco_2,3eda1b6,fuling_tcc,eco,-0.1906,,-0.0319,,0,,shift hold first (-47.0 to +6.5 ps); 23 clock buffers; 74 slew and 413 hold buffers; setup repair on wire-load estimates (EST-0027) claimed +0.3 ps from -183.2; full reroute clean in 31 min
fuling_tcc_finish_3,3eda1b6,fuling_tcc,finish,-0.2015,-4.1614,-0.0028,,,,final files with extracted wires; worst class the result FIFOs' pop (u_rmw.return_bank[1] to g_fifo[2] head registers)
fuling_tcc_flat_1,3eda1b6,fuling_tcc,flat,-0.2015,-5.6429,-0.0119,,,,flat timing of both levels with each copy's SPEF: 0 unconstrained endpoints in either mode; SS func setup -201.5 ps; FF func hold -2.8 ps; FF shift hold -11.9 ps; SS shift passes; pix setup -27.4 ps at SS; every partition port group meets its budget in every copy (least +19.8 ps)
fuling_tcc_vt_1,3eda1b6,fuling_tcc,vt,,,,,,,"SLVT 847 of 197999 cells (0.43%) on the final netlists, the partition counted four times"
fuling_tcc_signoff_3,3eda1b6,fuling_tcc,signoff,-0.2015,-4.173,-0.0064,,0,,SIGNOFF FAIL: 22 pass incl. lvs and drc; open slack electrical ir (VSS 2.55%) rtl (328 registers); equiv clocks levels failed only on stale pending rows (removed); 31 min on 8 jobs
release_1,3eda1b6,both,make signoff,-0.1331,,-0.0134,,,,clean-checkout make signoff THREADS=6: tcc_part SIGNOFF PASS; fuling_tcc SIGNOFF FAIL (22 pass); own checks pass but flat timing (-258.9 ps SS func; -13.4 ps FF hold); 4 h 2 min 35 s; exit 2
tcc_part_finish_3,25eb4eb,tcc_part,finish,0.0122,,0.0041,,,,views rewritten with 100 ps (setup) and 10 ps (hold) of input slew and max_transition 100 ps on the 130 data inputs; database unchanged; bc_data[32] setup -101.0 to -72.0 ps at SS
tcc_part_signoff_4,25eb4eb,tcc_part,signoff,0.0122,0,0.0056,,0,24066,SIGNOFF PASS again after the view change (29 pass; record passes); -j 4 beside the top's build
fuling_tcc_place_17,25eb4eb,fuling_tcc,place,-0.0300,-0.0858,,,,,register arrays mapped word by word (46818 cells) and the VSS bump over the PHY; partition views still without input slew; stopped at global route for the view change
fuling_tcc_cts_17,25eb4eb,fuling_tcc,cts,-0.0003,-0.0003,0.0066,,,,tree of place_17; stopped during global route
fuling_tcc_place_18,25eb4eb,fuling_tcc,place,-0.0556,-2.3865,,,,,partition views with 100 ps input slew and max_transition on their inputs
fuling_tcc_cts_18,25eb4eb,fuling_tcc,cts,0.0011,0,0.0049,,,,tree of place_18
fuling_tcc_grt_17,25eb4eb,fuling_tcc,route,-0.5780,-15.3367,-0.0298,0,,,first route -253.2 ps; 390 slew and 1738 hold buffers; the second route leaves long wires on the result FIFOs' pop (75 fF 1.7 ns slew into g_fifo[3] head_data[15]) and the column transform (53 fF on a BUFx2)
fuling_tcc_drt_8,25eb4eb,fuling_tcc,route,,,,0,0,,detailed route of grt_17: 0 violations in 38 min on 8 threads; 0 antenna violations; 510409 um
fuling_tcc_eco_3,25eb4eb,fuling_tcc,eco,-0.0004,-0.0004,,,0,,shift hold -93.1 to +10.0 ps (25 buffers); extracted -360.6 ps and hold -44.7 ps; early slew repair on kept-up parasitics 96 buffers (-223.1 ps) and setup repair 9 buffers 194 resized (151 by threshold) to -0.4 ps on its estimates; 33 hold buffers; full reroute clean in 44 min
fuling_tcc_finish_4,25eb4eb,fuling_tcc,finish,-0.1475,-0.4378,-0.0107,,,112647,extracted after the reroute: setup -147.5 ps (TNS -0.44 ns against -4.16 in finish_3); worst the row engine's a_q3_out to a3 (a 38 fF wire of 245 ps from place5304); hold -10.7 ps
fuling_tcc_signoff_4,25eb4eb,fuling_tcc,signoff,-0.1475,-0.4378,-0.0107,,0,,SIGNOFF FAIL on finish_4: 25 pass incl. drc lvs equiv; rtl and ir now pass (failed only on their stale rows); open slack electrical; record (figures against signoff_3); -j 6 beside the repair round; out build/signoff_runs/fuling_tcc_4
fuling_tcc_eco_round_1,1ad78f4,fuling_tcc,eco,0.0004,0,0.0100,,0,,second round on eco_3's routes: extracted -147.5 ps; 34 slew buffers; setup repair to a 40 ps margin reached +0.4 ps on its estimates (39 buffers 173 resized 21 pin swaps); 65 hold buffers; full reroute clean in 45 min; 0 antenna violations
fuling_tcc_finish_5,1ad78f4,fuling_tcc,finish,-0.0955,-0.4937,0.0049,,,,"extracted after the second round: setup -95.5 ps on 14 endpoints (a_q3_out to a3 and ctl_shift into u_part3 and u_part2, each with one 240 ps wire); hold +4.9 ps"
fuling_tcc_flat_2,1ad78f4,fuling_tcc,flat,-0.0955,-0.4329,,,,,flat timing of both levels on finish_5: setup -95.5 ps at SS in func as through the views (the 126 ps gap of release_1 closed); 0 unconstrained endpoints; pix setup +0.5 ps at SS
fuling_tcc_vt_2,1ad78f4,fuling_tcc,vt,,,,,,,"SLVT 1109 of 199654 cells (0.56%) on the final netlists, the partition counted four times"
fuling_tcc_signoff_5,1ad78f4,fuling_tcc,signoff,-0.0955,-0.495,-0.0004,,0,,SIGNOFF FAIL: 26 pass incl. rtl ir equiv lvs drc (2248 s); open slack (setup -95.5 ps on 14 endpoints; hold -0.4 ps FF shift on 2 APB inputs) and electrical (18 pins slew; scan_out port buffers); failed routing (one M2 spacing marker at u_part0's west edge); -j 8 --record
fuling_tcc_idle_2,1ad78f4,fuling_tcc,idle power,,,,,,,1.29% (3.152 of 244.153 mW) on the final databases of both levels with the top's clock tree (estimate)
fuling_tcc_summed_ir_2,1ad78f4,fuling_tcc,summed ir,,,,,,,1.95% at most (u_part1 VDD: top 1.60% + partition 0.34%) with the partition fed at the strap crossings (tcc_part_ir_1); top VSS 1.35%
fuling_tcc_views_1,6971d21,fuling_tcc,views,-0.0955,,0.0049,,,,hand-off views of the top from finish_5: GDS LEF netlist three Liberty views (one corner a session; 57 data inputs at 10 to 100 ps with max_transition 100 ps) three SPEF copies two SDC and the PHY's views; manifest of 19 files
fuling_tcc_eco_wire_1,2944fe6,fuling_tcc,eco,0.0070,0,0.0100,,0,,third round with a first version of flow/fuling_tcc/eco_wire.tcl (repeaters on the straight line from driver to loads): 95 wires split by 111 repeaters; shift hold -25.7 to +10.0 ps with the 25 ps port margin (37 buffers); 4 scan_out port buffers; estimates +7.0 ps; full reroute 0 violations in 43 min; six repeater nets made before the incremental global route got no guide and no wire
fuling_tcc_finish_6,2944fe6,fuling_tcc,finish,-0.0946,-0.8955,0.0064,,,112712,extracted after eco_wire_1: setup -94.6 ps (ctl_shift[4] into u_part3 over a 177 um wire whose repeater the legalizer had moved to the far end); 12 slew misses
fuling_tcc_signoff_6,2944fe6,fuling_tcc,signoff,-0.0946,-0.8998,0.0064,,0,,SIGNOFF FAIL on finish_6: 24 pass incl. drc ir rtl equiv; the routing spacing marker gone; hold in shift and scan_out port buffers pass; lvs parasitics and routing fail on the six open repeater nets; open slack (setup) and electrical (12 slew pins at SS)
fuling_tcc_eco_wire_2,b2a5dc0,fuling_tcc,eco,-0.0185,-0.0185,0.0100,,0,,repeaters at points along each net's global-route guides moved off macros: 95 wires split by 138 repeaters (87 legalized more than 5 um from their points; worst 91.6 um); estimates -18.5 ps after setup repair; every net of two or more pins has a wire; full reroute 0 violations in 43 min
fuling_tcc_finish_7,b2a5dc0,fuling_tcc,finish,-0.0771,-1.1525,0.0075,,,112722,extracted after eco_wire_2: setup -77.1 ps (ctl_shift and ctl_term_words into u_part3 and u_part2 over M7 above the partitions; return_bank to g_fifo[3]; a3 to twiddle4); hold +7.5 ps; 14 slew misses in the flow's report
fuling_tcc_flat_3,b2a5dc0,fuling_tcc,flat,-0.0732,-1.0537,0.0075,,,,flat timing of both levels on finish_7: SS func setup -73.2 ps (control group u_part2 -68.4 u_part3 -73.2 ps; pix -0.5 ps); SS shift FF func FF shift pass (FF shift hold +7.5 ps: the port margin closed the -21.1 ps of flat_2); 0 unconstrained endpoints
fuling_tcc_vt_3,b2a5dc0,fuling_tcc,vt,,,,,,,SLVT 1302 of 199963 cells (0.65%) on the final netlists the partition counted four times
fuling_tcc_scan_3,b2a5dc0,fuling_tcc,scan shift,,,,,,,the four chains shift on the final top with its port buffers: 4951 to 4956 flops a chain
fuling_tcc_idle_3,b2a5dc0,fuling_tcc,idle power,,,,,,,0.76% (1.651 of 216.213 mW) read on the PLACED databases of both levels (the check's default then; first recorded here as the final ones): no clock tree at the top (top clock 0.26 mW at full load against 5.11 mW on finish_7's final database with the same activity); not a figure of the final netlists
fuling_tcc_signoff_7,b2a5dc0,fuling_tcc,signoff,-0.0771,-1.153,0.0075,,0,112722,SIGNOFF FAIL on finish_7: 26 pass incl. drc (2339 s) lvs parasitics ir rtl equiv; hold passes in func and shift at every corner; routing check clean (failed only on its stale pending row); open slack (setup -77.1 ps at SS on 43 endpoints) and electrical (14 slew pins at SS)
fuling_tcc_summed_ir_3,b2a5dc0,fuling_tcc,summed ir,,,,,,,1.95% at most (u_part1 VDD: top 1.60% + partition 0.34%) with the partition fed at the strap crossings (tcc_part_ir_1); top VSS 1.35%
fuling_tcc_routing_7,8d40ab9,fuling_tcc,signoff --only routing,,,,,0,,routing check on finish_7 with the stale pending row removed: passes (0 markers; no open short or wire outside the die)
fuling_tcc_eco_skew_1,b2a5dc0+,fuling_tcc,eco,0.0221,0,0.0100,,0,,useful skew alone (first version of eco_skew.tcl; not committed): 14 registers in 5 groups; control registers 892 to 755 ps and ctl_shift[4] 984 to 853 ps (tap on net7963); estimates after repair; full reroute 0 violations. Extracted (probe): setup -60.5 ps (a3[25] into u_twiddle4 after four hold buffers on its stem) hold -15.0 ps at FF under clkbuf_leaf_24 (the tap on net7963 raised its slew 116 to 181 ps) 14 slew misses
fuling_tcc_eco_skew_2,b2a5dc0+,fuling_tcc,eco,0.0221,0,0.0100,,0,,eco_skew_1 with the bands outside the partitions closed on M2-M4 (20 nets routed again; not committed). Extracted (probe): setup -65.8 ps (the same a3 paths) hold -16.8 ps 9 slew misses (seven nets on M2/M4 in the 1.08 um band inside u_part0)
fuling_tcc_eco_skew_3,d40013a,fuling_tcc,eco,0.0221,0,0.0100,,0,,taps over 60 ps of slew not used; one-load outputs' hold bounds the advance (a3 left); bands 1.2 um into the partitions (36 nets routed again); 11 registers in 4 groups (control 892 to 755 ps; ctl_shift[4] 984 to 864; return_bank[1] 810 to 744; a_q3_out 857 to 795); estimates after repair; shift hold -17.1 to +10.0 ps; full reroute 0 violations in 46 min
fuling_tcc_finish_8,d40013a,fuling_tcc,finish,-0.0440,-0.1114,0.0030,,,,extracted after eco_skew_3: setup -44.0 ps (ctl_shift[3] into u_part3 and u_part2: not moved and its band wire on M5/M6 jogs 182.9 ps; pix_ready into the pixel output registers -14.8 ps; a3[25] -2.4 ps); hold +3.0 ps; 8 slew misses (worst wire14562/A 0.416 ns)
fuling_tcc_flat_4,d40013a,fuling_tcc,flat,-0.0369,-0.2971,0.0030,,,,flat timing of both levels on finish_8: SS func setup -36.9 ps (control group u_part3 -36.9 u_part2 -32.2 ps; pix -30.5 ps); SS shift FF func FF shift pass (hold +3.0 ps at FF); 0 unconstrained endpoints
fuling_tcc_vt_4,d40013a,fuling_tcc,vt,,,,,,,SLVT 1341 of 200135 cells (0.67%) on the final netlists the partition counted four times
fuling_tcc_scan_4,d40013a,fuling_tcc,scan shift,,,,,,,the four chains shift on the final top of finish_8: 4951 to 4956 flops a chain
tcc_part_scan_1,d40013a,tcc_part,scan shift,,,,,,,the four chains shift on the partition's final netlist of tcc_part_finish_3: 707 or 708 flops a chain
fuling_tcc_idle_4,d40013a,fuling_tcc,idle power,,,,,,,1.30% (3.172 of 244.225 mW) on the final databases of both levels (finish_8 and tcc_part_finish_3) with the top's clock tree (estimate); agrees with idle_2 (1.29%) and shows idle_3 was read on the placed databases
fuling_tcc_summed_ir_4,d40013a,fuling_tcc,summed ir,,,,,,,1.95% at most (u_part1 VDD: top 1.60% + partition 0.34%) on signoff_8's drop with the partition fed at the strap crossings (tcc_part_ir_1)
fuling_tcc_views_2,d40013a,fuling_tcc,views,,,,,,,hand-off views of finish_8: 19 files with their manifest (GDS LEF netlist Liberty and SPEF at three corners SDC of both modes PHY views and model)
fuling_tcc_signoff_8,d40013a,fuling_tcc,signoff,-0.0440,-0.339,0.0030,,0,,SIGNOFF FAIL on finish_8: 27 pass incl. drc (2252 s) lvs routing parasitics ir rtl equiv mutants; hold passes in func and shift at every corner; open slack (setup -44.0 ps at SS on 33 endpoints: ctl_shift[3]) and electrical (8 slew pins at SS); failed only record (setup moved from the -77.1 ps recorded from signoff_7)
fuling_tcc_signoff_9,d40013a,fuling_tcc,signoff,-0.0440,-0.339,0.0030,,0,,SIGNOFF OPEN on finish_8 with --record: 27 pass incl. drc (2009 s) lvs routing ir rtl equiv mutants; all that fails is pending: slack (setup -44.0 ps at SS on 33 endpoints) and electrical (8 slew pins at SS); runs/signoff.csv rewritten
fuling_tcc_eco_skew_4,75debbb,fuling_tcc,eco,0.0008,0,0.0100,,0,,experiment: the eco_skew stage of d40013a with ECOSKEW_SLACK_PS=60 and 6 threads (not the build): 22 registers chosen (the whole control bus and u_core_reset.stable among them) 5 groups; estimate +0.8 ps after hold repair; full reroute 0 violations. Extracted (probe): setup -29.3 ps (TNS -0.11 ns) hold +3.3 ps 8 slew misses; the control paths pass and the misses are on the pixel side (tile_pixels_done -29.3 pix_out.tail[0] -23.2 the datapath gate's enable -23.0 pixel_hold -15.7 ps)
fuling_tcc_place_19,5117334,fuling_tcc,place,-0.0699,-0.5844,,,,,"outline 441.36 x 303.60 um (1.454:1, 133,997 um2): 4.32 um north and south of the array (a 3.24 um band inside the core) and an 87 um column; starting utilization 51.1% (89 um column: 50.0%); check-floorplan passes once the supply sources are those of this floorplan"
fuling_tcc_cts_19,5117334,fuling_tcc,cts,-0.1647,-0.1647,0.0064,,,,"tree of place_19; one setup miss: scan_in[3] into u_part0's scan_in in func (input budget from the mean arrival 874 ps; the partition clock pin at 541 ps; three 108 to 152 ps wires); 6,394 hold buffers"
fuling_tcc_grt_18,5117334,fuling_tcc,route,-0.1661,-8.8381,-0.0023,0,,,"global route with repair on the new outline: first route -264.9 ps, after repair -166.1 ps (TNS -8.84 ns; worst class the result FIFOs' pop from u_rmw.return_bank[1]); hold -2.3 ps; 357 slew and 1,221 hold buffers; against grt_17 on the old outline: -578.0 ps, TNS -15.34 ns, hold -29.8 ps"
tcc_part_signoff_5,a61e742,tcc_part,signoff,0.0122,0,0.0056,,0,24066,"SIGNOFF PASS with the supply sources of the new top floorplan (the top's M7 strap crossings 0.6 um further east): 27 pass, drop 0.36% on VDD and VSS (0.35% before); figures as recorded (runs/signoff.csv unchanged); -j 3 with --record beside the top's detailed route; run from a clone without ../shared, so lock was not compared there and passed in a run of its own (--only lock)"
fuling_tcc_drt_9,5117334,fuling_tcc,route,,,,0,0,,"detailed route of grt_18 on the new outline: 0 violations in 29 min 27 s on 12 threads (peak 23.6 GB); 0 antenna violations"
fuling_tcc_eco_4,5117334,fuling_tcc,eco,-0.1465,-0.1465,0.0100,,0,,"extracted -190.9 ps and hold -24.0 ps; slew repair 150 buffers (-180.5 ps); setup repair to -146.5 ps at estimate on one endpoint, scan_in[3] into u_part0's scan_in in func (400 ps budget; 330 um from the pin over the column to u_part0's south edge); 55 hold buffers; full reroute 0 violations"
fuling_tcc_eco_round_2,5117334,fuling_tcc,eco,-0.1920,-0.1920,0.0100,,0,,"second round: extracted -152.6 ps (TNS -1.20 ns: scan_in[3] -152.6 ps; bank 3 and 2 SRAM wd_in from the sequencer state registers clocked at 902 ps against the SRAM's 620 ps, -52.4 ps); setup repair left -192.0 ps at estimate on scan_in[3] alone; full reroute 0 violations"
fuling_tcc_eco_wire_3,5117334,fuling_tcc,eco,-0.3324,-0.3476,0.0100,,0,,"third round: extracted -177.8 ps (TNS -0.30 ns); 72 wires split by 86 repeaters (estimate -16.0 ps); slew repair -82.6 ps and setup repair -332.4 ps at estimate, both on scan_in[3]; full reroute 0 violations in 29 min on 12 threads. Extracted afterwards (in the next round's session): -185.9 ps on scan_in[3] (ten repeaters); bank SRAM wd_in -35.1 to -3.2 ps; the control bus into the partitions not among the 30 worst; pixel paths +6.7 ps"
fuling_tcc_eco_skew_5,5117334,fuling_tcc,eco,,,,,,,"fourth round with the capture side and registers below 60 ps: 97 registers chosen (the pixel output queue and pixel_hold on the capture side); stopped at ODB-0440: the tap net was looked up by the timer's name, which escapes the brackets that the database name keeps; fixed at a8b825e"
fuling_tcc_eco_skew_6,5117334+,fuling_tcc,eco,-0.2256,-0.2256,0.0100,,0,,"the fourth round with the script of a8b825e on eco_wire_3 (stages 5117334; run by the stage's recipe since the checkout's floorplan had moved on): 97 registers chosen; 7 groups made: five launch groups of one or two registers (g_fifo[2] head_index[5] 793 ps; u_core_reset.stable; a_q3_out; ctl_shift[0]; g_fifo[3] res_ready; a3[6] and a3[10]) and one capture group of 85 pixel registers (864 to 868 ps: the window 882.5 to 887.5 ps was missed by one delay buffer either way); the control bus with the sequencer state registers had no common window; estimate -225.6 ps on scan_in[3] alone; shift hold -14.6 to +10.0 ps; full reroute 0 violations in 45 min on 8 threads"
fuling_tcc_finish_9,5117334+,fuling_tcc,finish,-0.1630,-0.1630,-0.0040,,,,"extracted after eco_skew_6: setup -163.0 ps on one endpoint, scan_in[3] into u_part0's scan_in in func (400 ps budget over 330 um and ten repeaters from the pin over the column); every other path passes at SS (the control bus, the pixel paths, the SRAM write data); hold -4.0 ps at FF on pix_data[15]/SI; slew over the limit on 1 pin (wire8324/A 0.325 ns) against 8 in finish_8"
fuling_tcc_flat_5,5117334+,fuling_tcc,flat,-0.1764,-0.1764,-0.0040,,,,"flat timing of both levels on finish_9: SS func setup -176.4 ps on scan_in[3] into u_part0 alone (control groups +20.7 and +21.7 ps; pix +0.5 ps); hold -4.0 ps at FF in func and shift (pix_data[15]/SI); SS shift passes; 0 unconstrained endpoints"
fuling_tcc_vt_5,5117334+,fuling_tcc,vt,,,,,,,"SLVT 1259 of 198755 cells (0.63%) on the final netlists, the partition counted four times"
fuling_tcc_scan_5,5117334+,fuling_tcc,scan shift,,,,,,,"the four chains shift on the final top of finish_9: 4951 to 4956 flops a chain"
fuling_tcc_idle_5,5117334+,fuling_tcc,idle power,,,,,,,"1.32% (3.218 of 244.680 mW) on the final databases of both levels (finish_9 and tcc_part_finish_3) with the top's clock tree (estimate)"
fuling_tcc_summed_ir_5,a61e742,fuling_tcc,summed ir,,,,,,,"1.88% at most (u_part3 VDD: top 1.51% + partition 0.36%) on signoff_10's drop and tcc_part_signoff_5's, fed at the new strap crossings; top VDD 1.53% VSS 1.38% VDDPHY 1.85%"
fuling_tcc_eco_skew_7,826ea18,fuling_tcc,eco,-0.2256,-0.2256,0.0100,,,,"edit session of the fourth round alone on eco_wire_3's database (not routed, not the build; 4 threads): the pixel branch's delay line one stage shorter (clkbuf_delay_33), the pixel registers from 815.5 to 819.2 ps to 789.7 to 793.3 ps against a mean of 780.6 to 780.9 ps at SS; hold buffer hold17364 taken off pix_ready; six launch groups as eco_skew_6; estimate -225.6 ps on scan_in[3] alone, hold +10.0 ps after repair"
fuling_tcc_signoff_10,5117334+,fuling_tcc,signoff,-0.1570,-0.1570,-0.0040,,0,,"SIGNOFF FAIL on finish_9 (-j 6 --record; the 441.36 x 303.60 um outline): 26 pass incl. drc (2691 s; 279 of 1395 windows) lvs routing ir (VDD 1.53% VSS 1.38% VDDPHY 1.85%) rtl equiv mutants levels goals; failed: clocks (port skew 64.6 ps on the pixel registers, clock pin slew 65.9 ps at TT on 24 pins; no pending row then); open: slack (setup -157.0 ps at SS on scan_in[3] into u_part0 alone, -38.3 ps at TT; hold -4.0 ps at FF on pix_data[15]/SI) and electrical (1 pin, wire8324/A 0.325 ns); runs/signoff.csv holds its figures"
fuling_tcc_place_20,826ea18,fuling_tcc,place,-0.0515,-0.7701,,,,,"the build with the scan inputs above u_part0's scan pins (a8b825e), the fourth round's capture side off (7ba8e7f) and its pixel branch rebalance (826ea18), 12 threads: timing-driven global placement diverged and reverted to iteration 380 (overflow 0.192); -51.5 ps at SS (place_19: -69.9 ps)"
fuling_tcc_cts_20,826ea18,fuling_tcc,cts,0.0033,0,0.0075,,,,tree of place_20: setup +3.3 ps and hold +7.5 ps on placement estimates; the scan_in[3] miss of cts_19 (-164.7 ps) gone with the scan pins above u_part0
fuling_tcc_grt_19,826ea18,fuling_tcc,route,-0.1009,-1.5668,-0.0032,0,,,"global route with repair: first route -75.3 ps (TNS -1.56 ns) and hold -224.3 ps, after repair -100.9 ps (TNS -1.57 ns) and hold -3.2 ps; no overflow (21.8% of the resources used)"
fuling_tcc_drt_10,826ea18,fuling_tcc,route,,,,0,0,,detailed route of grt_19: 0 violations in 56 min on 12 threads beside sign-off run signoff_10
fuling_tcc_eco_5,826ea18,fuling_tcc,eco,0.0101,0,0.0032,,0,,"hold in shift first (eco_shift: -99.8 to -12.9 ps with the 25 ps port margin); eco stage extracted -111.8 ps and hold -17.9 ps, after repair +10.1 ps and hold +3.2 ps at estimate; 2 delay stages taken from ahead of the test clock muxes; full reroute 0 violations"
fuling_tcc_eco_round_3,826ea18,fuling_tcc,eco,0.0030,0,0.0100,,0,,"second round: extracted -13.4 ps (TNS -0.037 ns) and hold +2.5 ps (eco_round_2 on the build of 5117334: -152.6 ps); repair to +3.0 ps, 106 cells new or moved; full reroute 0 violations"
fuling_tcc_eco_wire_4,826ea18,fuling_tcc,eco,-0.0225,-0.1302,0.0101,,0,,"third round: extracted +0.9 ps and hold -15.5 ps; 83 wires split by 104 repeaters (58 legalized more than 5 um from their points, worst 19.5 um); slew repair -40.7 ps, setup repair -22.5 ps (TNS -0.130 ns) at estimate; full reroute 0 violations"
fuling_tcc_eco_skew_8,826ea18,fuling_tcc,eco,0.0010,0,0.0100,,0,,"fourth round: extracted -121.8 ps (TNS -0.909 ns; u_rmw.return_bank[3] into the gather FIFO heads, through eco_wire_4's repeaters) and hold +4.5 ps; pixel registers 786.0 ps against a mean of 758.1 ps, one delay stage out (clkbuf_delay_31) to 760.1 ps; hold buffer off pix_ready; 4 launch groups; after the moves -114.1 ps and hold -99.7 ps, after repair +1.0 ps and hold +10.0 ps at estimate (18 hold buffers, 8 of them in series on return_bank[3]'s output); shift hold -23.4 to +10.0 ps; full reroute 0 violations"
fuling_tcc_finish_10,826ea18,fuling_tcc,finish,-0.0424,-0.4552,0.0018,,,,"extracted after eco_skew_8: setup -42.4 ps (return_bank[3] into g_fifo[3]'s heads, through 8 hold buffers and a 41 fF wire) and -24.1 ps on pix_ready into the pixel queue (registers 2.1 to 5.6 ps after the mean); hold +1.8 ps; slew over the limit on 9 pins (wire8058/A 0.426 ns)"
fuling_tcc_signoff_11,826ea18,fuling_tcc,signoff,-0.0424,,0.0018,,0,,"SIGNOFF FAIL on finish_10 (-j 8 --record): 26 pass incl. drc (2086 s; 279 of 1395 windows) lvs routing rtl equiv ir (VDD 1.53% VSS 1.38% VDDPHY 1.85%) and every clock item (port skew 5.6 ps at SS; clock pin slew 45.6 ps at TT); the clocks check failed only on its pending row, which nothing under it failed; open: slack (setup -42.4 ps at SS in func on 28 of 17894 endpoints; hold passes, +1.8 ps at FF) and electrical (slew over 0.32 ns on 9 pins at SS)"
fuling_tcc_eco_final_1,99b4460,fuling_tcc,eco,0.0037,0,0.0018,,,,"experiment sessions of the last round on eco_skew_8's database with the resizer's threshold swap (not the build; 4 threads): with a 30 ps limit 3 pixel stages and -3.3 ps; with 40 ps 4 stages (pixel registers +31.2 to +34.7 ps from the mean), 25 setup swaps and 4 driver swaps, +3.7 ps and hold +1.8 ps; 8 pins over the slew limit"
fuling_tcc_eco_final_2,99b4460,fuling_tcc,eco,0.0037,0,0.0018,,,,"the last round as a stage (make) on eco_skew_8: as in eco_final_1 with 40 ps; the resizer's swaps took the wires of the 62 nets at swapped cells, which the session did not check"
fuling_tcc_finish_11,99b4460,fuling_tcc,finish,0.0003,0,0.0018,,,,"extracted after eco_final_2: setup +0.3 ps and hold +1.8 ps, read with 62 nets without wires (not extracted); not a valid result"
fuling_tcc_signoff_12,78b5a46,fuling_tcc,signoff,,,,,,,"on finish_11 (-j 8 --record), stopped after 23 checks: parasitics failed (62 of 58201 loaded nets with no or partial parasitics, all at the cells that eco_final_2 swapped) and lvs failed; that found the lost wires"
fuling_tcc_flat_6,78b5a46,fuling_tcc,flat,-0.0095,-0.0146,,,,,"flat timing on finish_11 (62 nets without wires; not valid): SS func -9.5 ps on pix_ready into the pixel queue, whose reference counts the partitions' registers into the mean (13.2 ps worse than the round's session); FF shift failed on unannotated drivers"
fuling_tcc_eco_final_3,c5dfcc1,fuling_tcc,eco,0.0049,0,0.0018,,,,"the last round with the database's own swap and its own setup rounds: 83 registers that end pix_ready's paths to SLVT (-24.1 to -16.0 ps), 3 pixel stages to RVT (registers +24.1 to +27.6 ps from the mean; a fourth left pix_ready's hold at 4.6 ps), 56 cells in one setup round, 1 slew driver, 2 swaps put back for hold; setup +4.9 ps and hold +1.8 ps; 58201 routed nets before and after"
fuling_tcc_finish_12,c5dfcc1,fuling_tcc,finish,0.0049,0,0.0018,,,,"extracted after eco_final_3: setup +4.9 ps and hold +1.8 ps at SS and FF in func, as the round read; slew over the limit on 8 pins"
fuling_tcc_inc_1,c5dfcc1,fuling_tcc,eco,,,,,,,"experiment (not the build): slew repair on eco_skew_8's extracted wires (17 buffers in 25 nets) with an incremental global and detailed route that keeps the other wires; detailed route iteration 0 17 min on 6 threads with 1744 violations (the router's patches that the extraction in the same session had dropped, as found later); killed by the kernel's OOM killer in iteration 1, with two other detailed routes running; run again on 8 threads and stopped in iteration 1 (1490 violations at 20%) when the fifth round took its place"
release_2,16add69,both,make signoff,,,,,,,"clean-checkout make signoff THREADS=12 (nice 19) from 14:51: the partition rebuilt by 15:52 and SIGNOFF PASS at 16:06 (29 pass); the top to global route by 16:42 (-261.8 ps, TNS -11.57 ns, against -100.9 ps in grt_19 from the same files: the top's placement does not repeat between runs); its detailed route killed by the OOM killer at 16:55 (the run was given the first place for it), so the run ended without a verdict"
fuling_tcc_signoff_13,c5dfcc1,fuling_tcc,signoff,0.0049,0,0.0018,,,,"SIGNOFF FAIL on finish_12 (-j 8 --record): 25 pass; slack passes (45 of 45 items; setup +4.9 ps at SS, hold +1.8 ps at FF), clocks pass (13 of 13), parasitics pass; open: electrical (slew over 0.32 ns on 8 pins at SS); failed: routing (Min_Area 16620 markers on M2 to M6, Corner_Spacing 4029 on M2 to M5 and 10 more), drc (M2.S.6, M3.S.6, V1.M2.EN.2 and more; 8 wires of the database missing from the GDS) and lvs (the same 8 wires): eco_final_3 wrote its database after extracting in the same session, which drops the detailed router's patches"
fuling_tcc_eco_slew_1,1a6628d,fuling_tcc,eco,,,,,,,"fifth round on eco_skew_8 with a detailed route that keeps untouched wires: 5 pixel delay stages to RVT, 17 slew buffers in 25 nets, 19 hold buffers (estimate: setup -42.4 ps, hold +10.0 ps); 58161 of 58201 wires kept; detailed route iterations 0 and 1 (10 and about 8 min on 12 threads) gave 1759 and 252 violations, then stopped in iteration 2 with DRT-1231 (bridge_rdata[8]'s D pin without an access point; cause not analysed); taken out of the chain"
fuling_tcc_eco_final_4,6f6a6fe,fuling_tcc,eco,0.0049,0,0.0018,,,,"the last round on eco_skew_8 with its extraction in a session of its own: as eco_final_3 (83 end registers of pix_ready's paths to SLVT, 3 pixel stages, 56 setup swaps, 2 put back for hold at 5 ps; a fourth stage left pix_ready's hold at 4.6 ps); setup +4.9 ps, hold +1.8 ps; 58201 routed nets before and after"
fuling_tcc_finish_13,6f6a6fe,fuling_tcc,finish,0.0049,0,0.0018,,,,"extracted after eco_final_4: setup +4.9 ps, hold +1.8 ps; slew over the limit on 8 pins"
fuling_tcc_signoff_14,e4a5923,fuling_tcc,signoff,0.0133,0,0.0018,,0,,"SIGNOFF OPEN on finish_13 (-j 10 --record): 28 pass incl. slack (setup +13.3 ps at SS in func, +91.8 ps at TT; hold +1.8 ps at FF in func and shift), clocks (port skew 27.7 ps at SS, 28.4 ps at FF; clock pin slew 45.6 ps at TT), routing, drc (1466 s), lvs, ir (VDD 1.53% VSS 1.38% VDDPHY 1.85%), rtl, equiv, mutants (93.3%); open: electrical (slew over 0.32 ns on 8 pins at SS, 7 at TT and FF; wire8058/A 0.426 ns)"
fuling_tcc_flat_7,6f6a6fe,fuling_tcc,flat,-0.0064,-0.0083,0.0018,,,,"flat timing of both levels on finish_13: SS func -6.4 ps on pix_ready into the pixel queue (3 endpoints; every partition group passes, least +43.4 ps at u_part3 control); SS shift, FF func and FF shift pass (hold +1.8 ps at FF); 0 unconstrained endpoints"
fuling_tcc_vt_7,6f6a6fe,fuling_tcc,vt,,,,,,,"SLVT 1460 of 198506 cells (0.74%) on the final netlists of finish_13, the partition counted four times"
fuling_tcc_scan_7,6f6a6fe,fuling_tcc,scan shift,,,,,,,the four chains shift on the final top of finish_13: 4951 to 4956 flops a chain
fuling_tcc_eco_final_5,e4a5923,fuling_tcc,eco,0.0118,0,0.0018,,,,"the last round with a 3 ps hold margin: 85 end registers of pix_ready's paths to SLVT, 4 pixel stages (registers +31.3 to +34.9 ps from the mean; a fifth would leave pix_ready's hold at -3.2 ps), 56 setup swaps, 1 slew driver, none put back; setup +11.8 ps, hold +1.8 ps; 58201 routed nets before and after"
fuling_tcc_finish_14,e4a5923,fuling_tcc,finish,0.0118,0,0.0018,,,,extracted after eco_final_5: setup +11.8 ps at SS and hold +1.8 ps at FF in func; slew over the limit on 8 pins
fuling_tcc_idle_7,6f6a6fe,fuling_tcc,idle power,,,,,,,1.29% (3.157 of 244.726 mW) on the final databases of both levels (finish_13 and the partition's) with the top's clock tree (estimate)
fuling_tcc_flat_8,e4a5923,fuling_tcc,flat,0.0006,0,0.0018,,,,flat timing of both levels on finish_14: passes; SS func setup +0.6 ps (pix_ready into the pixel queue; partition groups +43.4 ps or more; u_part0 scan +149.4 ps) and hold +12.9 ps; SS shift +832.1 / +14.0 ps; FF func and shift hold +1.8 ps; 0 unconstrained endpoints in every run
fuling_tcc_vt_8,e4a5923,fuling_tcc,vt,,,,,,,"SLVT 1460 of 198506 cells (0.74%) on the final netlists of finish_14, the partition counted four times"
fuling_tcc_scan_8,e4a5923,fuling_tcc,scan shift,,,,,,,the four chains shift on the final top of finish_14: 4951 to 4956 flops a chain
fuling_tcc_idle_8,e4a5923,fuling_tcc,idle power,,,,,,,1.29% (3.157 of 244.726 mW) on the final databases of both levels (finish_14 and the partition's) with the top's clock tree (estimate)
fuling_tcc_signoff_15,e4a5923,fuling_tcc,signoff,0.0201,0,-0.0033,,0,,"SIGNOFF FAIL on finish_14 (-j 10 --record): 27 pass incl. clocks (port skew 34.9 ps at SS), routing, drc (1508 s), lvs, ir, rtl, equiv, mutants; failed: slack, one hold path at SS in func, pix_ready into tile_pixels_done -3.3 ps (setup +20.1 ps at SS, hold +1.8 ps at FF); open: electrical (slew over 0.32 ns on 8 pins at SS)"
fuling_tcc_summed_ir_6,e4a5923,fuling_tcc,summed ir,,,,,,,1.88% at most (top plus partition at each copy's supply pins) on signoff_15's drop (VDD 1.53% VSS 1.38%) and tcc_part_signoff_5's
fuling_tcc_eco_final_6,6a7b6c8,fuling_tcc,eco,0.0118,0,0.0018,,,,"the last round as eco_final_5 and then the three buffers on pix_ready's short path to tile_pixels_done (hold14469, hold9558, place8053; setup slack at their outputs 93 to 116 ps) from SLVT to RVT: pix_ready hold 36.4 ps in the session; setup +11.8 ps, hold +1.8 ps; 58201 routed nets before and after"
fuling_tcc_finish_15,6a7b6c8,fuling_tcc,finish,0.0118,0,0.0018,,,,extracted after eco_final_6: setup +11.8 ps at SS and hold +1.8 ps at FF in func; slew over the limit on 8 pins
fuling_tcc_flat_9,6a7b6c8,fuling_tcc,flat,0.0007,0,0.0018,,,,flat timing of both levels on finish_15: passes; SS func setup +0.7 ps (pix_ready into the pixel queue) and hold +19.0 ps (pix +44.7 ps); SS shift +832.1 / +20.3 ps; FF func and shift hold +1.8 ps (pix +36.5 ps at FF); 0 unconstrained endpoints in every run
fuling_tcc_vt_9,6a7b6c8,fuling_tcc,vt,,,,,,,"SLVT 1459 of 198506 cells (0.73%) on the final netlists of finish_15, the partition counted four times"
fuling_tcc_scan_9,6a7b6c8,fuling_tcc,scan shift,,,,,,,the four chains shift on the final top of finish_15: 4951 to 4956 flops a chain
fuling_tcc_signoff_16,6a7b6c8,fuling_tcc,signoff,0.0201,0,0.0018,,0,,"SIGNOFF OPEN on finish_15 (-j 12 --record): 28 pass incl. slack (setup +20.1 ps at SS, +95.3 ps at TT; hold +19.0 ps at SS, +1.8 ps at FF in func and shift), clocks (port skew 34.9 ps at SS; clock pin slew 45.6 ps at TT), routing, drc (1368 s; 279 of 1395 windows), lvs, ir (VDD 1.53% VSS 1.38% VDDPHY 1.85%), rtl, equiv, mutants (93.3%); open: electrical (slew over 0.32 ns on 8 pins at SS, 7 at TT and FF; wire8058/A 0.426 ns); runs/signoff.csv holds its figures"
