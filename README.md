# Fuling-TCC

Fuling-TCC is the aerial-image renderer of a die-to-database reticle inspector's image computer. It takes each
32 x 32 mask-transmission tile as its spectrum over a receive PHY, forms the Hopkins sum of TCC(f+f', f') M(f+f')
M*(f') over a list of 8,192 precomputed terms for every intensity frequency, inverse-transforms the intensity spectrum
and streams 1,024 pixels of 16 bits. It is implemented in ASAP7 at 1.0 GHz as the top level `fuling_tcc` around four
copies of the hardened partition `tcc_part`, with 53 SRAM macros and the receive PHY macro `rx_phy`.

![Routed top level on the 1.5:1 outline](doc/images/fuling_tcc_routed.png)

The design is **signed off at both levels**. The partition `tcc_part` gives **SIGNOFF PASS** on the 1.5:1 outline
(170.1 x 141.48 um): at commit 0ebb18d in run tcc_part_signoff_3 (setup +12.2 ps at SS, hold +5.6 ps at FF), at
25eb4eb after its timing views were rewritten (tcc_part_signoff_4), at a61e742 with the supply sources of the top's new
floorplan (tcc_part_signoff_5), and again from a clean checkout of 16add69 (release_2), with the same figures. The top
`fuling_tcc` stands on a 441.36 x 303.60 um die (1.454:1). It was built from the floorplan with the scan inputs above
`u_part0`'s scan pins (runs place_20 to eco_skew_8, files of 826ea18), then finished by two rounds on the routed
database: a fifth that splits the 19 nets whose routed wires ran too long for the slew limit past the PHY's keep-out
or round a partition, and routes only the nets that it changes among the kept wires (eco_slew_3), and a last one that
changes no wire, swapping cells for their variants of another threshold voltage only, among them 9 of the 12 stages
of the partitions' clock delay line, which brings the mean clock arrival over both levels earlier (eco_final_10,
finish_19, commit c860c83). On that build the top's whole sign-off run with `--record` (fuling_tcc_signoff_18) gives
**SIGNOFF PASS**: all 29 checks pass, among them slack (setup +30.1 ps at SS, hold +1.7 ps at FF, both modes, every
corner), electrical (no pin over the slew or capacitance limit), clocks (port skew 44.5 ps at SS against 50 ps, clock
pin slew 45.6 ps at TT against 60 ps), drc, lvs, routing, ir, rtl, equiv and mutants; and **flat timing of both
levels passes**, the specification's acceptance check (run fuling_tcc_flat_13: setup +12.1 ps at SS, hold +1.7 ps at
FF, in func and shift, every endpoint timed). The project's own checks pass on it (scan shift, SLVT share, idle
power, summed drop; runs scan_10, vt_11, idle_9, summed_ir_7). The picture above is the routed top of finish_19 (`make
LEVEL=fuling_tcc image IMAGE_STAGE=final`); the routed partition is pictured in
[doc/images/tcc_part_routed.png](doc/images/tcc_part_routed.png).

**Release 1.0** is this build, at commit c860c83 (record in [runs/release.rst](runs/release.rst)): `signoff run
--release` gives SIGNOFF PASS at both levels (run release_3: 29 checks at the partition, 30 at the top, each
recording the same figures as the signed-off runs), and `make handoff` built both levels' hand-off views from it
(run fuling_tcc_views_3). Open at release: the clean-checkout `make signoff` has not completed in one run, so that a
rebuild gives the released figures is not shown (Open items below).

The RTL is frozen at commit acd0ccd. Later RTL changes need a reason from a report, a review or a failing test, and
CI runs coverage (90% of lines and branches) from that commit on. One change since: commit 2b3fc0e chains the
partitions' scan ports in the top's RTL (`scan_in` to `u_part0` to `u_part3`) and gates `scan_out` with
`test_mode`. Its reasons are the top's second sign-off run, whose equiv and rtl checks found the partitions'
`scan_in` pins rewired by the stitcher, and the bench's check that `scan_out` is 0 in func mode, which the final
netlist failed in the first run.

## Targets and measured results

