Partition sign-off
==================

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
