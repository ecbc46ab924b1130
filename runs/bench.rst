Top-level bench, coverage and mutants
=====================================

The bench (``tb/fuling_tcc_tb.sv``) runs twelve times under ``signoff run signoff/fuling_tcc.toml --only
lock,design,bench,coverage,mutants``. A run may name several tests (``+test=stalls,long_stall``), which run in turn,
each from power-on with its own watchdog, since the design check allows twelve runs. The partition is tested in place
by the same bench through ``designs/tcc_part.json`` (instance ``dut.u_part0``, all four copies simulated).

Figures
-------

The figures below come from ``signoff run signoff/fuling_tcc.toml -j 3 --only lock,design,bench,coverage,mutants`` on
the RTL of commit 77b062d with the bench of 54952bc (run fuling_tcc_function_2). All five checks pass. Gate-level runs
of the top were not part of this run. The tile intervals are those of b60e1f4 (fuling_tcc_function_1), and the idle
window starts and ends 10 and 30 ns later (the cause was not traced).

==========================================  =======================  =========================================
figure                                      value                    note
==========================================  =======================  =========================================
bench_tile_cycles (workload, 8,192 terms)   1,320                    intervals alternate 1,435 and 1,204
bench_wideband_tile_cycles (BAND = 16)      1,491                    reported only, analysed below
bench_short_groups_tile_cycles              1,626                    one- and two-term groups, reported only
bench_tile_cycles_after_join and the rest   1,320                    after each link error, see below
busy window                                 988,440 to 996,360 ns
idle window (link idle, rx_clk running)     997,730 to 1,000,730 ns
coverage, lines                             100%                     1,117 of 1,117
coverage, branches                          100%                     468 of 468
mutants, all modules                        28 of 30                 bar 26, one more proved equivalent
mutants, control logic                      19 of 20                 bar 14, the lane gate enable survives
==========================================  =======================  =========================================

The tile interval alternates because the two intensity buffers are used in turn and the row and column passes of one
buffer overlap the compute of the next.

Wideband interval
-----------------

The wideband run gives 1,491 cycles a tile, where the specification had estimated 1,399. The bench may not look inside
the design, so the stages were counted in a copy of the RTL and bench at commit 0e0d94b, built with Verilator outside
the project with a probe module bound into the bench. It traced the tile scheduler's starts, ``ctl_done``, the states
of both intensity buffers, the row and column engines' start and release, each gather's advance and stall cycles, and
``res_ready``, in runs test=workload and test=wideband with seed 1. The figures are those of the steady state and
repeat exactly from tile to tile.

=================================================  ========  ========  ========  ========
one intensity buffer's cycle                       workload  workload  wideband  wideband
                                                   estimate  traced    estimate  traced
=================================================  ========  ========  ========  ========
C, tile start to its last result written           1,158     1,211     1,182     1,377
R, row pass start to column start                  366       386       542       562
L, column start to the buffer's next tile          1,074     1,042     1,074     1,042
buffer cycle, 2T                                   2,598     2,639     2,798     2,981
T                                                  1,299     1,320     1,399     1,491
=================================================  ========  ========  ========  ========

The traced intervals equal the bench's figures. The row pass has 50 cycles of latency rather than 30, and the column
engine frees its buffer at count 1,040, with 29 pixels still in its pipeline, rather than after its last pixel. These
two corrections nearly cancel (+20 and -32 cycles a buffer), so the difference is in C.

=====================================  ========  ========
partition 0, start to ``ctl_done``     workload  wideband
=====================================  ========  ========
term words                             1,024     1,024
gather stalls (bank conflicts)         114       138
waits for room in a result queue       19        183
fill and the last results              45        21
total                                  1,202     1,366
=====================================  ========  ========

The wideband list returns 814 results a tile (256 from partition 0) against the workload's 326. The top's
read-modify-write may not read the bank that the result two places ahead of it is writing, and in 384 cycles a tile
every waiting head is in that bank (115 on the workload), so there it takes one result every second cycle. Its FIFO for
partition 0 then holds ``res_ready`` low for 702 cycles a tile (88 on the workload), the result queues of partition 0
fill, and a term that closes a group waits for room. Partition 0 finishes last, 17 cycles after partition 3.

