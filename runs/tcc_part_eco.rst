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

In eco_4 the detailed router treated the loaded wires as in conflict with the incremental guides. The next attempt
is to keep the repair and the legal placement of eco_3, take every signal wire away and route the whole block again
(about 40 minutes on 8 threads), rather than route incrementally. Until then the final files come from the routed
database (``FINISH_FROM = route``), and the hold misses stand in ``signoff/pending``.
