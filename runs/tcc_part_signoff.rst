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
