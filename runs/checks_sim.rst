Simulation checks
=================

Three checks of the project's own run in simulation beside the sign-off bench. Each is a make target
(``scripts/sim_checks.mk``), works in ``build/checks`` and fails when its figure is off, when a tool fails or when the
run ends without its verdict line. Each was seen to fail once on a bad input, as recorded below.

=====================  ==========================================  ==========================  ==============  =======
check                  command                                     figure                      value           time
=====================  ==========================================  ==========================  ==============  =======
scan shift, partition  ``make LEVEL=tcc_part check-scan-shift``    ``scan_chain_<k>_length``   707 to 708      1.1 min
scan shift, top        ``make LEVEL=fuling_tcc check-scan-shift``  ``scan_chain_<k>_length``   4,952 to 4,957  3.8 min
four-state reset       ``make check-reset-unknowns``               ``reset_unknown_controls``  0               15 s
gather latency         ``make check-gather-latency``               ``gather_latency_cycles``   4               10 s
=====================  ==========================================  ==========================  ==============  =======

Scan shift
----------

The check reads the level's netlist: ``build/LEVEL/final.v`` once the finish stage has written it, else a netlist that
``scripts/scan_shift/write_netlist.tcl`` writes from ``build/LEVEL/place.odb`` into ``build/checks/scan_shift``. At the
top the partition's netlist is read as well, and all four instances use it. The databases are read as they stand and
are never make prerequisites, so the check starts no stage of the flow. ``SCAN_NETLIST_tcc_part`` and
``SCAN_NETLIST_fuling_tcc`` name other netlists.

The kit cells are modelled from their Liberty by Yosys (``read_liberty`` without ``-lib``). The clock gate, which the
Liberty gives as a state table, is written by hand in ``scripts/scan_shift/cells.v``, and cells without pins (fillers,
taps) are left out of the copies of the netlists that Verilator reads. The SRAMs use ``rtl/macros`` and the PHY its
stub. Verilator simulates the netlist with zero delay in ``shift`` (``test_mode`` and ``scan_en`` at 1), so every
register runs on ``clk`` through the test clock muxes and the clock gates' test enables.

The bench shifts a pseudo-random pattern into all four chains for the longest expected chain plus 512 cycles and
searches for the delay and polarity at which ``scan_out[k]`` repeats ``scan_in[k]`` over every later cycle. It runs
twice, from two random start states with two patterns. Each chain must match at exactly one delay, equal to its length
from the stitching in ``flow/scan_chains.tcl`` (the level's own scan flops cut into four equal chains, then chain k of
each partition), with the polarity of that length, since every link runs from QN to SI and inverts. An open SI pin, a
cell without a model or a chain that matches nowhere fails the check.

=====  ================================  =================================================
chain  partition, ``final.v`` (routed)   top, ``place.odb`` with the routed partition
=====  ================================  =================================================
0      707                               4,952
1      708                               4,957
2      707                               4,953
3      708                               4,957
=====  ================================  =================================================

The routed partition holds 2,830 scan flops and the placed top 8,499 of its own, so each top chain is 2,124 or 2,125 of
the top's flops and then 707 or 708 in each of the four partitions. The partition's placed database gave the same
lengths as its routed netlist, and an earlier placed top (8,451 own flops) gave 4,940, 4,945, 4,941 and 4,945. A copy of
the partition's netlist in which one flop's SI was moved to the input of the flop before it failed::

    run 1 chain 0: found [(706, 0)] (delay, polarity), expected [(707, 1)]

At the top, a netlist written from an older placed database (8,446 own scan flops), placed before the chains were
stitched through the partitions, failed on every chain, since each ended at ``scan_out`` after the top's own flops::

    run 1 chain 0: found [(2111, 1)] (delay, polarity), expected [(4939, 1)]

On the routed top after its eco stage (run fuling_tcc_eco_1, commit 4064dab: ``final.v`` of both levels, the scan
outputs behind their AND gates with test_mode), ``make LEVEL=fuling_tcc THREADS=4 check-scan-shift`` first failed
before simulating, since ``scripts/scan_shift/cells.v`` had a model only for ICGx1 and the routed top has ICGx3 and
ICGx4 gates::

    no model for ICGx3_ASAP7_75t_R (\u_intensity_acc.u_ifft.u_column_gate.u_icg)
    SCAN SHIFT FAIL

With models for the kit's other clock gates (the same function as ICGx1) it passed: 4,952, 4,957, 4,953 and 4,957
flops, as on the placed top.

Four-state reset
----------------

Yosys converts the top's RTL, the partitions included, to plain Verilog (``read_slang``, ``proc``, ``pmuxtree``,
``memory_collect``, ``opt_clean``) with no initial values. The wrappers ``clock_gate``, ``clock_mux``, ``reset_sync``,
``sync_bit`` and ``rx_fifo_ram`` and the macro models stay as written. Icarus runs it with an idle PHY whose ``rx_clk``
runs at 2 ns (``scripts/reset_unknowns/rx_phy_idle.sv``), so every register and memory starts at X. The resets start
unknown, all three are asserted together for 50 ns and released, CTRL.RX_EN is written to 1, and then ``rst_n``,
``presetn`` and ``rx_rst_n`` are each asserted alone for 50 ns, 1.5 us apart. From the first release to the end, 101
controls are sampled on every falling edge of ``clk``: the ports ``apb_pready``, ``apb_pslverr``, ``pix_valid``,
``pix_last`` and ``scan_out``, the top's reset, status, valid, ready, start, done, pop, bank enable and write enable
signals, and in each partition ``ctl_done``, ``res_valid``, ``res_ready``, the boundary reset, the gather's term and
spectrum reads, busy and operand valid, and the lanes' busy flags. At the end READY and IDLE must both be 1.

No control was unknown (``reset_unknown_controls`` 0). A copy of ``pix_out`` without the reset of its skid buffer's fill
count, given with ``RESET_REPLACE``, failed with 7 unknown controls, among them::

    60.0 ns: pix_valid unknown

Gather latency
--------------

A Verilator bench of ``tcc_part`` at RTL loads 64 term words over the term load bus, a spectrum into slot 0 and starts
one tile with ``res_ready`` high. Every word's four requests meet no bank conflict: each bank is asked for one word at
most, and about a quarter of the words repeat an operand. The bench stamps each term read of the gather (a new word, not
a repeated read) and the first cycle in which its operands stand in the operand registers with ``operand_valid``, and
checks both lanes' operands against the spectrum (operand b through its Booth recoding). The figure is the largest
difference over the 64 words.

The largest was 4 cycles, the specification's limit. With ``GATHER_LIMIT=3`` the check failed::

    GATHER LATENCY FAIL (limit 3)

Partition built again (tcc_part_eco_7)
--------------------------------------

``make LEVEL=tcc_part check-scan-shift`` on the partition's final netlist from its eco stage (commit 27558df):
SCAN SHIFT PASS, chains of 707, 708, 707 and 708 flops.
