Top-level bench, coverage and mutants
=====================================

The bench (``tb/fuling_tcc_tb.sv``) runs twelve times under ``signoff run signoff/fuling_tcc.toml --only
lock,design,bench,mutants``. The partition is tested in place by the same bench through ``designs/tcc_part.json``
(instance ``dut.u_part0``, all four copies simulated).

Figures
-------

==========================================  ==============  =========================================
figure                                      value           note
==========================================  ==============  =========================================
bench_tile_cycles (workload, 8,192 terms)   1,320           intervals alternate 1,445 and 1,193
bench_wideband_tile_cycles (BAND = 16)      1,491           reported only
bench_short_groups_tile_cycles              1,626           one- and two-term groups, reported only
busy window                                 988,440 to 996,360 ns
idle window (link idle, rx_clk running)     997,720 to 1,000,700 ns
twelve runs together                        25.8 s          limit 40 s
coverage (lines, branches)                  passes          13 points in constant functions not counted
==========================================  ==============  =========================================

The tile interval alternates because the two intensity buffers are used in turn and the row and column passes of one
buffer overlap the compute of the next. The wideband interval is above the specification's estimate for 32 rows (1,387
cycles at C = 1,158). The specification sets no limit for a band wider than the workload's, and the cause of the
difference has not been analysed yet.

Faults found by the bench
-------------------------

======================  ============================================================  =========
run                     failing case                                                  fixed in
======================  ============================================================  =========
test=resets             a payload word taken as a header after a receive-domain reset  8283c96
                        in mid-frame (RX_ERRORS[31:16] rose by one)
test=core_reset_apb     a clk-register access cut by rst_n ended without pslverr, as   a818d23
                        the reset acknowledge toggle looked like an acknowledge
test=reset_random       rx_rst_n one cycle after a tile's last beat lost beat 511,     ecaeb5c
                        yet the slot was marked full and RX_GOOD counted it
======================  ============================================================  =========

Mutants
-------

The draw of 30 mutants over all modules and 20 in control logic passes its bars. The survivors of the last run are
listed below. None of them changes a value that the specification defines at a port, so no test can catch them. They
stay listed as weaknesses of the bench's reach, not of the design.

==================================================  ==========================================================
survivor                                            why no port shows it
==================================================  ==========================================================
``apb_bridge.held_write`` inverted at the start     APB holds ``apb_pwrite`` through the access, so the held
of an access                                        copy and the pin agree
lane clock-gate enable stuck at 1                   the gate only opens more often, which costs power
``tile_sched.gate_hold[1]`` stuck at 1              the partition clock stays open one cycle longer
``result_port.next_lane`` stuck at 1                the round-robin order changes the order of results, and
                                                    the top adds them modulo 2^16 in any order
==================================================  ==========================================================

A fifth survivor of an earlier draw (``term_store.quarters`` bit inverted in one partition) was answered with a test:
the terms and reset_random runs now hold split term words over computing tiles.
