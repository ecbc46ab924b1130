Clean-checkout ``make signoff`` run
===================================

Run release_1: ``make signoff THREADS=6`` from a fresh clone of commit 3eda1b6 with an empty HOME and an empty build
folder, started at 10:12 on 24 December beside the session's own top runs (8 threads). It rebuilds both levels to GDS,
eco stages included, runs the whole ``signoff run`` at each level and the project's own checks, and ends non-zero on
any failure.

============================  =========================================================================================
step                          result
============================  =========================================================================================
tcc_part, synthesis to finish  done by 11:00 (48 min)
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
tcc_part, synthesis to finish  done by 15:52 (61 min)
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