The design behaves as the interface states, so the specification's estimate was corrected (Cycle budget): one buffer's
cycle is C + 16 n + 1,092 cycles, and the wideband case's 1,491 cycles follow from its C of 1,377. No requirement
covers a band wider than the workload's. A result path at the top that takes a result every cycle within one bank
would leave partition 0 about as many room waits as partition 1 has now (20), which gives about 1,410 cycles, but that
is a change of the design and was not made. The estimate
comments that the case writer puts into ``tests/cases/wideband/params.txt`` (1,182 cycles) still leave out the waits
for result room.

Faults found by the bench
-------------------------

======================================  ===============================================================  =========
run                                     failing case                                                     fixed in
======================================  ===============================================================  =========
test=resets                             a payload word taken as a header after a receive-domain reset    8283c96
                                        in mid-frame (RX_ERRORS[31:16] rose by one)
test=core_reset_apb                     a clk-register access cut by rst_n ended without pslverr, as     a818d23
                                        the reset acknowledge toggle looked like an acknowledge
test=reset_random                       rx_rst_n one cycle after a tile's last beat lost beat 511,       ecaeb5c
                                        yet the slot was marked full and RX_GOOD counted it
test=stalls,long_stall                  pix_ready low for 1,000 cycles with 20 pixels of a tile left     b60e1f4
                                        lost the tile after next: one column_start moved both waiting
                                        buffers to their column pass
test=frames,sender_headers              two headers that the link corrupted left a sender that keeps     b60e1f4
                                        the sender rule stuck, since rejected headers were not released
test=core_reset_apb,core_reset_pslverr  a SHIFT access whose apb_pready rose after rst_n fell ended      b60e1f4
                                        with apb_pslverr = 0 (rst_n 39 to 41 ns into the access)
test=overflow,overflow_errors           a second overflowed frame or rejected header while the first     b60e1f4
                                        entry waited for room was not counted
test=resets,receive_release             a receive reset 12 ns after a frame's last word at the PHY       b60e1f4
                                        pins counted two releases for one kept tile
test=frames,...,split_frame             a frame split after word 1 for 3 cycles was released twice, the  77b062d
                                        sender started a fifth frame with pix_ready low and a tile was
                                        lost in the overflow
test=index,joined_frames                two joined frames left RELEASED one behind: 2,040 cycles a tile  77b062d
                                        after the join, and no release within 40 us after a second join
test=apb_reset,lost_frame               a frame lost whole left RELEASED one behind: 2,040 cycles a      77b062d
                                        tile after the loss
test=overflow,...,lost_two              2,040 cycles a tile after a third loss that followed two lost    77b062d
                                        in a row
test=terms,corrupted_header             a header with one complement bit flipped was accepted, giving    77b062d
                                        1,020 wrong pixels, and not counted in RX_ERRORS[31:16]
test=frames,...,frame_wrap              frame 255 lost: RELEASED rose by 2 for 3 frames started          77b062d
======================================  ===============================================================  =========

Link errors and the sender's count
----------------------------------

Before commit 77b062d a frame that the link split into two bursts was released twice, and two joined frames or a frame
lost whole left RELEASED one behind the frames started until a reset. Since the receiver cannot tell a split frame's
second burst from a corrupted header, nor see a frame lost whole, the header now carries the sender's frame number, and
a header that skips a number releases the skipped frame (interface, Sender rule). The six tests below were run on the
RTL of 0ef71e7 and on that of 77b062d with the bench of 54952bc; the intervals are the mean of the last six intervals
of the nine tiles after each error, from the first-pixel cycles as ``bench_tile_cycles``.

===========================  ==================================================  ==================================
test                         RTL of 0ef71e7                                      RTL of 77b062d
===========================  ==================================================  ==================================
split_frame                  split frame released twice, a fifth frame started   released once, five tiles out
                             with pix_ready low, one tile lost                   (splits after words 1, 382 and one
                                                                                 drawn at random)
joined_frames                2,040 cycles a tile after the join, no release      1,320 and 1,320 cycles a tile
                             within 40 us after the second join
lost_frame                   2,040 cycles a tile after the loss                  1,320
lost_two                     2,040 after a third loss that followed two in a     1,320 and 1,320, the sender taking
                             row                                                 back two frames at IDLE
