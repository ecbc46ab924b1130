Clean-checkout ``make signoff`` run
===================================

Run release_1: ``make signoff THREADS=6`` from a fresh clone of commit 3eda1b6 with an empty HOME and an empty build
folder, started at 10:12 on 24 December beside the session's own top runs (8 threads). It rebuilds both levels to GDS,
eco stages included, runs the whole ``signoff run`` at each level and the project's own checks, and ends non-zero on
any failure.

============================  =========================================================================================
step                          result
============================  =========================================================================================
tcc_part, flow to finish       done by 11:00 (48 min)
tcc_part, signoff run          **SIGNOFF PASS** (29 checks pass; frozen, antenna, rebuilt, levels, faults not
                               applicable), done at 11:15
fuling_tcc, synthesis to       place 11:24, tree 11:32, global route 11:40 (setup -243.4 ps after the stage), detailed
finish                         route 12:30, eco 13:21, finish: setup -133.1 ps, hold -13.4 ps
fuling_tcc, signoff run        **SIGNOFF FAIL**, 22 pass (lvs and drc among them); open: slack (setup -133.1 ps at SS
                               on 27 endpoints, ``ctl_shift[4]`` to ``u_part3``; hold -13.4 ps at FF on 127 endpoints
                               in the result FIFOs), electrical (10 pins over 0.32 ns at SS), ir (VSS 2.55%), rtl (328
                               registers); failed: equiv, clocks, levels on the stale rows that commit 172b3dc removes,
                               and record, since its figures differ from those recorded at 3eda1b6
own checks                    pass: scan shift (both levels), reset unknowns, gather latency (limit 4), clock gating,
                              SLVT share 0.43%, summed IR 1.95%, idle power 1.30% (3.175 mW); fail: flat timing, setup
                              -258.9 ps at SS in func (``ctl_shift[4]`` into ``u_part3/shift_q[4]`` and
                              ``u_part2``), hold -13.4 ps at FF in func and in shift
verdict                       ``make signoff failed: fuling_tcc:signoff fuling_tcc:check-flat-timing``, exit 2, wall
                              time 4 h 2 min 35 s
============================  =========================================================================================

The top does not close in this run either, so release 1.0 is not marked: the release bars (``signoff run
--release``) apply only where both levels give SIGNOFF PASS.

Two findings of this run are open items. First, the top's results do not repeat between builds. This run used 6
threads, the session's build 8, and timing-driven global placement differs between runs, so the two tops read
-133.1 and -201.5 ps with different worst classes. The record check of one run then fails against the other's
figures. Second, flat timing reads the ``ctl_shift`` paths into the partitions 126 ps worse (-258.9 ps) than
sign-off does through the partition's timing views (-133.1 ps). The flat figure is the acceptance check. The cause
(the view's arc for ``ctl_shift`` against the copy's own wires and clock) has not been analysed.

Run release_2: ``make signoff THREADS=12`` from a fresh clone of commit 16add69 with an empty build folder, started at
14:51 on 25 December under ``nice 19`` beside the session's own top build, and given the first place for the
kernel's OOM killer.

============================  =========================================================================================
step                          result
============================  =========================================================================================
tcc_part, flow to finish       done by 15:52 (61 min)
tcc_part, signoff run          **SIGNOFF PASS** (29 checks pass; frozen, antenna, rebuilt, levels, faults not
                               applicable), done at 16:06
fuling_tcc, synthesis to       placement 16:15, tree 16:23, global route 16:42 (-261.8 ps, TNS -11.57 ns, hold -15.5
global route                   ps after repair; the session's build of the same files read -100.9 ps, grt_19)
fuling_tcc, detailed route     killed by the OOM killer at about 16:55, with two other detailed routes of the session
                               running; the recipe's loop then ran the top's checks on missing files, and the run
                               ended without a verdict
============================  =========================================================================================

The run shows again that the top's placement does not repeat between runs of the same files, and that a
clean-checkout run with the top's five rounds (about 5 h from the floorplan in the session's build, place_20 to
finish_14) and both sign-off runs does not fit in one session beside other work. Release 1.0 is not marked.


