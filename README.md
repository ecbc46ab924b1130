# Fuling-TCC

Fuling-TCC is the aerial-image renderer of a die-to-database reticle inspector's image computer. It takes each
32 x 32 mask-transmission tile as its spectrum over a receive PHY, forms the Hopkins sum of TCC(f+f', f') M(f+f')
M*(f') over a list of 8,192 precomputed terms for every intensity frequency, inverse-transforms the intensity spectrum
and streams 1,024 pixels of 16 bits. It is implemented in ASAP7 at 1.0 GHz as the top level `fuling_tcc` around four
copies of the hardened partition `tcc_part`, with 53 SRAM macros and the receive PHY macro `rx_phy`.

![Routed partition and placed top level](doc/images/tcc_part_routed.png)

The design is **not signed off**. The partition `tcc_part` is routed to GDS, and its whole sign-off run passes 25
of its 28 checks: hold misses by 4.1 ps at FF on one scan input, and 48 pins exceed the slew limit. The top is placed
with every setup path met and has a clock tree and a global route without overflow, but timing on that route misses
by far (see Open items), so the top has no routed database, no GDS and no sign-off run beyond the early checks. The placed top is
pictured in [doc/images/fuling_tcc_placed.png](doc/images/fuling_tcc_placed.png).

The RTL is frozen at commit acd0ccd. Later RTL changes need a reason from a report, a review or a failing test, and
CI runs coverage (90% of lines and branches) from that commit on.

## Targets and measured results

Figures come from the tree at commit 0c8cc66 (the partition's sign-off run at 968bf05) unless the run record names
another commit. Timing before routing uses estimated parasitics, and every figure that rests on the kit's abstract,
typical-only SRAM views or on the project's PHY views is an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, workload of 8,192 terms | 1,400 cycles a tile | 1,320 cycles | bench `test=workload`, `bench_tile_cycles` ([runs/bench.rst](runs/bench.rst)) |
| Throughput, band of 32 rows | stated in the specification (1,458 at C = 1,300) | 1,491 cycles | bench `test=wideband` |
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 ns | partition signed-off setup +32.3 ps; top placed +31.2 ps (ideal clocks), after its tree -75.4 ps on the partitions' `scan_out` paths | [runs/tcc_part_signoff.rst](runs/tcc_part_signoff.rst), [runs/fuling_tcc_place.rst](runs/fuling_tcc_place.rst), [runs/fuling_tcc_cts.rst](runs/fuling_tcc_cts.rst) |
| Hold at FF, 10 ps | 0 ps | partition -4.1 ps at `scan_in[2]`, met inside; top after its tree -69.3 ps on scan links | [runs/tcc_part_signoff.rst](runs/tcc_part_signoff.rst), [runs/fuling_tcc_cts.rst](runs/fuling_tcc_cts.rst) |
| Pixel port budget | 550 ps in and out | met at placement and after the tree | [runs/fuling_tcc_place.rst](runs/fuling_tcc_place.rst) |
| APB budget | 4 ns in and out | constrained, sdc check passes in the early run; not timed on a routed top | CI early run |
| PHY capture at both corners, no exception | closed | repaired for hold in the tree stage; not timed on a routed top | open |
| Outline | about 1.5:1, PHY west, pixels east, APB north | 474.44 x 279.84 um, 1.70:1; sides as planned | [runs/fuling_tcc_place.rst](runs/fuling_tcc_place.rst) |
| Starting utilization | 52% | partition 52.1% (54.0% routed), top 52.3% outside the partition array | flow floorplan logs, sign-off |
| Channels between partitions | at most 12 um | 12 um | `flow/fuling_tcc/settings.mk` |
| Layers | partition M1-M6, top M7, M8/M9 power | partition routed on M2 to M6 with its supply pins on M6; the top's grid reaches M9 | [runs/tcc_part_route.rst](runs/tcc_part_route.rst) |
| Static IR drop | 3% per rail (2.2% top, 0.8% partition) | partition 0.28% (estimate, SRAM power as stated); top not analysed | [runs/tcc_part_signoff.rst](runs/tcc_part_signoff.rst) |
| SLVT share | at most 35% of cells | 0.26% (placed top, partition after its tree, four copies) | [runs/checks_impl.rst](runs/checks_impl.rst) |
| Idle standard-cell power | at most 15% of full load | 0.76% of 219 mW (estimate: RTL activity on the placed netlists, no top clock tree) | [runs/checks_impl.rst](runs/checks_impl.rst) |
| Term fetch to both operands registered | at most 4 cycles without contention | 4 cycles | `make check-gather-latency` ([runs/checks_sim.rst](runs/checks_sim.rst)) |
| Control outputs after reset | none unknown | 0 of 101 (Icarus, four-state) | `make check-reset-unknowns` ([runs/checks_sim.rst](runs/checks_sim.rst)) |
| Scan chains | four, every chain shifts | partition 707 to 708 flops (routed netlist); top 4,952 to 4,957 (placed top at 9ae7559, routed partition) | `make check-scan-shift` ([runs/checks_sim.rst](runs/checks_sim.rst)) |
| Partition clock pins | matched | spread 0.2 ps at SS and at FF (412.2 to 412.4 ps at SS) | [runs/fuling_tcc_cts.rst](runs/fuling_tcc_cts.rst) |
| Partition cells | 22,000 estimated, 44,000 planned in the limits | 31,864 after synthesis, 34,716 routed | [runs/tcc_part_signoff.rst](runs/tcc_part_signoff.rst) |
| Top cells | 16,000 estimated, 32,000 planned in the limits | 46,821 after synthesis | [runs/fuling_tcc_place.rst](runs/fuling_tcc_place.rst) |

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
empty HOME it took 27 minutes 25 seconds on this machine (commit 9ae7559). A stage is redone when the content of its
inputs changes.

The full flow runs stage by stage: `make LEVEL=tcc_part finish` (synthesis to the final database, GDS, abstract and a
timing view a corner), then `make LEVEL=fuling_tcc route`, which reads the partition's final views. `THREADS` sets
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

- The top has no routed database, GDS, flat timing or whole sign-off run. Its first two global routes did not
  converge, because nets between the west column and the partitions were routed straight over a partition, where
  only the vertical M7 passes. With those nets buffered at the mouth of the horizontal channel the global route
  converged with no overflow (run fuling_tcc_grt_4), but setup there reads -819.9 ps at SS on long detours through
  the channels, so the floorplan of the channels and of the result FIFOs is to be reworked before detailed routing
  ([runs/fuling_tcc_route.rst](runs/fuling_tcc_route.rst)).
- After the top's tree, setup misses by 75.4 ps on the partitions' `scan_out` paths against the 400 ps functional
  scan budget, and hold by up to 69.3 ps on scan links between gated and ungated registers, which repair left
  ([runs/fuling_tcc_cts.rst](runs/fuling_tcc_cts.rst)).
- Partition: hold at `scan_in[2]` (-4.1 ps at FF) and slew on 48 pins. The eco stage meant to repair such misses on
  the routed database has no working reroute yet ([runs/tcc_part_eco.rst](runs/tcc_part_eco.rst)).
- In `shift`, OpenSTA disables the kit clock gate's `CLK` to `GCLK` arc while `SE` is 1, so 3,972 of the
  partition's endpoints behind gates get no clock in shift and are not timed by the flow or the own flat timing
  ([runs/checks_impl.rst](runs/checks_impl.rst)).
- The idle power figure (0.76%) comes from the placed top without its clock tree; the top's ungated trunk is not in it.
- The die is 1.70:1 against about 1.5:1, because the partition outline sets the width of the array.
- The top has 46,821 cells against the 16,000 estimated, mostly the two transform engines (about 31,000 cells).
- The wideband interval (1,491 cycles) is above the specification's estimate and has not been analysed.
- Four mutants survive in the last draw (the check passes with them). None changes a value that the specification
  defines at a port; they are listed with the reason in [runs/bench.rst](runs/bench.rst).
