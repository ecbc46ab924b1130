# Fuling-TCC

Fuling-TCC is the aerial-image renderer of a die-to-database reticle inspector's image computer. It takes each
32 x 32 mask-transmission tile as its spectrum over a receive PHY, forms the Hopkins sum of TCC(f+f', f') M(f+f')
M*(f') over a list of 8,192 precomputed terms for every intensity frequency, inverse-transforms the intensity spectrum
and streams 1,024 pixels of 16 bits. It is implemented in ASAP7 at 1.0 GHz as the top level `fuling_tcc` around four
copies of the hardened partition `tcc_part`, with 53 SRAM macros and the receive PHY macro `rx_phy`.

![Routed top level on the 1.5:1 outline](doc/images/fuling_tcc_routed.png)

The design is **not signed off**. The partition `tcc_part` gives **SIGNOFF PASS** on the 1.5:1 outline (170.1 x
141.48 um): at commit 0ebb18d in run tcc_part_signoff_3 (setup +12.2 ps at SS, hold +5.6 ps at FF), at 25eb4eb after
its timing views were rewritten (tcc_part_signoff_4), and at a61e742 with the supply sources of the top's new
floorplan (tcc_part_signoff_5), with the same figures. The top `fuling_tcc` was built again from its floorplan on a
441.36 x 303.60 um die (1.454:1, commit 5117334): the partition array stands 4.32 um from the north and south edges,
where the old outline's 0.98 um band held the long wires that gave its worst paths and slew misses, and the column is
87 um. That build (runs place_19 to finish_9, with the fourth repair round's script of a8b825e) gives **SIGNOFF FAIL**
in its whole sign-off run with `--record` (run fuling_tcc_signoff_10): 26 checks pass, among them drc, lvs, routing,
ir, rtl and equiv, and the control paths into the partitions and the pixel port paths, which missed on the old
outline, pass. The clock check failed, with no pending row at the time (it has one now), and the rest of what fails
stands on the pending list: setup -157.0 ps at SS on one endpoint, `scan_in[3]` into `u_part0` (the scan inputs stood
above the west column, 330 um from the partition's scan pins); hold -4.0 ps at FF on one scan input; and slew over
the limit on one pin. The clock check read port skew of 64.6 ps on the pixel registers (limit 50) and clock pin slew
of 65.9 ps at TT (limit 60). Each has a fix committed that is not yet measured once routed: the scan inputs placed
above `u_part0`'s scan pins (a8b825e), the capture side of the fourth round switched off (7ba8e7f), and the pixel
branch's delay line set again on the extracted wires (826ea18). A build with all three was running when these figures
were recorded; its eco stage read +10.1 ps after repair (an estimate, before its later rounds). The picture above is the routed top of finish_9; the routed partition is pictured in
[doc/images/tcc_part_routed.png](doc/images/tcc_part_routed.png).

The RTL is frozen at commit acd0ccd. Later RTL changes need a reason from a report, a review or a failing test, and
CI runs coverage (90% of lines and branches) from that commit on. One change since: commit 2b3fc0e chains the
partitions' scan ports in the top's RTL (`scan_in` to `u_part0` to `u_part3`) and gates `scan_out` with
`test_mode`. Its reasons are the top's second sign-off run, whose equiv and rtl checks found the partitions'
`scan_in` pins rewired by the stitcher, and the bench's check that `scan_out` is 0 in func mode, which the final
netlist failed in the first run.

## Targets and measured results

Figures of the partition come from its sign-off run at commit 0ebb18d (run tcc_part_signoff_3, `runs/signoff.csv`),
repeated at 25eb4eb (tcc_part_signoff_4) and a61e742 (tcc_part_signoff_5). Figures of the top come from its build on
the 441.36 x 303.60 um outline with the files at commit 5117334 and the fourth round's script of a8b825e: runs
fuling_tcc_finish_9, fuling_tcc_signoff_10, fuling_tcc_flat_5 and the own checks recorded in
[runs/checks_impl.rst](runs/checks_impl.rst). Every figure that rests on the kit's abstract, typical-only SRAM views or
on the project's PHY views is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, workload of 8,192 terms | 1,400 cycles a tile | 1,320 cycles | bench `test=workload`, `bench_tile_cycles` ([runs/bench.rst](runs/bench.rst)) |
| Throughput, band of 32 rows | stated in the specification (1,491 with the wideband list) | 1,491 cycles | bench `test=wideband`; cause in [runs/bench.rst](runs/bench.rst) |
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 ns | partition +12.2 ps; top **-157.0 ps** on one endpoint, `scan_in[3]` into `u_part0` in func (signoff_10; -38.3 ps at TT); every other path passes; flat timing of both levels -176.4 ps on the same path, the control groups +20.7 ps (flat_5), 0 unconstrained endpoints | [runs/fuling_tcc_signoff.rst](runs/fuling_tcc_signoff.rst), [runs/fuling_tcc_eco.rst](runs/fuling_tcc_eco.rst) |
| Hold at FF, 10 ps | 0 ps | partition +5.6 ps; top **-4.0 ps** on `pix_data[15]`'s scan input in func and in shift (signoff_10, flat_5), from the fourth round's capture side |  as above |
| Shift mode | every register timed | 0 unconstrained endpoints in shift at SS and FF at both levels (flat_5); shift setup passes at SS (+798.5 ps) | [runs/checks_impl.rst](runs/checks_impl.rst) |
| Pixel port budget | 550 ps in and out | setup +0.5 ps at SS, +143.5 ps at FF; hold +34.8 ps at SS, +37.6 ps at FF (flat_5); port skew of the pixel registers 64.6 ps at SS against sign-off's 50 ps (signoff_10) | [runs/checks_impl.rst](runs/checks_impl.rst) |
| APB budget | 4 ns in and out | setup +5.14 ns at SS, hold +68.4 ps at FF in func (flat_5) | [runs/checks_impl.rst](runs/checks_impl.rst) |
| PHY capture at both corners, no exception | closed | `rx_capture` registers: setup +1.62 ns at SS, hold +10.5 ps at FF, no exception (flat_5; estimate, PHY views) | [runs/checks_impl.rst](runs/checks_impl.rst) |
| Outline | about 1.5:1, PHY west, pixels east, APB north | 441.36 x 303.60 um, 1.454:1, 133,997 um2 (goal at most 137,000); partition 24,066 um2 (goal at most 24,500); sides as planned, the scan inputs on the north edge above `u_part0` from a8b825e | `make check-floorplan` on the placed top (place_19) |
| Starting utilization | 52% | partition 51.9% (54.0% routed); top 51.1% outside the partition array (place_19) | flow floorplan logs |
| Channels between partitions | at most 12 um | 12 um | `flow/fuling_tcc/settings.mk` |
| Layers | partition M1-M6, top M7, M8/M9 power | partition routed on M2 to M6 with its supply pins on M6; top clock nets on M5 to M7, signals M2 to M7 | [runs/tcc_part_signoff.rst](runs/tcc_part_signoff.rst) |
| Static IR drop | 3% per rail (2.2% top, 0.8% partition) | partition 0.36% fed at the top's strap crossings (tcc_part_signoff_5); top VDD 1.53%, VSS 1.38%, VDDPHY 1.85% (signoff_10); top plus partition at each copy 1.88% at most (`make check-summed-ir`, summed_ir_5) (estimates) | [runs/checks_impl.rst](runs/checks_impl.rst) |
| SLVT share | at most 35% of cells | 0.63% (1,259 of 198,755, four copies; vt_5) | `make check-vt-share` |
| Idle standard-cell power | at most 15% of full load | 1.32% (3.22 of 244.7 mW) on the final databases of both levels with the top's clock tree (estimate; idle_5) | `make check-idle-power` ([runs/checks_impl.rst](runs/checks_impl.rst)) |
| Term fetch to both operands registered | at most 4 cycles without contention | 4 cycles | `make check-gather-latency` ([runs/checks_sim.rst](runs/checks_sim.rst)) |
| Control outputs after reset | none unknown | 0 of 101 (Icarus, four-state) | `make check-reset-unknowns` ([runs/checks_sim.rst](runs/checks_sim.rst)) |
| Clock gating rule | as specified | passes: partition, gather and lane gates closed between swaths (0 edges in the idle window) | `make check-clock-gating` ([runs/checks_sim.rst](runs/checks_sim.rst)) |
| Scan chains | four, every chain shifts | shift through all four on the final top: 4,951 to 4,956 flops a chain (scan_5) | `make LEVEL=fuling_tcc check-scan-shift` |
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
partition views written from the partition's placed database (`PART_STAGE=place`). The jobs run side by side with
about 10 threads in all (6 for each level's flow, 4 for the mutants, 2 for the partition's bench), and the time is
set by the partition's flow to placement followed by the top's. Measured from a clean clone of a2b4275 with this
change and an empty HOME, it took 11 minutes 26 seconds and 11 minutes 56 seconds in two runs on this machine beside
a flow run of the top, against 13 minutes 47 seconds with 8 threads for every job; at commit 263ab05 it passed in 11 minutes 50 seconds, at 850d3eb in 12 minutes 47 seconds, at b2a5dc0 in 15 minutes 19 seconds beside the top's sign-off run, at bdfee0a in 13 minutes 33 seconds beside
the top's sign-off run, and at 5c93391 in 17 minutes 30 seconds beside two flow runs of the top. The top's timing-driven global
placement diverges in every run, and when the tool notices this late, placement takes about 8 minutes longer. A stage
is redone when the content of its inputs changes.

The full flow runs stage by stage: `make LEVEL=tcc_part finish` (synthesis to the final database, GDS, abstract and a
timing view a corner), then `make LEVEL=fuling_tcc finish`, which reads the partition's final views; at the top, global route with its
repair (`make LEVEL=fuling_tcc grt`) is a stage of its own ahead of detailed routing, and a second repair round
(`make LEVEL=fuling_tcc eco_round`), a third that splits long wires (`make LEVEL=fuling_tcc eco_wire`) and a fourth
that sets the pixel registers' clock branch to the mean clock arrival again and clocks the worst launch registers
earlier (`make LEVEL=fuling_tcc eco_skew`) follow the eco stage, each with a full detailed reroute. A fifth round
(`make LEVEL=fuling_tcc eco_slew`) repairs slew and hold and routes only the nets that it changes, keeping every other
wire, and the last round (`make LEVEL=fuling_tcc eco_final`) changes no wire at all: it swaps cells for their
variants of another threshold voltage, which have the same size and pin shapes, to close setup on the final wires.
Both read their input's extraction from a session of their own, since extraction drops the detailed router's
patches from the database that it reads. `THREADS` sets the thread count. The project's own checks are `make check-scan-shift`, `check-reset-unknowns`,
`check-gather-latency`, `check-clock-gating`, `check-flat-timing`, `check-vt-share`, `check-idle-power` and
`check-summed-ir` ([runs/checks_sim.rst](runs/checks_sim.rst), [runs/checks_impl.rst](runs/checks_impl.rst)).
`make LEVEL=<level> views` collects a level's hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF,
SDC by mode, and at the top the PHY's views) in `build/<level>/handoff` (`make handoff` for both levels), and
`make signoff` builds both levels to GDS from a clean checkout, runs the whole `signoff run` at each and the
project's own checks, and fails unless every verdict is SIGNOFF PASS and every check passes.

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

Every open item is listed in `signoff/pending` with its figure and cause. In short:

- Top setup, -157.0 ps at SS on one endpoint (signoff_10): `scan_in[3]` into `u_part0`'s `scan_in` in func. The
  scan inputs stood on the north edge above the west column, 330 um from the partition's scan pins on its south edge,
  and the repairs strung ten repeaters on that wire. Commit a8b825e places them above `u_part0`'s scan pins, so that
  the wires run down across the partition on M7; not yet measured once routed. The misses of the old outline (-44.0
  ps on 33 endpoints, signoff_9: the control bus and the pixel port paths) pass on the new one; the attempts on them
  are recorded in `signoff/pending` and [runs/fuling_tcc_eco.rst](runs/fuling_tcc_eco.rst).
- Hold -4.0 ps at FF on `pix_data[15]`'s scan input, and in the clock check, clock pin slew of 65.9 ps at TT on 24
  pixel registers (limit 60): both from the fourth round's capture side, which hung the 85 pixel registers on one
  buffer; switched off at 7ba8e7f.
- Port skew 64.6 ps at SS on the pixel registers (limit 50): the tree stage balances their branch to the mean clock
  arrival on placement estimates, and once routed it ends 60 to 85 ps after it. Since 826ea18 the fourth round sets
  that branch's delay line again on the extracted wires (one stage out in an edit session on eco_wire_3's database:
  +38.3 to +12.7 ps); not yet measured once routed.
- Slew over 0.32 ns on 1 pin at SS and TT (0.325 ns), a repeater on the clock line along the horizontal channel; 8
  pins on the old outline.
- The clean-checkout `make signoff` run ([runs/release.rst](runs/release.rst), 4 h 3 min from 3eda1b6) fails on the top,
  and release 1.0 is not marked: the release bars are not applied while the top is open. That run is older than the
  fixes of this build, and the top's flow with its four repair rounds now takes about 4 h 30 min from the floorplan
  on 8 to 12 threads (place_19 to finish_9), so that a clean-checkout run with both sign-offs takes longer than a
  session.
- Mutants that survive the bench in sign-off's draw: the clock gate hold (`tile_sched.gate_hold[1]` stuck at 1),
  which `make check-clock-gating` catches outside sign-off, and `apb_bridge.held_write` inverted, which is
  equivalent at the specified clocks (signoff_9, signoff_10); signoff_8's draw also left the lane clock-gate enable stuck at 1,
  which the same own check catches ([runs/bench.rst](runs/bench.rst)).
- The top's hand-off views (`make LEVEL=fuling_tcc views`, run fuling_tcc_views_2) were built from the open top of
  finish_8 on the old outline (19 files with their manifest) and have not been built from finish_9.
