Partition hold ECO
==================

The extracted partition misses hold at FF by up to 42.8 ps at the data inputs of its SRAMs (run tcc_part_finish_1,
``runs/tcc_part_route.rst``). The eco stage (``make LEVEL=tcc_part eco``, ``flow/eco.tcl``) repairs hold on the
routed database with extracted parasitics and routes the changed nets again. It has not yet given a database:

=========  =====================================================================  ==========================================
run        change                                                                 result
=========  =====================================================================  ==========================================
eco_1      repair_timing -hold with a 10 ps margin, incremental global and        repair left the worst endpoint at
           detailed route                                                         -42.8 ps (TNS -2,976 to -163 ps, RSZ-0064);
                                                                                  detailed route stopped with DRT-0218 on
                                                                                  three nets whose cells the legalizer moved
eco_2      delay buffers of its own ahead of each endpoint that repair left       stopped at ``insert_buffer`` (STA-0116:
           short                                                                  the cell name matched both corners)
eco_3      the same with one library cell, existing cells locked while the new    103 delay buffers placed and legal; the
           ones are legalized                                                     incremental global route reported
                                                                                  congestion (GRT-0116) that the full route
                                                                                  had not
eco_4      the incremental global route allowed to finish with congestion         detailed route grew to 723,576 markers
                                                                                  and the run ended with a crash (exit 139)
=========  =====================================================================  ==========================================

In eco_4 the detailed router treated the loaded wires as in conflict with the incremental guides.

eco_5 (commit 7cfd478, 6 threads) keeps the repair and the legal placement of eco_3, with ``repair_design`` first,
locks only the cells that keep their master, and then takes the wires of all 34,731 routed signal nets away, so that
the detailed router routes the whole block again on the old guides and the incremental ones of the changed nets. The
incremental global route still ended with congestion (GRT-0115). Detailed route went from 6,825 violations in its first
pass to 0 after 8 passes in 44 min 12 s, with no antenna violation, and the stage wrote ``eco.odb``.

On ``eco.odb`` with OpenROAD's own extraction (``extract_parasitics``, one RC set for both corners), setup is
+135.8 ps and hold -9.4 ps at FF at ``u_term_store.g_bank[0].u_bank.u_macro/wd_in[122]`` (-42.8 ps before the ECO);
``report_check_types`` names no slew, capacitance or fanout violator, as it named none before. Sign-off has not been
run on it: the final files and views still come from the routed database (``FINISH_FROM = route``), since a new
partition view would restart the top, whose first routed run uses the views of the routed partition. The hold and slew
misses that sign-off found on those views stand in ``signoff/pending``.

eco_6 (commit 4064dab, 4 threads) runs the new ``flow/eco.tcl``: ``repair_design`` with a 20% slew margin, hold in
shift from the shift constraints without port delays, then hold in func with ``scan_en`` free (so that the scan
inputs' hold is repaired) and setup, and the extraction written to a SPEF and read back for each corner with the
platform's via resistances. The reroute came out clean (0 violations, 0 antenna violations). The stage's own
measure on ``eco.odb``: setup +37.3 ps, hold +5.7 ps, no slew or capacitance violator. The figures of eco_5 above
came from the single extraction and are not comparable. From the commit after 4064dab on, the partition's final files and
views come from the eco stage (``FINISH_FROM = eco`` in ``flow/tcc_part/settings.mk``); eco_6's database was lost
with the machine that built it, and the partition is built again from synthesis.

eco_7 (commit 1b1e119, 8 threads) is the same stage on the partition built again from synthesis on a new machine:
its synthesised netlist and placed database are byte-identical to those of the CI run of the same commit, and
detailed route came out clean after 29 min 46 s with 202,803 um of wire, as in tcc_part_drt_4. The stage found 5 slew violations (5 buffers), 77 hold
endpoints in shift and 19 in func, added no delay buffer of its own, moved or added 71 cells, and routed the whole
block again: 6,748, 1,128, 923, 25, 5, 5 and 0 violations in 28 min 3 s, no antenna violation, 203,007 um of wire.
The partition's final files and views come from this database; its sign-off is in ``runs/tcc_part_signoff.rst``.
