# Fuling-TCC

Fuling-TCC is the aerial-image renderer of a die-to-database reticle inspector's image computer. It takes each
32 x 32 mask-transmission tile as its spectrum over a receive PHY, forms the Hopkins sum of TCC(f+f', f') M(f+f')
M*(f') over a list of 8,192 precomputed terms for every intensity frequency, inverse-transforms the intensity spectrum
and streams 1,024 pixels of 16 bits. It is implemented in ASAP7 at 1.0 GHz as the top level `fuling_tcc` around four
copies of the hardened partition `tcc_part`, with 53 SRAM macros and the receive PHY macro `rx_phy`.

![Placed top level](doc/images/fuling_tcc_placed.png)

The design is **not signed off**. Both levels are synthesized at full size and placed on the designed floorplan, the
partition has a clock tree and has been detail-routed once with no violation (that stage then stopped at filler
insertion, since fixed, before it saved its database), and the testbench passes on the RTL. Routing to GDS and the whole
sign-off run are still open (see Open items).

## Targets and measured results

Figures come from the tree at commit 5630a91 unless the run record names another commit. Timing before routing uses ideal clocks or estimated
parasitics, and every figure that rests on the kit's abstract, typical-only SRAM views or on the project's PHY views is
an estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, workload of 8,192 terms | 1,400 cycles a tile | 1,320 cycles | bench `test=workload`, `bench_tile_cycles` ([runs/bench.rst](runs/bench.rst)) |
| Throughput, band of 32 rows | stated in the specification (1,458 at C = 1,300) | 1,491 cycles | bench `test=wideband` |
| Core clock at SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 ns | partition placed WNS +6.3 ps, after its clock tree +20.7 ps; top placed WNS +29.4 ps, TNS 0 (ideal clocks, commit 6062d37) | [runs/tcc_part_place.rst](runs/tcc_part_place.rst), [runs/tcc_part_cts.rst](runs/tcc_part_cts.rst), [runs/fuling_tcc_place.rst](runs/fuling_tcc_place.rst) |
| Hold at FF, 10 ps | 0 ps | partition +6.3 ps after its clock tree; top not built | [runs/tcc_part_cts.rst](runs/tcc_part_cts.rst) |
| Pixel port budget | 550 ps in and out | met at placement after the port registers moved east (-242 ps before) | [runs/fuling_tcc_place.rst](runs/fuling_tcc_place.rst) |
| APB budget | 4 ns in and out | constrained, sdc check passes in the early run; not timed on a routed top | CI early run |
| PHY capture at both corners, no exception | closed | not timed on a routed top | open |
| Outline | about 1.5:1, PHY west, pixels east, APB north | 474.44 x 279.84 um, 1.70:1; sides as planned | [runs/fuling_tcc_place.rst](runs/fuling_tcc_place.rst) |
| Starting utilization | 52% | partition 52.1%, top 52.3% outside the partition array | flow floorplan logs, CI |
| Channels between partitions | at most 12 um | 12 um | `flow/fuling_tcc/settings.mk` |
| Layers | partition M1-M6, top M7, M8/M9 power | set in the flow and held by the floorplan check; not routed at the top | `scripts/check_floorplan.tcl` |
| Static IR drop | 3% per rail (2.2% top, 0.8% partition) | not analysed | open |
| SLVT share | at most 35% of cells | 0% at placement | [runs/tcc_part_place.rst](runs/tcc_part_place.rst) |
| Idle standard-cell power | at most 15% of full load | not analysed; the bench prints the busy and idle windows | open |
| Term fetch to both operands registered | at most 4 cycles without contention | 4 cycles by construction (gather pipeline); no project check yet | open |
| Partition cells | 22,000 estimated, 44,000 planned in the limits | 31,876 after synthesis, 31,138 placed | [runs/tcc_part_place.rst](runs/tcc_part_place.rst) |
| Top cells | 16,000 estimated, 32,000 planned in the limits | 46,821 after synthesis (commit 6062d37) | [runs/fuling_tcc_place.rst](runs/fuling_tcc_place.rst) |

`LANES` is 2. One lane gives 16,480 partition cells, nearer the 22,000 estimate than the 31,876 of two lanes, but a
single lane takes about 2,100 cycles a tile and would miss the 1,400-cycle throughput target, so the two-lane partition
is kept ([runs/lanes.rst](runs/lanes.rst)).

## Building and testing

The test command, which CI runs from a clean checkout, is

    make ci

It runs the model's self-tests and the case check, `signoff run --only lock,design,bench` at both levels with mutants at
the top, the partition flow through placement with the floorplan and scan check and `signoff run --early` on the placed
database, and the top's synthesis, floorplan and placement with the same checks. It took 26 minutes 46 seconds from a
clean checkout on this machine. A stage is redone when the content of
its inputs changes. Single stages run as `make LEVEL=tcc_part place`, `make LEVEL=tcc_part cts` or `make
LEVEL=fuling_tcc place`, with `THREADS` setting the thread count.

The project needs these installed tools: `signoff` (the project's sign-off command), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, and the ASAP7 platform under `$FLOW_HOME`.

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

- Routing, GDS and the partition views: the partition has a clock tree, a global route with no overflow and one clean
  detailed route whose stage stopped at filler insertion; the top is placed. The routed databases, the finish stage and the whole `signoff run` at both levels are still to come.
- The project's own checks for flat timing across both levels, the scan shift simulation, the four-state reset
  simulation, idle power and the gather latency are not written yet.
- The die is 1.70:1 against about 1.5:1, because the partition outline sets the width of the array.
- The top has 46,821 cells against the 16,000 estimated, mostly the two transform engines (about 31,000 cells).
- Four mutants survive in the last draw (the check passes with them). None changes a value that the specification
  defines at a port; they are listed with the reason in [runs/bench.rst](runs/bench.rst).