corrupted_header             the frame accepted, 1,020 pixels wrong              rejected, released by the next
                                                                                 header; 1,320
frame_wrap                   RELEASED rose by 2 for 3 frames started             frame 255 released by frame 0
===========================  ==================================================  ==================================

The workload case has SHIFT 21, and ``split_frame`` uses the case ``small`` (TERM_WORDS 64), as no case has fewer term
words. Two frames lost in a row did not stop the stream on the old RTL either once the bench's sender took its count
back at IDLE, so ``lost_two`` failed there only at the loss that follows.

Mutants
-------

The draw of 30 mutants over all modules and 20 in control logic passes its bars. At b60e1f4 and at 77b062d it leaves
three survivors: ``apb_bridge.held_write``, ``tile_sched.gate_hold[1]`` and the lane clock-gate enable stuck at 1, which
an earlier draw had proved equivalent. Before the change below an earlier draw left ``result_port.next_lane`` as well.

``result_port.next_lane`` stuck at 1 in the logic of ``found`` (mutant 99, in ``u_part1``) is now caught by
test=short_groups. With it, a partition whose next lane is 0 finds no result while only lane 1 holds one, so lane 1 can
send only after lane 0 has sent. The short-groups list gives partition 1 174 results in lane 0 and 165 in lane 1 and
passed. The run now loads the same list a second time with the two terms of every word exchanged between the lanes,
which gives the same pixels, and sends three more tiles. Partition 1's lane 1 then holds more results than lane 0 can
release, the tile never completes, and the run fails with no slot released. The interface now states the round robin
and that neither lane waits for the other (``tcc_part``, Results).

======================================  =====================  ================================================
mutant                                  outcome                reason
======================================  =====================  ================================================
``tile_sched.gate_hold[1]`` stuck at 1  survives               The hold count reloads to 6 and never reaches 0,
(mutant 19)                                                    so the partition clock never stops. Nothing at a
                                                               port changes, only the power between swaths.
``apb_bridge.held_write`` inverted in   survives, equivalent   The flag is loaded right at the start of an
``if (start)`` (mutant 12)              at the specified       access and then inverted at every later ``pclk``
                                        clocks                 edge. The ``clk`` end reads it 2 to 3 ``clk``
                                                               cycles after the request toggles, inside the
                                                               first ``pclk`` cycle, and a deferred access is
                                                               issued two ``pclk`` edges after its start, when
                                                               the flag is right again.
lane clock-gate enable stuck at 1       survives at b60e1f4,   The lane's registers load more often, but its
(mutant 95)                             proved equivalent in   valid flags stay 0 and its sums and results load
                                        an earlier draw        only with a valid term.
======================================  =====================  ================================================

The gating rule that ``gate_hold`` serves is now stated in the specification (Clock tree). The bench cannot check it,
since a clock inside the design is not visible at a port and the design check refuses a bench that reaches inside the
design. A copy of the bench with ``dut.u_part0.clk`` in one condition failed the design check with ``bench/inside``. In
a copy of the RTL with ``gate_hold[1]`` forced to 1, the workload run passed while partition 0 got 1,005,639 clock
edges against 112,493 without the mutant. The rule's effect is on the power between swaths, which
``make check-idle-power`` measures. The project's own ``make check-clock-gating`` now checks the rule cycle by cycle
outside the bench and fails on this mutant, with 893,268 partition edges against the rule and 3,000 in the swath gap
(``runs/checks_sim.rst``, Clock gating). Sign-off's draw still counts the mutant as a survivor. The same check also
fails with the lane gate's enable tied to 1 (mutant 95).

For ``held_write``, a copy of the RTL with the mutant passed test=index, terms, resets, apb_reset and core_reset_apb
at 1.0 ns. With ``clk`` at 4 ns and at 5 ns the index run read TERM_ADDR wrong after the term load, and at 5 ns a
TERM_WORDS read ended with ``apb_pslverr``, while the unmutated RTL read both right. The specification fixes ``clk`` at
1.0 ns against ``pclk`` at 10 ns, so no run uses a core clock slower than about 3.3 ns, where the mutant would show.

A fifth survivor of an earlier draw (``term_store.quarters`` bit inverted in one partition) was answered with a test:
the terms and reset_random runs now hold split term words over computing tiles.