Figures of the partition come from its sign-off run at commit 0ebb18d (run tcc_part_signoff_3, `runs/signoff.csv`),
repeated at 25eb4eb (tcc_part_signoff_4), a61e742 (tcc_part_signoff_5) and from a clean checkout of 16add69
(release_2). Figures of the top come from its build on the 441.36 x 303.60 um outline at commit c860c83 (the stages
to eco_skew_8 from the files of 826ea18, which c860c83 keeps, the fifth round eco_slew_3 and the last round
eco_final_10): runs fuling_tcc_finish_19, fuling_tcc_signoff_18, fuling_tcc_flat_13 and the own checks recorded in
[runs/checks_impl.rst](runs/checks_impl.rst). Every figure that rests on the kit's abstract, typical-only SRAM views or
on the project's PHY views is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, workload of 8,192 terms | 1,400 cycles a tile | 1,320 cycles | bench `test=workload`, `bench_tile_cycles` ([runs/bench.rst](runs/bench.rst)) |
| Throughput, band of 32 rows | stated in the specification (1,491 with the wideband list) | 1,491 cycles | bench `test=wideband`; cause in [runs/bench.rst](runs/bench.rst) |
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 ns | partition +12.2 ps; top +30.1 ps at SS in func in sign-off (signoff_18), +26.8 ps in the flow (finish_19); flat timing of both levels +12.1 ps (`pix_ready` into the pixel queue; the partition groups +53.1 ps or more; flat_13), 0 unconstrained endpoints | [runs/fuling_tcc_signoff.rst](runs/fuling_tcc_signoff.rst), [runs/fuling_tcc_eco.rst](runs/fuling_tcc_eco.rst) |
| Hold at FF, 10 ps | 0 ps | partition +5.6 ps; top +1.7 ps at FF in func and in shift (signoff_18; flat timing +1.7 ps, flat_13) |  as above |
| Shift mode | every register timed | 0 unconstrained endpoints in shift at SS and FF at both levels (flat_13); shift setup passes at SS (+832.1 ps) | [runs/checks_impl.rst](runs/checks_impl.rst) |
| Pixel port budget | 550 ps in and out | setup +12.1 ps at SS, +152.1 ps at FF; hold +46.3 ps at SS, +29.2 ps at FF (flat_13); port skew 44.5 ps at SS against sign-off's 50 ps (signoff_18) | [runs/checks_impl.rst](runs/checks_impl.rst) |
| APB budget | 4 ns in and out | setup +5.15 ns at SS, hold +68.9 ps at FF in func (flat_13) | [runs/checks_impl.rst](runs/checks_impl.rst) |
| PHY capture at both corners, no exception | closed | `rx_capture` registers: setup +1.56 ns at SS, hold +11.2 ps at FF, no exception (flat_13; estimate, PHY views) | [runs/checks_impl.rst](runs/checks_impl.rst) |
| Outline | about 1.5:1, PHY west, pixels east, APB north | 441.36 x 303.60 um, 1.454:1, 133,997 um2 (goal at most 137,000); partition 24,066 um2 (goal at most 24,500); sides as planned, the scan inputs on the north edge above `u_part0` from a8b825e | `make check-floorplan` on the placed top (place_19, place_20) |
| Starting utilization | 52% | partition 51.9% (54.0% routed); top 51.1% outside the partition array (place_19) | flow floorplan logs |
| Channels between partitions | at most 12 um | 12 um | `flow/fuling_tcc/settings.mk` |
| Layers | partition M1-M6, top M7, M8/M9 power | partition routed on M2 to M6 with its supply pins on M6; top clock nets on M5 to M7, signals M2 to M7 | [runs/tcc_part_signoff.rst](runs/tcc_part_signoff.rst) |
| Static IR drop | 3% per rail (2.2% top, 0.8% partition) | partition 0.36% fed at the top's strap crossings (tcc_part_signoff_5); top VDD 1.53%, VSS 1.38%, VDDPHY 1.85% (signoff_18); top plus partition at each copy 1.88% at most (`make check-summed-ir`, summed_ir_7) (estimates) | [runs/checks_impl.rst](runs/checks_impl.rst) |
| SLVT share | at most 35% of cells | 0.72% (1,430 of 198,524, four copies; vt_11) | `make check-vt-share` |
| Idle standard-cell power | at most 15% of full load | 1.29% (3.16 of 244.7 mW) on the final databases of both levels with the top's clock tree (estimate; idle_9) | `make check-idle-power` ([runs/checks_impl.rst](runs/checks_impl.rst)) |
| Term fetch to both operands registered | at most 4 cycles without contention | 4 cycles | `make check-gather-latency` ([runs/checks_sim.rst](runs/checks_sim.rst)) |
| Control outputs after reset | none unknown | 0 of 101 (Icarus, four-state) | `make check-reset-unknowns` ([runs/checks_sim.rst](runs/checks_sim.rst)) |
| Clock gating rule | as specified | passes: partition, gather and lane gates closed between swaths (0 edges in the idle window) | `make check-clock-gating` ([runs/checks_sim.rst](runs/checks_sim.rst)) |
| Scan chains | four, every chain shifts | shift through all four on the final top: 4,951 to 4,956 flops a chain (scan_10) | `make LEVEL=fuling_tcc check-scan-shift` |
| Partition cells | 22,000 estimated, 44,000 in the limits | 31,864 after synthesis, 35,076 placed | [runs/tcc_part_signoff.rst](runs/tcc_part_signoff.rst) |
| Top cells | 16,000 estimated, 94,000 in the limits | 46,818 after synthesis | `build/fuling_tcc/reports/synth_stat.txt` |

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
the top's sign-off run, at 5c93391 in 17 minutes 30 seconds beside two flow runs of the top, at f0f831b in 9 minutes 12 seconds beside a detailed route of the top, at bd4870f in 9 minutes 51 seconds, and at 0b6cd82, with the repeat check, in 15 minutes 31 seconds under `nice 19` beside a flow run of the top at 12 threads. The top's timing-driven global
placement diverges in every run, and when the tool notices this late, placement takes about 8 minutes longer. A stage
is redone when the content of its inputs changes.

