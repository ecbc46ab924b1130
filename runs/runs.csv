run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
tcc_part_cts_1,7120223,tcc_part,cts,0.0015,0,0.0064,,,12628,SRAM clock pins on the nearest leaf buffer; term banks at 441 ps with 236 ps slew; 2790 hold buffers
tcc_part_cts_3,0bd1ec0,tcc_part,cts,0.0207,0,0.0063,,,12595,a BUFx12 for each SRAM from the nearest leaf net; 2301 hold buffers; mean clock 303 ps SS and 176 ps FF
tcc_part_grt_1,7120223,tcc_part,route,-0.0170,-0.138,0.0048,0,,,global route on cts_1; incremental reroute after repair stopped with GRT-0228
tcc_part_grt_3,0bd1ec0,tcc_part,route,0.0015,0,0.0037,0,,,global route on cts_3 with no repair; 16.6% usage and 32.6% on M2
tcc_part_drt_3,0bd1ec0,tcc_part,route,,,,0,0,,detailed route on grt_3 clean after 19 iterations in 44 min 41 s; stage stopped at fill (DPL-0050: LVT fillers only) so no route.odb