Run release_4: ``make signoff`` from a fresh clone of commit 839740e with an empty HOME and an empty build folder,
started at 01:28 on 26 December with the machine otherwise idle (CI ran beside it under ``nice 19``). This commit
runs every OpenROAD stage through ``flow/openroad.sh`` (fixed address-space layout, only the flow's variables),
pins the top's stages from placement at 12 threads, and runs the steps of ``make signoff`` side by side.

============================  =========================================================================================
step                          result
============================  =========================================================================================
RTL checks                    reset unknowns, gather latency (4 cycles), clock gating: pass, within 15 s, beside the
                              partition's flow
tcc_part, flow to finish       33.6 min (01:28 to 02:02); ``final.odb`` is byte-identical to the released partition's
                              (tcc_part_finish_3), which the plain openroad at 8 threads had built
tcc_part, signoff run         **SIGNOFF PASS** (29 checks pass, record 21 of 21: setup +12.2 ps, hold +5.6 ps), 20 min
                              beside the top's flow; scan shift passes
fuling_tcc, synthesis          25 s, beside the partition's flow
fuling_tcc, floorplan to      46 min (02:02 to 02:49): placement -37.8 ps (the released build -51.5 ps), tree -5.6 ps,
detailed route                global route with repair -287.9 ps (TNS -11.87 ns; the released build -100.9 ps), worst
                              paths in the intensity accumulator's FIFOs; detailed route 24 min, 0 violations
fuling_tcc, eco               stopped at 02:53 with GRT-0703 in its early setup repair (``eco_edits.tcl``): the first
                              buffer removal under the incremental global route found no segment of the merged route
                              at a pin
top's checks                  failed for want of the final files, except scan shift, which read a netlist written
                              from the placed database and passed; from 9032055 the scan checks of ``make signoff``
                              name the final netlists and fail without them
verdict                       ``make signoff failed: top-finish top-signoff ...``, exit 2 after 5,289 s (1 h 28 min)
============================  =========================================================================================

The stop is a fault of the flow that the released build's placement had not met. Run eco_fix_1 repeated it on the
run's ``eco_shift.odb`` and showed that without buffer removal the same repair goes from -182.2 to +1.6 ps; commit
36e64d8 repairs setup without buffer removal in the eco stage and the second round, as the third and fourth rounds
already did. The run was then resumed in its folder at 36e64d8:

Run release_4r: ``make signoff`` again in release_4's folder after ``git pull`` to 36e64d8, at 03:16 on 26 December.
Every stage up to ``eco_shift`` was up to date, so the top's flow went on from the eco stage on release_4's routed
database; the partition's sign-off and the RTL checks ran again.

============================  =========================================================================================
step                          result
============================  =========================================================================================
tcc_part                      up to date; signoff run **SIGNOFF PASS** again (29 checks, record 21 of 21), 19 min;
                              scan shift passes
fuling_tcc, eco stage to      156 min (03:16 to 05:52). Setup at SS on each round's extracted wires, and after its
finish                        repair on estimates: eco -255.8 to +1.6 ps; eco_round -93.8 to -12.6 ps; eco_wire -76.3
                              to -98.2 ps; eco_skew -83.6 to +1.6 ps; eco_slew -82.5 to -27.5 ps (its first route
                              attempt stopped at DRT-1231, the second reached 0 violations); eco_final -57.0 to +0.3
                              ps, hold +4.1 ps, 0 slew pins, 210 cells swapped. Each round's detailed route read 60 to
                              80 ps worse than its repair's estimate
fuling_tcc, own checks        scan shift, SLVT share (1.00%), idle power (1.29%, 3.156 of 244.635 mW) pass; flat
                              timing **fails** setup at SS in func by 1.2 ps (``ctl_term_words[0]`` into
                              ``u_part3/term_words_q[0]``; ``u_part2`` -0.1 ps), hold +18.3 ps there; SS shift, FF
                              func (setup +151.3 ps, hold +4.1 ps) and FF shift pass
fuling_tcc, signoff run        **SIGNOFF FAIL** on record alone: 29 checks pass, among them slack (setup +0.3 ps at SS,
                              hold +4.1 ps at FF), electrical, clocks (port skew 40.1 ps at SS), drc, lvs, routing,
                              ir (VDD 1.53%, VSS 1.38%, VDDPHY 1.85%, estimates), rtl, equiv and mutants; record fails
                              on setup_slack_ns (0.3 ps against the released 30.1 ps, beyond 20 ps); summed drop 1.88%
                              passes
verdict                       ``make signoff failed: top-signoff top-check-flat-timing``, exit 2 after 11,324 s
                              (3 h 9 min, 03:16 to 06:25)
============================  =========================================================================================

Both levels were built to GDS from a clean checkout, the partition byte for byte as released. The top's build
differs from the released one, as its placement did: it meets every bar of its sign-off run, but with 0.3 ps of setup
margin in sign-off and -1.2 ps in flat timing of both levels, so the record check (within 20 ps of the released
+30.1 ps) and the acceptance check fail. Release 1.0 stays the build of c860c83.

Measured times for a whole run at these commits: the partition 33.6 min, the top's synthesis beside it, the top from
floorplan to detailed route 46 min, its eco_shift 2 min, its six rounds and finish 156 min, the two sign-off runs and
the own checks beside them 32 min: about 4 h 30 min in all on this machine, which one session can hold when nothing
stops it. The flow now repeats in one folder (check-repeat-place); whether a whole second run gives this build's bytes
has not been run.

Run release_6: ``make signoff`` with an empty build folder on the files of commit a428e2c (RTL of 77b062d), in
the working folder on a new machine, in two parts: from 00:27 to 06:15 on 28 December, when the session ended
during the top's fifth round, and, as release_6r, ``make signoff`` again in the same folder on the same files from
06:39 to 08:50, with nothing else running. The first part started from af50bad, whose files for the partition's
stages up to routing and for the top's synthesis are those of a428e2c; every later stage read the files of a428e2c.
In release_6r every stage whose stamp matched (the partition's whole flow, the top's stages to eco_skew) was taken
as built, and the fifth round, which had written no database, ran again from its start; the partition's sign-off,
the top's sign-off and every own check ran in release_6r.

============================  =========================================================================================
step                          result
============================  =========================================================================================
RTL checks                    reset unknowns, gather latency, clock gating: pass, within 21 s (again in release_6r,
                              within 11 s)
tcc_part, flow to finish      42 min (00:27 to 01:09)
tcc_part, signoff run         **SIGNOFF PASS**, 29 checks pass, record 21 of 21 (setup +12.2 ps, hold +5.6 ps), 24 min;
                              scan shift passes; both again in release_6r with the same figures (27 min)
fuling_tcc, synthesis         34 s, beside the partition's flow
fuling_tcc, floorplan to      77 min (01:09 to 02:26): placement -156.0 ps, tree -78.2 ps, global route -313.7 ps
detailed route                before repair and -185.9 ps after it (TNS -12.66 ns), detailed route 31 min (peak
                              23.7 GB), 0 violations
fuling_tcc, eco stage         eco_shift 2 min; eco 36 min: ``a_q4`` moved 198.9 um as in the stage-by-stage build,
                              setup -186.2 to +20.5 ps on estimates, 0 violations after the full route
fuling_tcc, repair rounds     setup at SS as each round read its input's extracted wires, then its estimate after
                              repair: eco_round -33.9 to +13.5 ps; eco_wire -54.3 (after the shift hold repair) to
                              -28.0 ps; eco_skew -16.7 to +32.9 ps; eco_slew -28.7 ps, 28 cells out, 11 nets split
fuling_tcc, fifth round       in both parts alike: edits 3 min; incremental route attempt 1 stopped at DRT-1231 on
                              ``u_intensity_acc.u_ifft.u_row.bypass4[3]$_DFF_P_/D`` after 25 min (1,553 and 322
                              violations in its first two iterations); attempt 2, with that pin's net ``_01930_``
                              routed anew, stopped at DRT-1231 on ``u_rx_fifo.read_gray[4]$_SDFFE_PN0P_/SI`` after
                              22 to 26 min, the pin that stopped the first attempt of the stage-by-stage build too. In
                              release_6r attempt 3, with both nets routed anew, routed with 0 violations after 7
                              iterations (07:28 to 07:53), so the full route was not needed
fuling_tcc, last round and    eco_final read -22.4 ps at SS (``pix_ready``) and hold +7.9 ps on the fifth round's
finish                        extracted wires; the pixel registers' clock set 36.9 to 40.3 ps after the mean, 9 of 15
                              partition clock stages to the super-low threshold, 107 driver swaps: setup +5.2 ps at SS,
                              hold +4.9 ps at FF, 0 pins over the slew limit (07:59); finish and GDS to 08:01. The top
                              from the fifth round to GDS took 81 min in release_6r
fuling_tcc, signoff run       **SIGNOFF PASS**, 30 checks pass (29 and levels), record 28 of 28 against
                              ``runs/signoff.csv``, 49 min (08:01 to 08:50): setup +5.2 ps at SS
                              (``ctl_term_words[8]`` into ``u_part3``), hold +4.9 ps at FF (the pixel queue), port skew
                              40.3 ps at SS against 50 ps (``pix_data[0]``), clock pin slew 40.2 ps, electrical 0 pins
                              over in either mode at any corner, IR VDD 1.53%, VSS 1.38%, VDDPHY 1.85%, drc 0, lvs
                              passes, mutants 93.3% and 95% (survivors 12, 19 and 95 as before); the run with
                              ``--record`` on the same build (fuling_tcc_signoff_22, 44 min) gave SIGNOFF PASS with
                              the same figures and wrote them to ``runs/signoff.csv``
fuling_tcc, own checks        flat timing of both levels passes, 0 unconstrained endpoints (setup +10.6 ps at SS,
                              ``u_part3`` control inputs; the pixel inputs +30.2 ps; hold +4.9 ps at FF, the pixel
                              queue; shift +880.0 ps at SS); scan shift passes (4,961 to 4,966 flops a chain); SLVT
                              2.51% (5,042 of 201,040 cells); idle power 1.35% (3.32 of 245.6 mW, estimate); summed
                              drop 1.88% at most. ``make signoff passed``
============================  =========================================================================================

None of the legalization fallbacks that a428e2c adds ran in this build: every legalization found its sites with the
kept cells locked. The fifth round's first two attempts stopped at DRT-1231 on named pins, which the recipe handled
as before, and its third attempt routed clean.

A clean checkout of a428e2c in this folder thus builds and signs off both levels by ``make signoff``, here in two
invocations of 5 h 48 min and 2 h 11 min. Without the part of the fifth round that ran twice (04:56 to 06:15), a
whole build with both sign-off runs and the checks takes about 6 h 40 min here, of which the fifth round's three
route attempts take 70 min. The top's figures differ from those of the stage-by-stage build (finish_23, signoff_21:
setup +2.1 ps, hold +4.6 ps, port skew 44.2 ps; flat timing +5.6 ps) by less than the record check's bar, and its
margins are as thin: setup +5.2 ps in sign-off, hold +4.9 ps. A checkout in another folder or on another machine
places otherwise (det_2), so these figures need not repeat there, and whether the flow's stages meet there was not
run.

