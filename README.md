# Fuling-TCC

Fuling-TCC is the aerial-image renderer of a die-to-database reticle inspector's image computer. It takes each
32 x 32 mask-transmission tile as its spectrum over a receive PHY, forms the Hopkins sum of TCC(f+f', f') M(f+f')
M*(f') over a list of 8,192 precomputed terms for every intensity frequency, inverse-transforms the intensity spectrum
and streams 1,024 pixels of 16 bits. It is implemented in ASAP7 at 1.0 GHz as the top level `fuling_tcc` around four
copies of the hardened partition `tcc_part`, with 53 SRAM macros and the receive PHY macro `rx_phy`.

![Routed top level on the 1.5:1 outline](doc/images/fuling_tcc_routed.png)

Commit 77b062d changes the receive path of the top: each frame header carries the sender's frame number, so that
STATUS.RELEASED counts every frame that the sender starts once, also after a frame that the link splits, joins to
another, corrupts or loses whole (interface, Sender rule). The partition's files are unchanged. The figures below
come from `make signoff` with an empty build folder on the files of commit a428e2c (runs release_6 and its
resumption release_6r, [runs/release.rst](runs/release.rst)), which builds the partition from its unchanged files and
the top from synthesis. The eco stage moves a register that starts a setup miss far from its loads to them (here the
row engine's stage-4 select `a_q4`, which the placer puts 199 um from its loads), and estimates every net of the moved
register again where it now runs, so that the stage's slew repair buffers its scan enable and scan links as well as
its data nets. The last round reads setup +5.2 ps at SS and hold +4.9 ps at FF with no pin over the slew limit.

**Clean checkout.** `make signoff` with an empty build folder on the files of commit a428e2c passes: the first
invocation (release_6) built the partition and the top up to the top's fifth repair round and ended with the session
during that round, and a second `make signoff` in the same folder on the same files (release_6r) took every stage
whose stamp matched as built, ran the fifth round again from its start, and finished the top, with every sign-off run
and own check running in release_6r. It printed `make signoff passed`. The fifth round's first two incremental route
attempts stopped at DRT-1231 on named pins and its third routed with 0 violations. None of the fallbacks that a428e2c
adds for a layout other than the tuned one ran (legalization with every cell free or a wider reach after DPL-0036,
the full route after a failed incremental attempt). A whole build with both sign-off runs and the checks takes about
6 h 40 min on this machine. It was run in this folder only; a checkout in another folder places otherwise (det_2),
and how the flow's stages fare there was not run.

**The top is signed off on this build.** Its sign-off run in release_6r gives **SIGNOFF PASS**: 30 checks pass (29 and
levels), record 28 of 28 against `runs/signoff.csv`, among them slack (setup +5.2 ps at SS, `ctl_term_words[8]` into
`u_part3`; hold +4.9 ps at FF, in the pixel queue; both modes, every corner), electrical (no pin over the slew or
capacitance limit at any corner in either mode), clocks (port skew 40.3 ps at SS against 50 ps, clock pin slew
40.2 ps against 60 ps), drc, lvs, routing, ir, rtl, equiv, bench, coverage and mutants. The run with `--record` on the
same build, fuling_tcc_signoff_22, wrote these figures to `runs/signoff.csv`. **Flat timing of both levels passes**,
the specification's acceptance check (release_6r: setup +10.6 ps at SS, into `u_part3`'s control inputs; the pixel
inputs +30.2 ps; hold +4.9 ps at FF; func and shift, every endpoint timed), and the project's own checks pass on it
(scan shift, SLVT share, idle power, summed drop). `signoff/pending` is empty.

The build before it, made stage by stage in one folder from the files of commit aae730e (fuling_tcc_place_23 to
fuling_tcc_eco_final_14, fuling_tcc_finish_23), was signed off too: fuling_tcc_signoff_21 gave SIGNOFF PASS with setup
+2.1 ps at SS (`ctl_shift[2]` into `u_part3`), hold +4.6 ps at FF and port skew 44.2 ps, and flat timing passed
(fuling_tcc_flat_16: setup +5.6 ps at SS, `pix_ready` into the pixel queue), with the own checks passing (scan_13,
vt_14, idle_12, summed_ir_10). The two builds place the top otherwise, since the build folder's path is on the
heap (det_2), and from the eco stage on they differ by a428e2c's changes to the top's stages too.

The partition `tcc_part` gives **SIGNOFF PASS** on the 1.5:1 outline (170.1 x 141.48 um): at commit 0ebb18d in run
tcc_part_signoff_3 (setup +12.2 ps at SS, hold +5.6 ps at FF), at 25eb4eb (tcc_part_signoff_4), at a61e742
(tcc_part_signoff_5), from a clean checkout of 16add69 (release_2), rebuilt from the files of 9ea532a with the bench
of b60e1f4 (tcc_part_finish_4, tcc_part_signoff_6), with the bench and top RTL of 77b062d (tcc_part_signoff_7), and
rebuilt again on the new machine from the same files (tcc_part_finish_5, tcc_part_signoff_8: SIGNOFF PASS, 29 checks,
record 21 of 21; and again with `--record`, tcc_part_signoff_9: SIGNOFF PASS, 28 checks), each with the same
figures, and again in release_6 and release_6r. The picture above is the routed top of release_6r (`make
LEVEL=fuling_tcc image IMAGE_STAGE=final`); the routed partition is pictured in
[doc/images/tcc_part_routed.png](doc/images/tcc_part_routed.png).

An earlier build, the RTL of b60e1f4 from the files of commit 1e5db6e (place_21 to eco_final_11, finish_20), was
**signed off at both levels**: the top's whole sign-off run (fuling_tcc_signoff_19) gave SIGNOFF PASS with setup
+1.2 ps at SS and hold +5.3 ps at FF, and flat timing of both levels passed (fuling_tcc_flat_14: setup +5.1 ps at SS,
hold +5.3 ps at FF), with the own checks passing (scan_11, vt_12, idle_10, summed_ir_8).

**Release 1.0** is the build of the RTL before b60e1f4, at commit c860c83 (record in
[runs/release.rst](runs/release.rst)): `signoff run --release` gave SIGNOFF PASS at both levels (run release_3), and
`make handoff` built both levels' hand-off views from it (run fuling_tcc_views_3). That build's top signed off with
setup +30.1 ps at SS and hold +1.7 ps at FF (fuling_tcc_signoff_18) and flat timing +12.1 ps (fuling_tcc_flat_13).
On the build of b60e1f4 `signoff run --release` gives SIGNOFF PASS at both levels too (run release_5: 29 checks at the
partition, 30 at the top, each with its record within the bar), with the RTL checks passing on its RTL
(fuling_tcc_rtl_checks_1), and `make handoff` wrote both levels' hand-off views from it (fuling_tcc_views_4).

The RTL is frozen at commit acd0ccd. Later RTL changes need a reason from a report, a review or a failing test, and
CI runs coverage (90% of lines and branches) from that commit on. One change since: commit 2b3fc0e chains the
partitions' scan ports in the top's RTL (`scan_in` to `u_part0` to `u_part3`) and gates `scan_out` with
`test_mode`. Its reasons are the top's second sign-off run, whose equiv and rtl checks found the partitions'
`scan_in` pins rewired by the stitcher, and the bench's check that `scan_out` is 0 in func mode, which the final
netlist failed in the first run. Commit b60e1f4 changes five units of the top, each for a bench test that failed on
the RTL before it and passes after it ([runs/bench.rst](runs/bench.rst), Faults found by the bench):
`iacc_sequencer` (an engine takes only the buffer that it reads, the older tile first; test `long_stall`),
`tile_sched` and `rx_unpack` (a rejected header counts once in RELEASED; `sender_headers`), `apb_regs` (a
`clk`-register access answered in core reset ends with `apb_pslverr`; `core_reset_pslverr`), `rx_capture` (each
overflowed frame and rejected header gets its own FIFO entry; `overflow_errors`) and `tile_sched` (a receive reset in
the cycle in which a slot fills releases it once; `receive_release`). Commit a5c5226 bounds the receive FIFO's tags
and the bridge's held access to one core period again, with the reason derived in the constraints. Commit 77b062d
changes `rx_capture` (the header enters the FIFO as the frame's start entry, and the complement of its frame number is
checked), `rx_unpack` (the frame number check, and the release of a skipped number) and `tile_sched` (what RELEASED
counts), for the bench tests `split_frame`, `joined_frames`, `lost_frame`, `lost_two`, `corrupted_header` and
`frame_wrap`, each of which failed on the RTL before it (commit 54952bc; [runs/bench.rst](runs/bench.rst)).

## Targets and measured results

Figures of the partition come from its sign-off run at commit 0ebb18d (run tcc_part_signoff_3, `runs/signoff.csv`),
repeated in each partition sign-off run since, the last in release_6r. Figures of the top's layout come from its
build of the RTL of 77b062d on the 441.36 x 303.60 um outline by `make signoff` from an empty build folder on the
files of commit a428e2c (runs release_6 and release_6r; sign-off, flat timing and the own checks in release_6r,
[runs/release.rst](runs/release.rst)). The bench figures (throughput, coverage, mutants) come from the RTL of 77b062d
with the bench of 54952bc (fuling_tcc_function_2, and again in fuling_tcc_signoff_21 and release_6r), with the same tile intervals as at b60e1f4, and 1,320 cycles a tile again after each
link error of the bench (`bench_tile_cycles_after_join` and the others). Every figure that rests on the kit's
abstract, typical-only SRAM views or on the project's PHY views is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, workload of 8,192 terms | 1,400 cycles a tile | 1,320 cycles, and 1,320 after a split, joined, corrupted or lost frame | bench `test=workload`, `bench_tile_cycles`; tests `joined_frames`, `lost_frame`, `lost_two`, `corrupted_header` ([runs/bench.rst](runs/bench.rst)) |
| Throughput, band of 32 rows | stated in the specification (1,491 with the wideband list) | 1,491 cycles | bench `test=wideband`; cause in [runs/bench.rst](runs/bench.rst) |
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 ns | partition +12.2 ps; top +5.2 ps at SS in func in sign-off (release_6r, `ctl_term_words[8]` into `u_part3`) and in the flow (release_6r's eco_final); flat timing of both levels +10.6 ps (`u_part3`'s control inputs; the pixel inputs +30.2 ps; release_6r), 0 unconstrained endpoints | [runs/release.rst](runs/release.rst) |
| Hold at FF, 10 ps | 0 ps | partition +5.6 ps; top +4.9 ps at FF in func and in shift (release_6r's sign-off and flat timing, the pixel queue) |  as above |
| Shift mode | every register timed | 0 unconstrained endpoints in shift at SS and FF at both levels (release_6r); shift setup passes at SS (+880.0 ps) | [runs/release.rst](runs/release.rst) |
| Pixel port budget | 550 ps in and out | setup +30.2 ps at SS, +163.6 ps at FF; hold +29.7 ps at SS, +28.9 ps at FF (release_6r's flat timing); port skew 40.3 ps at SS against sign-off's 50 ps (release_6r's sign-off) | [runs/release.rst](runs/release.rst) |
| APB budget | 4 ns in and out | setup +5.15 ns at SS, hold +59.6 ps at FF in func (release_6r) | [runs/release.rst](runs/release.rst) |
| PHY capture at both corners, no exception | closed | `rx_capture` registers: setup +1.63 ns at SS, hold +12.0 ps at FF, no exception (release_6r; estimate, PHY views) | [runs/release.rst](runs/release.rst) |
| Outline | about 1.5:1, PHY west, pixels east, APB north | 441.36 x 303.60 um, 1.454:1, 133,997 um2 (goal at most 137,000); partition 24,066 um2 (goal at most 24,500); sides as planned, the scan inputs on the north edge above `u_part0` from a8b825e | `make check-floorplan` on the placed top (place_19, place_20, place_21) |
| Starting utilization | 52% | partition 51.9% (54.0% routed); top 51.1% outside the partition array (place_19); 50.5% with the RTL of b60e1f4 (place_21's floorplan log) | flow floorplan logs |
| Channels between partitions | at most 12 um | 12 um | `flow/fuling_tcc/settings.mk` |
| Layers | partition M1-M6, top M7, M8/M9 power | partition routed on M2 to M6 with its supply pins on M6; top clock nets on M5 to M7, signals M2 to M7 | [runs/tcc_part_signoff.rst](runs/tcc_part_signoff.rst) |
| Static IR drop | 3% per rail (2.2% top, 0.8% partition) | partition 0.36% fed at the top's strap crossings (tcc_part_signoff_8); top VDD 1.53%, VSS 1.38%, VDDPHY 1.85% (release_6r's sign-off); top plus partition at each copy 1.88% at most (`make check-summed-ir` in release_6r) (estimates) | [runs/release.rst](runs/release.rst) |
| SLVT share | at most 35% of cells | 2.51% (5,042 of 201,040, four copies; release_6r) | `make check-vt-share` |
| Idle standard-cell power | at most 15% of full load | 1.35% (3.32 of 245.6 mW) on the final databases of both levels with the top's clock tree (estimate; release_6r) | `make check-idle-power` ([runs/checks_impl.rst](runs/checks_impl.rst)) |
| Term fetch to both operands registered | at most 4 cycles without contention | 4 cycles | `make check-gather-latency` ([runs/checks_sim.rst](runs/checks_sim.rst)) |
| Control outputs after reset | none unknown | 0 of 101 (Icarus, four-state) | `make check-reset-unknowns` ([runs/checks_sim.rst](runs/checks_sim.rst)) |
| Clock gating rule | as specified | passes: partition, gather and lane gates closed between swaths (0 edges in the idle window) | `make check-clock-gating` ([runs/checks_sim.rst](runs/checks_sim.rst)) |
| Scan chains | four, every chain shifts | shift through all four on the final top: 4,961 to 4,966 flops a chain (release_6r) | `make LEVEL=fuling_tcc check-scan-shift` |
| Partition cells | 22,000 estimated, 44,000 in the limits | 31,864 after synthesis, 35,076 placed | [runs/tcc_part_signoff.rst](runs/tcc_part_signoff.rst) |
| Top cells | 16,000 estimated, 94,000 in the limits | 47,250 after synthesis (47,240 in release_6r's sign-off count), 60,736 placed | `build/fuling_tcc/reports/synth_stat.txt` |

`LANES` is 2. One lane gives 16,480 partition cells, nearer the 22,000 estimate than the 31,876 of two lanes, but a
single lane takes about 2,100 cycles a tile and would miss the 1,400-cycle throughput target, so the two-lane partition
is kept ([runs/lanes.rst](runs/lanes.rst)).

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's self-tests and the case check, `signoff run --only lock,design,bench,coverage` at both levels with
mutants at the top, the partition flow through placement with the floorplan and scan check and `signoff run --early`
on the placed database, and the top's synthesis, floorplan and placement with the same checks, the top reading
partition views written from the partition's placed database (`PART_STAGE=place`), and then the top's first global placement run twice from its supply grid's database, which must repeat (`check-repeat-place`). The jobs run side by side with
about 10 threads in all (6 for each level's flow, 4 for the mutants, 2 for the partition's bench), and the time is
set by the partition's flow to placement followed by the top's. Measured from a clean clone of a2b4275 with this
change and an empty HOME, it took 11 minutes 26 seconds and 11 minutes 56 seconds in two runs on this machine beside
a flow run of the top, against 13 minutes 47 seconds with 8 threads for every job; at commit 263ab05 it passed in 11 minutes 50 seconds, at 850d3eb in 12 minutes 47 seconds, at b2a5dc0 in 15 minutes 19 seconds beside the top's sign-off run, at bdfee0a in 13 minutes 33 seconds beside
the top's sign-off run, at 5c93391 in 17 minutes 30 seconds beside two flow runs of the top, at f0f831b in 9 minutes 12 seconds beside a detailed route of the top, at bd4870f in 9 minutes 51 seconds, at 0b6cd82, with the repeat check, in 15 minutes 31 seconds under `nice 19` beside a flow run of the top at 12 threads, and at b8d1482, with the five new bench tests and the new floorplan and grid checks, in 23 minutes 52 seconds under `nice 19` beside the top's flow at 12 threads on a machine with about 30% of its time stolen by its host, at 4b4ea76 in 40 minutes 30 seconds, the same way beside the top's detailed routing, at 471800b in 38 minutes 35 seconds beside the top's third repair round, at 775b1ef in 16 minutes 18 seconds beside the fifth round's detailed route, at 84b9694 in 15 minutes 40 seconds with nothing else running, and at 5f23295 in 18 minutes 43 seconds beside the top's detailed routing, at f8d8455 in 18 minutes 5 seconds under `nice 19` beside the partition's flow, at cd2af5e in 29 minutes 59 seconds under `nice 19` beside the top's eco stage, and at c277020 in 21 minutes 55 seconds under `nice 19` beside the top's third repair round. The top's timing-driven global
placement diverges in every run, and when the tool notices this late, placement takes about 8 minutes longer. A stage
is redone when the content of its inputs changes.

The full flow runs stage by stage: `make LEVEL=tcc_part finish` (synthesis to the final database, GDS, abstract and a
timing view a corner), then `make LEVEL=fuling_tcc finish`, which reads the partition's final views. At the top, the eco stage's own edits (`flow/fuling_tcc/eco_edits.tcl`) include moving a register that starts a setup miss to the centroid of its loads, where it stands over 60 um from them and its inputs have 300 ps of slack or more, with its clock pin on the nearest leaf of its clock domain (from commit cd2af5e), and every signal net of the moved register estimated again where it now stands, so that the stage's slew repair buffers its scan enable and scan links too (from commit c277020); global route with its
repair (`make LEVEL=fuling_tcc grt`) is a stage of its own ahead of detailed routing, and a second repair round
(`make LEVEL=fuling_tcc eco_round`), a third that can split long wires with repeaters (`make LEVEL=fuling_tcc
eco_wire`; with `ECOWIRE_SPLIT` = 0, as the build runs it, it lists them, splits none and repairs as the second
round does) and a fourth
that sets the pixel registers' clock branch to the mean clock arrival again and clocks the worst launch registers
earlier (`make LEVEL=fuling_tcc eco_skew`) follow the eco stage, each with a full detailed reroute. A fifth round
(`make LEVEL=fuling_tcc eco_slew`) takes out buffers that drive nothing, splits each net whose load's slew at SS is
over 280 ps with a buffer at the middle of its routed path, and routes only the nets that it changes and their
neighbours' nets among the kept wires; where the detailed router stops at DRT-1231 (a pin without an access point in
its window), the next attempt routes that pin's net anew, and every wire is routed anew on its guides after
`ECOSLEW_ROUTE_ATTEMPTS` (3) such attempts, or sooner when an attempt stops again at a pin already routed anew, at
DRT-0218 or with a net left open. The last round (`make LEVEL=fuling_tcc eco_final`)
changes no wire at all: it swaps cells for their variants of another threshold voltage, which have the same size and
pin shapes, to close setup on the final wires, to clock the pixel registers later and the partitions earlier, and it
reads its input's extraction from a session of its own, since extraction drops the detailed router's patches from
the database that it reads. `THREADS` sets the thread count of the checks; each stage's OpenROAD thread count is pinned in the level's settings (12 at the top from placement on, 8 in the partition), and every stage runs OpenROAD through `flow/openroad.sh`, which fixes the address-space layout and passes only the variables that the flow's scripts read: the placer's result follows the order of objects in memory, and with a randomized layout two runs of the top's first global placement from one database differed even at one thread (runs det_1, det_2). Through the wrapper the runs repeat (`make LEVEL=fuling_tcc check-repeat-place`, runs repeat_1 to repeat_4); a checkout in another folder still places otherwise, since the folder's path is on the heap too. The project's own checks are `make check-scan-shift`, `check-reset-unknowns`,
`check-gather-latency`, `check-clock-gating`, `check-flat-timing`, `check-vt-share`, `check-idle-power` and
`check-summed-ir` ([runs/checks_sim.rst](runs/checks_sim.rst), [runs/checks_impl.rst](runs/checks_impl.rst)).
`make LEVEL=<level> views` collects a level's hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF,
SDC by mode, and at the top the PHY's views) in `build/<level>/handoff` (`make handoff` for both levels), and
`make signoff` builds both levels to GDS from a clean checkout, runs the whole `signoff run` at each and the project's own checks, and fails unless every verdict is SIGNOFF PASS and every check passes; its steps run side by side where they do not wait for each other (the RTL checks and the top's synthesis beside the partition's flow, the partition's sign-off beside the top's flow, the top's sign-off beside its checks), each with its log and a status line of start, end and exit code in `build/make_signoff`.

The project needs these installed tools: `signoff` (the project's sign-off command), Yosys with read_slang, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, and the ASAP7 platform under `$FLOW_HOME`.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, pictures |
| `model/` | bit-accurate reference model, term list generator and case writer, with self-tests |
| `tests/cases/` | test vectors written by `model/make_cases.py` |
| `rtl/` | SystemVerilog of both levels, wrappers, macro models and the PHY stub |
| `tb/` | top-level testbench, PHY behavioural model and its feed package |
| `views/` | PHY LEF and Liberty, written by `views/rx_phy_views.py` |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one for each stage, and each level's settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the list of open items |
| `runs/` | table of runs and records of the runs that decided something |

## Open items

What is still open:

- The hand-off views (`make handoff`) have not been written from release_6r's build or from finish_23: those of `build/*/handoff` in the last
  record (fuling_tcc_views_4) are of the build of b60e1f4. Release 1.0 stays the build of c860c83.
- The top's margins are thin: setup +5.2 ps at SS in sign-off (release_6r, `ctl_term_words[8]` into `u_part3`) and
  +10.6 ps in flat timing (release_6r, `u_part3`'s control inputs; the pixel inputs +30.2 ps); hold +4.9 ps at FF in
  both (the pixel queue); port skew 40.3 ps at SS against 50 ps (`pix_data[0]`). The last round moves stages of the
  partitions' clock delay line to the super-low threshold while the top's setup stays positive in its session (9 of
  15 in this build), which takes setup margin from the partitions' control inputs, and sets the pixel registers'
  clock up to 45 ps after the mean to mend `pix_ready`'s setup (36.9 to 40.3 ps in this build), which takes port skew
  margin. In the stage-by-stage build (finish_23) the shift hold repair after the fourth round put a buffer on
  `pix_ready` (`hold19805`, 43.4 ps at SS in func), which the fourth round's own edit had taken off such paths before
  it (eco_skew_12).
- The fifth round's incremental route stops at DRT-1231 on pins of nets that it did not touch
  (`u_rx_fifo.read_gray[4]/SI` in fuling_tcc_eco_slew_8 and fuling_tcc_eco_slew_9, and in release_6 and release_6r
  after `u_ifft.u_row.bypass4[3]/D`); an attempt with those nets routed anew routed clean in fuling_tcc_eco_slew_9
  (second attempt) and release_6r (third attempt, 25 min), and each attempt takes 22 to 26 min here. Where every
  attempt stops, the round routes every wire anew, and that moved four pins of one net from under the split bound to
  321.1 ps in fuling_tcc_eco_slew_8, which the last round could not mend.
- The top's placement and tree repeated on a new machine to the picosecond (place_23, cts_22 against place_22,
  cts_21), but its global route did not (grt_22 -126.2 ps after repair against grt_21 -199.9 ps), so a rebuild
  elsewhere need not give the figures of a build here.
- The top's closure depends on its placement and on chance in its full reroutes. Each repair round that routes every
  wire again read worse than its estimate: on place_21 by 67 ps (eco_6), 44 ps (eco_round_4), 44 ps (eco_skew_10);
  eco_wire_8 read better (-30.6 ps against -42.7 ps on M2 estimates). Repeaters that split long wires made the routed
  paths slower in eco_wire_6 and eco_wire_7 (-178.7 and -189.2 ps against +39.1 ps), both where a repeater had to move
  along its path off the macros and where it stood at its point, so the build runs eco_wire without splits; the cause
  of the slow wire ahead of a repeater at its point (eco_wire_7, `net6114`: 74 ps where the whole wire took 49 ps) was
  not read further ([runs/fuling_tcc_eco.rst](runs/fuling_tcc_eco.rst)). The legalizer still finds no site for a few
  of the slew repair's buffers in eco_wire (DPL-0036 on two in eco_wire_8), and the round then legalizes with every
  cell free (15.3 um at most); in release_6 every legalization found its sites with the kept cells locked.
- The last round times the partitions through their views; flat timing of both levels is the acceptance check and
  passes on this build, but a miss into a partition that only flat timing sees would not be repaired by the flow
  (release_4r: `ctl_term_words[0]`, -1.2 ps).
- The clean-checkout `make signoff` passed in this folder only, and in two invocations: release_6 (a428e2c, an empty
  build folder) ended with the session during the top's fifth round, and release_6r, `make signoff` again in the same
  folder, resumed from the stamps and passed. A whole build from an empty folder takes about 6 h 40 min here, more
  than one session leaves after other work. Every stage runs OpenROAD through `flow/openroad.sh` (fixed address-space
  layout, only the flow's variables), two runs of the top's first global placement repeat (`make check-repeat-place`,
  repeat_1 to repeat_4), and the top's stages from floorplan to placement, run a second time in the same folder, gave a
  byte-identical placed database (place_21); a checkout in another folder still places otherwise (det_2), so a clean
  checkout elsewhere builds another layout, whose closure was not run. The fallbacks that a428e2c adds for such a
  layout (legalization after DPL-0036, the register move with a buffer that drives a port or nothing, the full route
  after a failed incremental attempt) did not run in release_6, so only the fifth round's loop among them was run, on a
  stub. The clean-checkout run release_4 with its resumption release_4r (36e64d8, the RTL before b60e1f4) had
  finished both levels with the top failing record alone (setup +0.3 ps against the released 30.1 ps) and flat timing
  at -1.2 ps ([runs/release.rst](runs/release.rst)).
- Flat timing takes its reference register for the port budget nearest the mean over every register of both
  levels, and `pix_ready`'s setup paths there are +30.2 ps at SS in release_6r (+5.6 ps in flat_16). The path itself (`pix_ready` through cells
  of the super-low threshold to the pixel queue) is not restructured.
- Mutants that survive the bench in sign-off's draw: the clock gate hold (`tile_sched.gate_hold[1]` stuck at 1) and,
  at b60e1f4, a lane's clock-gate enable stuck at 1, both of which `make check-clock-gating` catches outside sign-off,
  and `apb_bridge.held_write` inverted, which is equivalent at the specified clocks (fuling_tcc_function_1 and, at
  77b062d, fuling_tcc_function_2, fuling_tcc_signoff_21 and release_6r; [runs/bench.rst](runs/bench.rst)).
- Known weaknesses of the receive path and its status, found by reading the RTL and not changed: a payload word after
  a gap inside a frame that passes every header check (magic, length, complement and a frame number of N or N + 1,
  2^-47 for a random word) is taken as a header, and RELEASED can then run one frame ahead; a receive reset that loses
  a frame before it reaches a slot leaves it out of RELEASED until the sender takes its count back at IDLE, as the
  sender rule asks after any reset; IDLE does not see a frame still in `rx_capture` or in its pointer's synchronizer,
  so it can read 1 for a few cycles while a frame enters; the pending abort and notice counts of `rx_capture` wrap at
  2^16, which leaves the 16-bit and 8-bit counters as they would be. RELEASED never runs ahead in the bench, so the
  signed difference of the sender rule is not exercised, a header numbered N + 2 at the wrap from 255 to 0 is not
  sent, and the bench reaches the state in which both intensity buffers wait for the column pass by timing alone,
  since it may not look inside the design.
