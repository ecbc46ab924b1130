Partition sign-off
==================

On the 170.1 x 141.48 um outline
--------------------------------

The partition was built again from synthesis on the new outline (runs tcc_part_place_3 to tcc_part_finish_2 in
``runs/runs.csv``): synthesis with the RTL's state encoding kept, 31,876 cells; placement +26.1 ps; tree +19.3 ps and
+6.7 ps hold with 2,608 hold buffers; detailed route with no violation in 13 min 19 s on 8 threads; the eco stage added
3 slew and 124 hold buffers and routed the block again with no violation in 13 min 55 s. The whole flow from
synthesis took 34 min 14 s.

The first finish stage wrote timing views whose mean clock arrival at SS was 176.6 ps and reported setup +118.4 ps and
hold -41.0 ps at FF, while the same wires read from the SPEF gave 279.2 ps, +12.2 ps and +4.1 ps. In this OpenROAD
version ``extract_parasitics`` does not annotate the timer, so the stage and the views had timed the block without
wire parasitics, and the top had balanced its tree to a partition latency of 201.3 ps where the routed block has
272.4 ps (``flow/view_latency.py`` on the new slow view). ``flow/extract.tcl`` now gives the cut layers the platform's
via resistances, writes the SPEF and reads it back for each corner, in the finish stage and in each view's session.

``signoff run signoff/tcc_part.toml -j 6 --record`` at commit 0ebb18d (run tcc_part_signoff_3) gives SIGNOFF PASS:
28 checks pass, and frozen, antenna, rebuilt, levels, faults and record have nothing to judge.

==================  ==================================================================
figure              value
==================  ==================================================================
setup, SS           +12.2 ps (+145.2 ps at FF)
hold, FF            +5.6 ps (+17.5 ps at SS)
shift               setup +8.10 ns, hold +5.6 ps, every register behind a clock gate timed
clock latency       278.9 ps, skew 36.1 ps, port skew 22.7 ps
placed cells        35,076 (29,558 logic cells)
utilization         54.0%
wire length         202,913 um
IR drop             0.25% fed at the M6 pins; 0.35% (2.46 mV) fed at the 806 crossings of the
                    top's M7 straps over copy u_part1 (``--only power,ir`` at b8bb3f6)
power               32.0 mW over the workload, 31.6 mW of it the SRAMs' stated power (estimate)
mutants             96.7%, control logic 95%
==================  ==================================================================

The project's flat timing of the partition alone (``make check-flat-timing FLAT_LEVEL=tcc_part``) on the same files
agrees: setup +12.2 ps at SS, hold +5.7 ps at FF on ``tl_data[1]`` into ``tl_data_q[1]``, no unconstrained endpoint in
either mode (``runs/checks_impl.rst``).

With the top's new floorplan (run tcc_part_signoff_5)
----------------------------------------------------

The top's floorplan of commit 5117334 (87 um column, 4.32 um north and south of the array) moves the top's M7 straps
0.6 um east over the partitions, so the partition's supply sources, the crossings of those straps with its M6 pins in
copy ``u_part1``, were written again by the top's grid stage (commit a61e742). ``signoff run signoff/tcc_part.toml -j 3
--record`` on the unchanged partition files gives SIGNOFF PASS again: 27 checks pass, and the drop is 0.36% on VDD and
on VSS (0.35% before). Its figures equal those recorded, and ``runs/signoff.csv`` is unchanged. The run was made from
a clone without the locked limits beside it, so its lock check was not applicable; ``signoff run --only lock`` in the
same clone with them linked passes.

On the 182.142 x 131.76 um outline
----------------------------------

``signoff run signoff/tcc_part.toml --record`` on the partition's final files (routed database, extracted
parasitics, GDS), commit 968bf05, 29 min on 5 jobs. Its figures are in ``runs/signoff.csv``.

Of 28 checks, 25 pass. Two stay open with their rows in ``signoff/pending``:

- slack: hold misses by 4.1 ps at FF and 0.8 ps at TT, on six endpoints in all, from ``scan_in[2]`` to the SI pin of
  a result FIFO flop. The port's minimum input delay is 0 from the mean clock arrival, and the flop's clock is later.
  Setup meets at every corner (+32.3 ps at SS) and hold meets everywhere inside the partition.
- electrical: slew over the 0.32 ns limit on 48 pins at SS (51 at FF), worst 0.412 ns at SS on ``_39510_/A``.

The record check failed on the first run only because the pending list still had a row for it. The earlier run of the
same day (before the unread ``test_mode`` was listed under ``[[allow]]``) also showed every other pending row of the
partition as stale, and those rows were removed.

==================  ================================
figure              value
==================  ================================
setup, SS           +32.3 ps
hold, FF            -4.1 ps (port), inside met
placed cells        34,716
utilization         54.0%
wire length         202,804 um, 328,584 vias
router violations   0
DRC                 0 (14,261 stock markers)
IR drop             0.28% (1.96 mV)
power               32.0 mW over the workload, of which 31.6 mW is the SRAMs' stated power (estimate)
coverage            100% of lines and branches
mutants             96.7% killed
==================  ================================

The own flat timing of the partition alone (``runs/checks_impl.rst``) read the same port hold miss, and 2.5 ps more
at the term bank's write data, which sign-off does not see.

Sign-off of the partition from its eco stage (SIGNOFF PASS)
-----------------------------------------------------------

The partition was built again from synthesis at commit 1b1e119, with its final files and views from the eco stage
(run tcc_part_eco_7, ``runs/tcc_part_eco.rst``). ``signoff run signoff/tcc_part.toml -j 5 --record``:

- first run (files of 1b1e119, 38 min): 25 checks pass; slack and electrical fail only on their ``signoff/pending``
  rows, which named no miss any more ("nothing fails under the pending row: remove the row"). The rows were removed.
- second run (commit 2b3fc0e, same files, 41 min): **SIGNOFF PASS tcc_part**, 27 checks pass, 7 not applicable
  (frozen, antenna, rebuilt, levels, goals, faults, record).

==================  =====================================================================================
figure              value (second run)
==================  =====================================================================================
setup, SS           +37.3 ps (register to register), +32.8 ps at the ``ctl_done`` output
hold                +5.7 ps at FF (term bank write data into ``u_term_store.g_bank[1]``'s SRAM ``wd_in``),
                    +18.3 ps at TT, +29.0 ps at SS (``scan_in[0]``); the same in shift
electrical          no pin over; worst slew 0.254 ns at SS (limit 0.32), worst load 11.8 fF (limit 23.0)
clock pins          worst slew 38.7 ps at TT (limit 60); port registers within 21.3 ps of the mean
IR drop             0.28% on VDD and 0.27% on VSS (1.96 mV), ideal supplies on the M6 pins (estimate, SRAM
                    power as stated)
power               32.0 mW over the workload at TT, 100% of pins annotated (estimate: SRAM power as stated)
DRC                 0 judged markers; the deck ran on 54 of 266 windows; 14,281 markers in 13 rules that stock
                    blocks break too
mutants             96.7% of all and 95% of control mutants caught
wire                203,008 um
==================  =====================================================================================

The hold misses at ``scan_in[2]`` and the 48 slew violations of the earlier sign-off are gone. The top has not yet
been signed off on this partition.