Release 1.0
===========

Release 1.0 is the build of commit c860c83: the partition of run tcc_part_finish_3 and the top of run
fuling_tcc_finish_19 (the stages to eco_skew_8 from the files of 826ea18, which c860c83 keeps, the fifth round
eco_slew_3 and the last round eco_final_10). Its figures are those of runs tcc_part_signoff_5 and
fuling_tcc_signoff_18 (``runs/signoff.csv``), flat_13, scan_10, vt_11, idle_9 and summed_ir_7, and its hand-off views
are those of run fuling_tcc_views_3.

============================  =========================================================================================
run                           result
============================  =========================================================================================
release_3 (tcc_part)          ``signoff run signoff/tcc_part.toml --release -j 5 --out build/signoff/tcc_part_release``
                              from 23:35 to 23:51 on 25 December, on the files of 9184050 (committed three minutes
                              after the start; the pending list empty): **SIGNOFF PASS**, 29 checks pass
                              (record: 21 figures equal to those recorded); frozen, antenna, rebuilt, levels, faults
                              not applicable
release_3 (fuling_tcc)        ``signoff run signoff/fuling_tcc.toml --release -j 9 --out
                              build/signoff/fuling_tcc_release`` from 23:35 to 00:06, on the same files: **SIGNOFF
                              PASS**, 30 checks pass
                              (record: 22 figures equal to signoff_18's; levels reads the partition's PASS); frozen,
                              antenna, rebuilt, faults not applicable
