Top-level sign-off, first whole run
===================================

``signoff run signoff/fuling_tcc.toml -j 10 --record`` on the routed top (tree run fuling_tcc_cts_9, global route
fuling_tcc_grt_6, detailed route fuling_tcc_drt_6, all from commit 7cfd478; the run itself at 965c952, whose
changes to 7cfd478 are records only) took 96 min 15 s, drc 5,756 s of it. The partition views are those of the routed
partition (``runs/tcc_part_signoff.rst``). Verdict: SIGNOFF FAIL, 7 checks pass (lock, size, design, bench, coverage,
mutants, goals). Placement, macros, grid, routing, antenna, corners, parasitics, sdc, constrained, exceptions,
rebuilt and record failed only on rows of ``signoff/pending`` that named no open miss any more ("remove the row"),
so they pass as checks; those rows are gone.

=============  ==============================================================================================
check          finding
=============  ==============================================================================================
slack          setup -63.0 ps at SS in func (``u_core_reset.stable`` to the datapath gate's ENA, 25 of 17,904
               endpoints); hold -13.9 ps at SS, -41.7 ps at TT and -86.5 ps at FF in func (scan links, 218
               endpoints at FF); in shift -514.8 ps at SS on APB inputs into their registers (105 endpoints)
clocks         clock-pin slew 109.3 ps at TT against 60 ps on 24 of 8,511 pins (pixel registers)
electrical     slew over 0.32 ns on 46 pins at SS, worst 0.669 ns at the test clock mux's select inverter
gatesim        every final-netlist run stops at the bench's check that ``scan_out`` is 0 in func mode; in the
               netlist the tail flop of each chain drives it. The runs on the synthesised netlist pass
power, ir      not measured, since the workload run fails on the final netlist for the same check
equiv          the partitions' ``scan_in`` pins differ from the synthesised netlist (the chains join them)
rtl            1,157 of 7,899 registers' next states and 114 macro inputs differ; not analysed yet
structure      ``apb_paddr[0]``, ``apb_paddr[1]`` and ``apb_penable`` unread and not listed under [[allow]]
crossings      chain 0 goes from ``phy_eq[2]`` (pclk) straight into ``u_part0`` scan_in[0] (clk)
drc, lvs       ``u_part1`` to ``u_part3`` (MY, MX, R180) are not at their places in the merged GDS; 69 of 71 drc
               items fail, with rules that stock blocks do not break; lvs did not trace
levels         the partition's whole run has slack and electrical open
=============  ==============================================================================================

The own flat timing of both levels (``runs/checks_impl.rst``) read -63.0 ps setup at SS and -86.5 ps hold at FF in
func, as sign-off did, and -491.5 ps hold at SS in shift against sign-off's -514.8 ps.

What follows from these: the bench's ``scan_out`` check holds only for the RTL, whose ``scan_out`` the
specification ties low; the GDS merge places mirrored partitions wrongly; the tree stage's shift repair leaves out
the port delays, so the APB input holds in shift were never repaired; the chain order must keep a ``clk`` flop
before the partitions; and the routed top needs the eco stage, which routed the partition clean in eco_5
(``runs/tcc_part_eco.rst``).