The full flow runs stage by stage: `make LEVEL=tcc_part finish` (synthesis to the final database, GDS, abstract and a
timing view a corner), then `make LEVEL=fuling_tcc finish`, which reads the partition's final views; at the top, global route with its
repair (`make LEVEL=fuling_tcc grt`) is a stage of its own ahead of detailed routing, and a second repair round
(`make LEVEL=fuling_tcc eco_round`), a third that splits long wires (`make LEVEL=fuling_tcc eco_wire`) and a fourth
that sets the pixel registers' clock branch to the mean clock arrival again and clocks the worst launch registers
earlier (`make LEVEL=fuling_tcc eco_skew`) follow the eco stage, each with a full detailed reroute. A fifth round
(`make LEVEL=fuling_tcc eco_slew`) takes out buffers that drive nothing, splits each net whose load's slew at SS is
over 280 ps with a buffer at the middle of its routed path, and routes only the nets that it changes and their
neighbours' nets among the kept wires; where the detailed router stops at DRT-1231 (a pin without an access point in
its window), the next attempt routes that pin's net anew too. The last round (`make LEVEL=fuling_tcc eco_final`)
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

`signoff/pending` lists no item: both levels give SIGNOFF PASS, and the project's own checks pass on the final
build. What is still open:

- The clean-checkout `make signoff` has not completed in one run. The spread between the top's runs had a cause
  beyond the thread count: the placer follows the order of objects in memory, which moved with the randomized
  address-space layout and with the environment, so that two runs of the top's first global placement from one
  database differed even at one thread (det_1). Every stage now runs OpenROAD through `flow/openroad.sh` (fixed
  layout, only the flow's variables), and two runs repeat (`make check-repeat-place`, repeat_1 to repeat_4); a
  checkout in another folder still places otherwise (det_2). The clean-checkout run release_4 (839740e) rebuilt the
  partition byte for byte with the released partition and signed it off with the recorded figures, but its top
  placed otherwise than the released build (global route -287.9 ps against -100.9 ps) and its eco stage stopped at
  GRT-0703 in the setup repair's buffer removal. Commit 36e64d8 repairs without buffer removal there, and the run,
  resumed in its folder (release_4r), finished the top: its sign-off run passes 29 checks (setup +0.3 ps at SS, hold
  +4.1 ps at FF, drc, lvs, ir) and fails record alone (setup 0.3 ps against the released 30.1 ps), the own checks
  pass except flat timing (setup -1.2 ps at SS in func, `ctl_term_words[0]` into `u_part3`), so `make signoff` ends
  non-zero. A whole run takes about 4 h 30 min ([runs/release.rst](runs/release.rst)). So a rebuild that gives the
  released figures is not shown, and the released build was made stage by stage by make from committed files before
  the fixed layout (the stages to eco_skew_8 at 826ea18, the fifth and last rounds at c860c83).
- The top's closure depends on its placement. On release_4's placement each round's detailed route read 60 to 80 ps
  worse than its repair's estimate, and only the last round's threshold swaps brought setup to +0.3 ps; that round
  times the partitions through their views, so it did not see the flat-timing miss into them (`ctl_term_words[0]`,
  -1.2 ps; release_4r).
- The margin of `pix_ready`'s setup paths in flat timing is +12.1 ps at SS (flat_13). Flat timing takes its reference
  register for the port budget nearest the mean over every register of both levels, the partitions' included, and
  reads those paths about 15 ps worse than the last round's session; the round buys the margin with the pixel
  registers 40.8 to 44.5 ps after the top's mean (sign-off allows 50 ps), the end registers of those paths at the
  super-low threshold and the partitions' clock made earlier. The path itself (`pix_ready` through 11 cells of the
  super-low threshold to the pixel queue) is not restructured.
- Mutants that survive the bench in sign-off's draw: the clock gate hold (`tile_sched.gate_hold[1]` stuck at 1),
  which `make check-clock-gating` catches outside sign-off, and `apb_bridge.held_write` inverted, which is
  equivalent at the specified clocks (signoff_9 to signoff_18; [runs/bench.rst](runs/bench.rst)).