============================  =========================================================================================

Closed: both levels give SIGNOFF PASS with the release bars, on the 1.5:1 outline (441.36 x 303.60 um, partition
170.1 x 141.48 um), with an empty pending list; flat timing of both levels passes in func and shift at SS and FF with
every endpoint timed (flat_13: setup +12.1 ps at SS, hold +1.7 ps at FF); the project's own checks pass (scan shift,
reset unknowns, gather latency, clock gating, SLVT share 0.72%, idle power 1.29%, summed drop 1.88%). Figures that
rest on the kit's abstract, typical-only SRAM views or on the project's PHY views are estimates.

Open:

- The clean-checkout ``make signoff`` has not completed: release_1 (3eda1b6) ended with the top failing, release_2
  (16add69) lost the top's detailed route to the OOM killer. The flow from a clean checkout (about 1 h for the
  partition, about 5 h for the top with its five repair rounds, and both sign-off runs) does not fit in one session,
  and the released build was made stage by stage by make from committed files, not in one run.
- The top's placement did not repeat between runs: from byte-identical inputs it read -51.5 ps at 6 threads
  (place_20, the released build), -90.9 ps at 12 (release_2) and -26.7 ps at 4, and one run at 6 threads read
  -1,622.9 ps (place_rep_2). The cause beyond the thread count is the order of objects in memory, which followed the
  randomized address-space layout and the environment (det_1, det_2); from 0a5a736 every stage runs through
  ``flow/openroad.sh`` and two runs repeat (repeat_1 to repeat_4). The released build was made before that, so no
  rebuild can give its exact bytes; release_4 rebuilt the partition byte for byte, and its top placed otherwise.
