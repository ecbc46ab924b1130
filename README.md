# Fuling-TCC

Fuling-TCC is the aerial-image renderer of a die-to-database reticle inspector's image computer. It takes each
32 x 32 mask-transmission tile as its spectrum over a receive PHY, forms the Hopkins sum of TCC(f+f', f') M(f+f')
M*(f') over a list of 8,192 precomputed terms for every intensity frequency, inverse-transforms the intensity spectrum
and streams 1,024 pixels of 16 bits. It is implemented in ASAP7 at 1.0 GHz as the top level `fuling_tcc` around four
copies of the hardened partition `tcc_part`, with 53 SRAM macros and the receive PHY macro `rx_phy`.

![Routed top level](doc/images/fuling_tcc_routed.png)

The design is **not signed off**. The partition `tcc_part` is: built again from synthesis with its final files from
its eco stage, its whole sign-off run at commit 2b3fc0e gives SIGNOFF PASS (27 checks pass, the rest not applicable;
setup +37.3 ps at SS, hold +5.7 ps at FF). The top `fuling_tcc` was routed clean, repaired by its eco stage and
routed clean again (run fuling_tcc_eco_1, commit 4064dab); its second sign-off run passed 19 checks and failed on
slack (setup -138.8 ps at SS on one scan link the ECO made, hold -10.1 ps at FF in func and -115.2 ps at SS in shift),
electrical, clocks and IR drop, with equiv and rtl open, and was cut off during drc by a machine shutdown, which also
lost that top's databases. The top is being built again from synthesis on the partition's signed-off views, with the
fixes those findings called for (scan chains through the partitions in the RTL, test_mode buffered, the channel's
VSS rail joined, the test clock muxes balanced in the tree stage, hold in shift with the port budgets in the eco
stage); at the commit of this README it has reached global route (run fuling_tcc_grt_8: setup -19.5 ps, hold -318.3 ps, not yet analysed; see Open items). The picture above is the
routed top of run fuling_tcc_drt_6, before the ECO; the routed partition is pictured in
[doc/images/tcc_part_routed.png](doc/images/tcc_part_routed.png), the placed top in
[doc/images/fuling_tcc_placed.png](doc/images/fuling_tcc_placed.png).

The RTL is frozen at commit acd0ccd. Later RTL changes need a reason from a report, a review or a failing test, and
CI runs coverage (90% of lines and branches) from that commit on. One change since: commit 2b3fc0e chains the
partitions' scan ports in the top's RTL (`scan_in` to `u_part0` to `u_part3`) and gates `scan_out` with
`test_mode`. Its reasons are the top's second sign-off run, whose equiv and rtl checks found the partitions'
`scan_in` pins rewired by the stitcher, and the bench's check that `scan_out` is 0 in func mode, which the final
netlist failed in the first run. The bench, coverage and mutants pass on it as before (1,320 cycles a tile, the
same four survivors).

## Targets and measured results

Figures come from the partition's sign-off run at commit 2b3fc0e (run tcc_part_signoff_2) and from the top after its
eco stage at commit 4064dab (run fuling_tcc_eco_1) and its second sign-off run at 4064dab, unless the run record names
another commit. The top's figures are those of the earlier build; the top now being built has none yet past its
tree. Every figure that
rests on the kit's abstract, typical-only SRAM views or on the project's PHY views is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, workload of 8,192 terms | 1,400 cycles a tile | 1,320 cycles | bench `test=workload`, `bench_tile_cycles` ([runs/bench.rst](runs/bench.rst)) |
| Throughput, band of 32 rows | stated in the specification (1,458 at C = 1,300) | 1,491 cycles | bench `test=wideband` |
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 ns | partition signed off, setup +37.3 ps (+32.8 ps at `ctl_done`); top -138.8 ps at SS on the scan link into `phy_eq[2]` that the eco stage made (earlier build); flat timing of both levels -165.4 ps (earlier build) | [runs/tcc_part_signoff.rst](runs/tcc_part_signoff.rst), [runs/fuling_tcc_signoff.rst](runs/fuling_tcc_signoff.rst), [runs/checks_impl.rst](runs/checks_impl.rst) |
| Hold at FF, 10 ps | 0 ps | partition +5.7 ps (SRAM `wd_in`); top -10.1 ps at FF in func (SRAM `wd_in`, 115 endpoints), -115.2 ps at SS in shift (APB inputs), earlier build | [runs/tcc_part_signoff.rst](runs/tcc_part_signoff.rst), [runs/fuling_tcc_signoff.rst](runs/fuling_tcc_signoff.rst) |
| Pixel port budget | 550 ps in and out | no pixel port path among the top's misses in the sign-off run; pixel registers within 10 ps of the mean clock arrival after the tree | [runs/fuling_tcc_cts.rst](runs/fuling_tcc_cts.rst) |
| APB budget | 4 ns in and out | met in func on the routed top; in shift the APB inputs miss hold by 115.2 ps | [runs/fuling_tcc_signoff.rst](runs/fuling_tcc_signoff.rst) |
| PHY capture at both corners, no exception | closed | no capture path among the misses of the top's sign-off run | [runs/fuling_tcc_signoff.rst](runs/fuling_tcc_signoff.rst) |
| Outline | about 1.5:1, PHY west, pixels east, APB north | 474.44 x 279.84 um, 1.70:1; sides as planned | [runs/fuling_tcc_place.rst](runs/fuling_tcc_place.rst) |
| Starting utilization | 52% | partition 52.1% (54.0% routed), top 52.3% outside the partition array | flow floorplan logs, sign-off |
| Channels between partitions | at most 12 um | 12 um | `flow/fuling_tcc/settings.mk` |
| Layers | partition M1-M6, top M7, M8/M9 power | partition routed on M2 to M6 with its supply pins on M6; top routed on M2 to M7 under its M8 and M9 grid | [runs/tcc_part_route.rst](runs/tcc_part_route.rst) |
| Static IR drop | 3% per rail (2.2% top, 0.8% partition) | partition 0.28% (estimate, SRAM power as stated); top 2.73% on VDD at `u_part0` and 17.9% on VSS along one channel rail (earlier build; that rail is now joined to the straps) | [runs/tcc_part_signoff.rst](runs/tcc_part_signoff.rst), [runs/fuling_tcc_signoff.rst](runs/fuling_tcc_signoff.rst) |
| SLVT share | at most 35% of cells | 0.42% of 199,822 cells (final netlists, four copies, top after fuling_tcc_eco_1) | [runs/checks_impl.rst](runs/checks_impl.rst) |
| Idle standard-cell power | at most 15% of full load | 1.39% of 247.6 mW (estimate: RTL activity on the routed netlists, top clock tree included) | [runs/checks_impl.rst](runs/checks_impl.rst) |
| Term fetch to both operands registered | at most 4 cycles without contention | 4 cycles | `make check-gather-latency` ([runs/checks_sim.rst](runs/checks_sim.rst)) |
| Control outputs after reset | none unknown | 0 of 101 (Icarus, four-state) | `make check-reset-unknowns` ([runs/checks_sim.rst](runs/checks_sim.rst)) |
| Scan chains | four, every chain shifts | partition 707 to 708 flops (routed netlist); top 4,952 to 4,957 (routed top after fuling_tcc_eco_1) | `make check-scan-shift` ([runs/checks_sim.rst](runs/checks_sim.rst)) |
| Partition clock pins | matched | spread 0.4 ps at SS and at FF (412.1 to 412.5 ps at SS, run fuling_tcc_cts_9) | [runs/fuling_tcc_cts.rst](runs/fuling_tcc_cts.rst) |
| Partition cells | 22,000 estimated, 44,000 planned in the limits | 31,864 after synthesis | [runs/tcc_part_signoff.rst](runs/tcc_part_signoff.rst) |
| Top cells | 16,000 estimated, 32,000 planned in the limits | 46,811 after synthesis, 59,319 routed | [runs/fuling_tcc_place.rst](runs/fuling_tcc_place.rst) |

`LANES` is 2. One lane gives 16,480 partition cells, nearer the 22,000 estimate than the 31,876 of two lanes, but a
single lane takes about 2,100 cycles a tile and would miss the 1,400-cycle throughput target, so the two-lane partition
is kept ([runs/lanes.rst](runs/lanes.rst)).

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's self-tests and the case check, `signoff run --only lock,design,bench,coverage` at both levels with
mutants at the top, the partition flow through placement with the floorplan and scan check and `signoff run --early`
on the placed database, and the top's synthesis, floorplan and placement with the same checks, the top reading
partition views written from the partition's placed database (`PART_STAGE=place`). From a clean checkout with an
empty HOME it took 27 minutes 47 seconds on this machine (commit 58cb591). A stage is redone when the content of its
inputs changes.

The full flow runs stage by stage: `make LEVEL=tcc_part finish` (synthesis to the final database, GDS, abstract and a
timing view a corner), then `make LEVEL=fuling_tcc finish`, which reads the partition's final views; at the top, global route with its
repair (`make LEVEL=fuling_tcc grt`) is a stage of its own ahead of detailed routing. `THREADS` sets
the thread count. The project's own checks are `make check-scan-shift`, `check-reset-unknowns`,
`check-gather-latency`, `check-flat-timing`, `check-vt-share` and `check-idle-power`
([runs/checks_sim.rst](runs/checks_sim.rst), [runs/checks_impl.rst](runs/checks_impl.rst)).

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

Every open item is listed in `signoff/pending` with its figure. In short:

- The top is being built again (commit 58cb591; tree run fuling_tcc_cts_12: setup +2.5 ps, hold +7.7 ps; global
  route fuling_tcc_grt_8: setup -19.5 ps, hold -318.3 ps at the stage's end, not analysed). Its detailed route, eco stage (with hold in shift from the whole shift SDC,
  `flow/eco_shift.tcl`, tried so far on the partition only), finish and sign-off are still to run; the rows below
  come from the earlier build at 4064dab, whose databases were lost.
- Top timing in the earlier build: setup -138.8 ps at SS on the scan link that the ECO's chain swap made (that swap is
  no longer needed); hold -10.1 ps at FF in func (SRAM `wd_in`) and -115.2 ps at SS in shift on the APB inputs; slew
  over 0.32 ns on 22 pins and clock-pin slew 85.5 ps at TT on one pin
  ([runs/fuling_tcc_signoff.rst](runs/fuling_tcc_signoff.rst)). The cause of the 20 ps by which sign-off read the
  SRAM inputs' hold worse than the eco stage has not been found.
- Top IR drop in the earlier build: 17.9% on VSS along the first rail of the horizontal channel (now joined to the
  straps, 75 via stacks where it had 7) and 2.73% on VDD at `u_part0`, against 2.2%; the second is not analysed.
- drc, lvs and levels have not reported on an eco'd top. An earlier drc and lvs run on the corrected GDS merge of the
  routed top before the ECO passed both.
- Equivalence and RTL checks of the top: the partitions' `scan_in` pins are now joined in the RTL; the 1,157
  registers that the rtl check found unpaired or different where synthesis recoded state machines are not analysed.
- In `shift`, OpenSTA disables the kit clock gate's `CLK` to `GCLK` arc while `SE` is 1, so endpoints behind gates
  (32,289 in flat timing of both levels after the ECO) get no clock in shift ([runs/checks_impl.rst](runs/checks_impl.rst)).
- The die is 1.70:1 against about 1.5:1, because the partition outline sets the width of the array.
- The top has 46,811 cells after synthesis against the 16,000 estimated, mostly the two transform engines.
- The wideband interval (1,491 cycles) is above the specification's estimate and has not been analysed.
- Four mutants survive in an earlier draw (the check passes); they are listed with the reason in
  [runs/bench.rst](runs/bench.rst).