- ``pix_ready``'s setup margin in flat timing is +12.1 ps at SS, the least of the top's port budgets.
- Two mutants survive sign-off's draw (``tile_sched.gate_hold[1]`` stuck at 1, caught by ``make
  check-clock-gating``; ``apb_bridge.held_write`` inverted, equivalent at the specified clocks).

Release bars on the build of b60e1f4
====================================

The build of the RTL of b60e1f4 from the files of 1e5db6e: the partition of run tcc_part_finish_4 and the top of run
fuling_tcc_finish_20, signed off in tcc_part_signoff_6 and fuling_tcc_signoff_19 (``runs/fuling_tcc_signoff.rst``).
Both release runs ran side by side at commit 8a0213e, each with its own ``--out``, on 26 December.

============================  =========================================================================================
run                           result
============================  =========================================================================================
release_5 (tcc_part)          ``signoff run signoff/tcc_part.toml --release -j 4 --out build/signoff_release/tcc_part``,
                              909 s: **SIGNOFF PASS**, 29 checks pass (record: 21 figures within its bar of
                              runs/signoff.csv); frozen, antenna, rebuilt, levels, faults not applicable
release_5 (fuling_tcc)        ``signoff run signoff/fuling_tcc.toml --release -j 8 --out
                              build/signoff_release/fuling_tcc``, 2,169 s: **SIGNOFF PASS**, 30 checks pass (record: 22
                              figures within its bar of signoff_19's; levels reads the partition's PASS); frozen,
                              antenna, rebuilt, faults not applicable
============================  =========================================================================================

Closed on this build: both levels give SIGNOFF PASS with the release bars and an empty pending list; flat timing of
both levels passes in func and shift at SS and FF with every endpoint timed (flat_14: setup +5.1 ps at SS, hold +5.3
ps at FF); the project's own checks on the layout pass (scan shift, SLVT share 2.14%, idle power 1.33%, summed drop
1.88%); ``make handoff`` wrote the views (fuling_tcc_views_4). The RTL checks (reset unknowns, gather latency, clock
gating) pass on the RTL of b60e1f4 at 8a0213e (run fuling_tcc_rtl_checks_1 in ``runs/runs.csv``: 0 unknown
control outputs, 4 cycles, 0 gate mismatches). Figures that rest on the kit's abstract, typical-only SRAM views or on the project's PHY views are
estimates.

Open: the setup margin of the top is +1.2 ps at SS in sign-off; the build was made stage by stage by make from
committed files in one folder, not by one clean-checkout ``make signoff``.
