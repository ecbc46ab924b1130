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

drc and lvs on the corrected GDS merge
--------------------------------------

``signoff run signoff/fuling_tcc.toml --only drc,lvs`` on the same routed top (fuling_tcc_drt_6) with the GDS merged
again after the stream's LEF paths were made absolute (commit 12f2dbe): both checks passed as checks and failed the
run only on the ``signoff/pending`` rows written for the misplaced partitions, which were then removed. Its drc report
drew 269 of 1,344 windows; its 195,104 markers lie in rules that the kit's stock blocks break too.

Second run, after the eco stage
-------------------------------

``signoff run signoff/fuling_tcc.toml -j 10 --record`` at commit 4064dab on the top of run fuling_tcc_eco_1
(``runs/fuling_tcc_eco.rst``). The run was cut off while drc was running, when the machine running it was shut
down: it has no verdict and left no row in ``runs/signoff.csv``. What the checks had reported by then:

=============  ==============================================================================================
check          finding
=============  ==============================================================================================
pass           lock, size, structure, bench, design, coverage, placement, grid, parasitics, corners, crossings,
               gatesim, constrained, exceptions, sdc, macros, power, mutants, routing
slack          setup -138.8 ps at SS in func on the scan link that the eco stage's chain swap made
               (``u_intensity_acc.u_ifft.u_column.s4_y[12]`` to ``phy_eq[2]`` SI), 12 endpoints; hold -10.1 ps at
               FF in func (115 endpoints, SRAM ``wd_in``) and -0.3 ps at TT; hold -115.2 ps at SS in shift on the
               APB inputs (51 endpoints), whose port delays the eco stage's shift repair leaves out
electrical     slew over 0.32 ns on 22 pins at SS, worst ``phy_eq[2]`` SI 1.013 ns and the ``test_mode`` net after
               its new buffer (0.597 ns at TT); 59.6 fF against 46.1 fF on ``s4_y[12]`` QN. The eco stage's
               ``repair_design`` saw the edited nets with no wire (EST-0027)
clocks         clock-pin slew 85.5 ps at TT (at most 60 ps) on 1 of 8,511 pins, ``u_intensity_acc.pixel_data[12]``:
               the eco stage's buffer stands at the centroid of a leaf whose registers lie 160 um apart
ir             static drop 2.73% on VDD at ``u_part0`` and 17.9% (125 mV) on VSS along the rail at y = 136.08 um,
               the first row of the horizontal channel above the lower partitions, from x 120 to 260 um, which
               reaches the grid only far away
equiv          the 16 partition ``scan_in`` pins differ from the synthesised netlist; [[inserted]] names ports
               only ("matches no port" when given a macro pin)
rtl            1,157 of 7,899 registers unpaired or different: synthesis recoded state (``u_rx_capture.state``
               has three flops for a two-bit enum; ``u_rx_unpack.phase`` and the receive FIFO pointers' top bits
               have no partner). Declaring ``rx_phy`` a black box changed nothing
others         drc, lvs, levels and the rest had not reported when the run was cut off
=============  ==============================================================================================

The gatesim, power, crossings and structure checks that failed in the first run passed: the scan outputs are gated by
``test_mode``, a ``clk`` flop stands ahead of each partition's scan input, and the unread APB inputs are listed.
What follows: the eco stage must estimate the edited nets' wires before its repair, its shift hold repair must keep
the port delays, the chain order wants the partitions' scan inputs fed from a top ``clk`` flop without a long link,
the channel's edge VSS rail needs its own strap connection, and leaf buffers must serve clusters of nearby pins.

Run signoff_3: the top on the 1.5:1 outline (files at 3eda1b6, database of finish_3)
-------------------------------------------------------------------------------------

``signoff run signoff/fuling_tcc.toml -j 8 --record``, 31 min (drc 1,843 s): **SIGNOFF FAIL**, 22 checks pass, among
them lvs (7 of 7), drc (3 of 3), routing, grid, crossings, gatesim, mutants, corners, constrained, exceptions and sdc.

==========  ============================================================================================================
check       result
==========  ============================================================================================================
slack       setup -201.5 ps at SS in func (62 of 17,902 endpoints, 4.173 ns in all), ``u_rmw.return_bank[1]`` to
            ``g_fifo[2].u_fifo.head_data[5]``; hold -2.8 ps at FF in func (1 endpoint); hold -6.4 ps at FF in shift
            (4 endpoints, ``apb_pwdata[30]`` to ``u_apb_bridge.held_wdata[30]``)
electrical  slew over 0.32 ns on 24 pins at SS (worst ``g_fifo[2].u_fifo.head_data[5]`` D, 0.503 ns), 14 at TT,
            10 at FF; ``scan_out[0..3]`` meet logic with no port buffer
ir          VSS 2.55% (17.9 mV) at ``u_phy`` (25.08, 152.62); VDD within 2.2%
rtl         328 of 8,122 registers' next states differ; 564 RTL and 708 netlist registers unpaired, the printed names in
            the transform's delay lines
equiv       passes its items; failed only on the stale open-item row of the old outline (removed)
clocks      passes its items; failed only on the stale row (removed): no clock pin is over 60 ps at TT
levels      passes its items; failed only on the stale row (removed)
==========  ============================================================================================================

Figures written to ``runs/signoff.csv``: 158.5 mW (the partitions counted with their own 32.0 mW each), 506,544 um of
wire, 8,397.8 um2 of top cells, 35,962 timed endpoints.

Causes found after signoff_3, and their fixes (files after 9d60184)
--------------------------------------------------------------------

**rtl.** The 708 netlist registers that the check could not pair are the transform's delay lines
(``ifft_delay``, ``stage[DEPTH]``): ``u_column.u_stage4.u_line`` came out of synthesis as ``stage[0]`` with 168 bits
and ``stage[1]`` with 126, against the RTL's seven words of 42 bits, and so on for ``u_stage5``, ``u_row.u_a4``,
``u_b4`` and ``u_pad_b``. ``read_slang`` turns the unpacked array into a memory with one write port a word, and
``synth``'s memory pass merged the constant-address ports into wider words (``memory_share``: "Consolidating write
ports ... Merging ports 0, 1 (address 3'000)" in the top's synthesis log), so the flops were named after four-word
rows. The 328 registers that differ are those fed by the mis-paired words (``held_part``, ``b_padded``). A one-module
trial (``ifft_delay``, WIDTH 42, DEPTH 8) reproduces it: ``synth`` gives ``stage[0]`` and ``stage[1]`` of 168 bits,
and ``memory -nowiden`` ahead of ``synth``'s memory pass gives ``stage[0]`` to ``stage[7]`` of 42. The synthesis
script now maps such memories word by word right after flattening when ``SYNTH_MEMORY_WORDS = 1``, which the top
sets. The partition leaves it unset: its rtl check pairs every register (run tcc_part_signoff_3), and with the
setting unset the new script writes a netlist identical to the old one (``cmp`` of both ``synth.v``). With the setting,
the top's ``u_stage4`` line comes out as ``stage[0]`` to ``stage[6]`` of 42 bits (46,818 cells after synthesis,
46,809 before).

**ir.** The grid stage gave both bump rows over the PHY to VDDPHY, so the ground current of the PHY and of the column
around it returned through the bridged M9 VSS straps to the VSS bumps centred at y = 49.6 and 209.6 um (their pads 147 um apart); the
drop peaked at the PHY (25.08, 152.62). The architecture gives the bumps over the PHY to VDDPHY and VSS. The ground
bump over the PHY (23.68, 129.64) now stays VSS, and VDDPHY keeps the power bump (23.68, 169.64): 43 VDD, 44 VSS
and 1 VDDPHY bumps. The sign-off configuration's sources were rewritten from the grid stage's
``reports/bump_sources.toml``.

**Flat timing against the views.** Flat timing read ``ctl_shift[4]`` into ``u_part3`` 126 ps worse than sign-off
through the partition's views (run release_1). The partition's view gives each input one setup and one hold figure
(``rise_constraint(scalar)``), which ``write_timing_model`` took at an ideal input edge, and no input carried a slew
limit, so neither the top's repair nor its sign-off looked at the slew at a partition pin. On the final database of
finish_3 (SPEF read for both corners, probe script of this session), 498 of the 523 data inputs of the four copies
saw over 150 ps at SS and 470 over 250 ps; the worst were ``u_part1/bc_data[32]`` and ``u_part3/bc_data[32]`` at
719 ps and ``ctl_term_words[3]`` at 668 ps, the broadcast and control nets that cross the die. In the flat path of
release_1, ``place6999`` (BUFx2, 48.3 fF) gave 313 ps at its output, and the partition's first buffer took 327 ps.
The views are now written with the inputs' transition set (``set_input_transition``): setup at 100 ps and hold at
10 ps, and each data input carries ``max_transition : 100`` (``flow/finish_view.tcl``, settings
``FINISH_VIEW_INPUT_SLEW_MAX_PS`` and ``_MIN_PS``), so that the top's repair and its sign-off hold the partition's
inputs to the slew that the view assumes. ``bc_data[32]``'s setup figure went from -101.0 to -72.0 ps and its hold
figure from 128.0 to 124.2 ps at SS.

Runs signoff_4 and signoff_5: the rebuilt top (files at 25eb4eb and 1ad78f4)
----------------------------------------------------------------------------

signoff_4, on finish_4 (``-j 6``, out ``build/signoff_runs/fuling_tcc_4``): **SIGNOFF FAIL**, 25 checks pass, drc
(3,001 s) and lvs among them. rtl and ir pass their items and failed only on their open-item rows, which were removed.
record failed on the setup figure against signoff_3's. Open: slack (setup -147.5 ps, hold -10.7 ps at FF) and
electrical.

signoff_5, on finish_5 (``-j 8 --record``): see the table below.

==========  ============================================================================================================
check       result
==========  ============================================================================================================
slack       setup -95.5 ps at SS in func on 14 of 17,894 endpoints (0.495 ns in all): ``a_q3_out`` to ``a3[28]``
            -95.5 ps, ``ctl_shift[3]`` into ``u_part3`` -85.0 ps and ``u_part2`` -80.4 ps, ``ctl_shift[2]`` into
            ``u_part3`` -33.5 ps, ``a_q3_out`` to ``a3[31]`` -30.5 ps; hold in func passes; hold -0.4 ps at FF in shift
            (``apb_paddr[3]`` to ``u_apb_bridge.held_address[1]``, 2 endpoints)
electrical  slew over 0.32 ns on 18 pins at SS (worst ``wire14820/A`` 0.541 ns), 16 at TT and 16 at FF; no port buffer
            on ``scan_out[0..3]``
routing     one M2 spacing marker between ``u_part0`` and ``mouth_net_94`` at (94.097, 181.440) um
rtl         passes (7 of 7): the delay lines' flops pair with the RTL
ir          passes: VDD 1.60%, VSS 1.35%, VDDPHY 1.10% (estimates; VSS was 2.55% in signoff_3)
==========  ============================================================================================================

Runs signoff_6 and signoff_7: the third repair round (eco_wire)
----------------------------------------------------------------

signoff_6, on finish_6 (``-j 6 --record``, first version of the round): **SIGNOFF FAIL**, 24 checks pass, drc among
them. The routing check's spacing marker at ``u_part0`` is gone (0 markers). lvs, parasitics and routing fail on six
repeater nets left without a wire (``eco_wire_35_net18665`` and five more): they were made before the incremental
global route started and got no guide. Hold in shift and the ``scan_out`` port buffers pass. Open: setup -94.6 ps and
12 slew pins.

signoff_7, on finish_7 (``-j 8 --record``, files at b2a5dc0): **SIGNOFF FAIL**, 26 checks pass.

==========  ============================================================================================================
check       result
==========  ============================================================================================================
slack       setup -77.1 ps at SS in func on 43 of 17,894 endpoints (1.153 ns in all): ``ctl_shift[2]`` into ``u_part3``;
            setup passes at TT (+84.9 ps) and FF (+120.9 ps); hold passes in func and in shift at every corner (worst
            +7.5 ps at FF)
electrical  slew over 0.32 ns on 14 pins at SS (worst ``eco_wire_131``'s input 0.517 ns, ``wire14599/A`` 0.511 ns), 13
            at TT and 11 at FF; port buffers pass (the four ``scan_out`` ports now have one each)
routing     the check itself passes (0 markers, no open, short or wire outside the die); it failed only because the
            pending row for the old marker still stood, and the row was removed; ``signoff run --only routing`` with
            the row removed (out ``build/signoff_runs/fuling_tcc_routing_7``, same database): routing passes
drc         passes (2,339 s)
lvs         passes
ir          passes: VDD 1.60%, VSS 1.35%, VDDPHY 1.10% (estimates)
==========  ============================================================================================================

Runs signoff_8 and signoff_9: the fourth repair round (eco_skew)
----------------------------------------------------------------

signoff_8, on finish_8 (``-j 8``, files at d40013a): **SIGNOFF FAIL**, 27 checks pass. Every check passes except the
two open items and ``record``: the run's setup slack, -44.0 ps, lies outside 2% of the -77.1 ps that runs/signoff.csv
held from signoff_7, and only a run with ``--record`` writes the new figures (signoff_9).

==========  ============================================================================================================
check       result
==========  ============================================================================================================
slack       setup -44.0 ps at SS in func on 33 of 17,894 endpoints (0.339 ns in all): ``ctl_shift[3]`` into ``u_part3``
            and ``u_part2``; setup passes at TT (+64.9 ps) and FF (+107.6 ps); hold passes in func and in shift at
            every corner (worst +3.0 ps at FF)
electrical  slew over 0.32 ns on 8 pins at SS (worst ``wire14562/A`` 0.416 ns, ``eco_wire_318634/A`` 0.383 ns), 6 at TT
            and 5 at FF
routing     passes (771 s)
drc         passes (2,252 s; 270 of 1,350 windows)
lvs         passes
ir          passes: VDD 1.60%, VSS 1.35%, VDDPHY 1.10% (estimates)
mutants     passes; the draw leaves three survivors, ``apb_bridge.held_write``, ``tile_sched.gate_hold[1]`` and the lane
            clock-gate enable stuck at 1 in ``u_part2`` (``runs/bench.rst``)
==========  ============================================================================================================

signoff_9, on finish_8 (``-j 8 --record``, files at d40013a): **SIGNOFF OPEN**, 27 checks pass, and all that fails is
on the pending list: slack and electrical, with the same figures as signoff_8. The record check is not applicable in a
run that records; runs/signoff.csv now holds this run's figures. drc passes in 2,009 s. The mutants' draw leaves two
survivors, ``apb_bridge.held_write`` and ``tile_sched.gate_hold[1]``.

Run signoff_10: the top on the 441.36 x 303.60 um outline
---------------------------------------------------------

signoff_10, on finish_9 (``-j 6 --record``; the stages of 5117334 and the fourth round's script of a8b825e, run in a
clone of their own beside the next build): **SIGNOFF FAIL**, 26 checks pass. The clock check failed, with no pending
row at the time; slack and electrical are open on their pending rows. runs/signoff.csv holds this run's figures.

==========  ============================================================================================================
check       result
==========  ============================================================================================================
slack       setup -157.0 ps at SS in func on 1 of 17,894 endpoints, ``scan_in[3]`` into ``u_part0``'s ``scan_in``; -38.3
            ps at TT on the same path; every other path passes at every corner. Hold -4.0 ps at FF in func and in
            shift on ``pix_data[15]``'s scan input from ``u_pix_out.stage[6]``
electrical  slew over 0.32 ns on 1 pin at SS and TT: ``wire8324/A``, 0.3247 and 0.3202 ns, a repeater on the clock line
            along the horizontal channel (8 pins on the old outline)
clocks      fails: port skew 64.6 ps at SS in func (limit 50 ps; ``u_pix_out.queue[3][12]`` at 845.7 ps against a mean
            of 781.2 ps; 85 of 95 port registers over) and clock pin slew 65.9 ps at TT in both modes on 24 of 8,506
            pins (limit 60 ps), the pixel registers that the fourth round's capture side hung on one buffer
drc         passes (2,691 s; 279 of 1,395 windows)
lvs         passes
routing     passes
ir          passes: VDD 1.53%, VSS 1.38%, VDDPHY 1.85% (estimates)
mutants     passes; survivors ``apb_bridge.held_write`` and ``tile_sched.gate_hold[1]``, as in signoff_9
==========  ============================================================================================================

Diagnosis and fixes are in ``runs/fuling_tcc_eco.rst`` (The top on the 441.36 x 303.60 um outline).

Runs signoff_11 to signoff_13: the build at 826ea18 and the last round
-----------------------------------------------------------------------

signoff_11, on finish_10 (``-j 8 --record``; the build with the scan inputs above ``u_part0``'s scan pins, the fourth
round's capture side off and the pixel branch set again on the extracted wires): **SIGNOFF FAIL**, 26 checks pass.

==========  ============================================================================================================
check       result
==========  ============================================================================================================
slack       setup -42.4 ps at SS in func on 28 of 17,894 endpoints (``u_rmw.return_bank[3]`` into the gather FIFO
            heads, and ``pix_ready`` into the pixel queue); hold passes at every corner and mode (+1.8 ps at FF)
electrical  slew over 0.32 ns on 9 pins at SS (``wire8058/A`` 0.426 ns), 7 at TT and FF
clocks      every item passes: port skew 5.6 ps at SS, 19.3 ps at TT, 35.2 ps at FF (limit 50 ps); clock pin slew
            45.6 ps at TT (limit 60 ps). The check failed on its pending row alone, under which nothing failed
drc         passes (2,086 s; 279 of 1,395 windows)
lvs         passes
routing     passes
ir          passes: VDD 1.53%, VSS 1.38%, VDDPHY 1.85% (estimates)
==========  ============================================================================================================

signoff_12, on finish_11 (the first form of the last round, whose resizer swaps took the wires of 62 nets), was
stopped after 23 checks: parasitics failed (62 of 58,201 loaded nets with no or partial parasitics, all at the cells
that the round swapped) and lvs failed. That is how the lost wires were found.

signoff_13, on finish_12 (the last round of commit c5dfcc1, which swaps in the database): slack passes (45 of
45 items: setup and hold in both modes at SS, TT and FF), clocks pass (13 of 13), parasitics pass; electrical is open
(slew over 0.32 ns on 8 pins at SS). The verdict is **SIGNOFF FAIL** with 25 checks passing: routing failed (minimum
area, 16,620 markers on M2 to M6; corner spacing, 4,029 on M2 to M5; 10 more), drc failed (corner spacing on M2 and
M3, V1 enclosure by M2) and lvs failed (8 wires, vias or pins of the database missing from the GDS). The round had
extracted the wires in its own session before writing its database, and the extraction drops the detailed router's
patches. The rounds that keep the routed wires now read their extraction from a session of its own
(flow/fuling_tcc/extract_in.tcl).

Runs signoff_14 to signoff_16: the last round keeping the router's patches
---------------------------------------------------------------------------

==========  ==========  ===============================================================================================
run         build       result
==========  ==========  ===============================================================================================
signoff_14  finish_13   **SIGNOFF OPEN** (-j 10, commit e4a5923's configuration): 28 pass, among them slack (setup
            (6f6a6fe)   +13.3 ps at SS, hold +1.8 ps at FF), clocks (port skew 27.7 ps at SS), routing, drc (1,466 s),
                        lvs and ir; open: electrical (slew over 0.32 ns on 8 pins at SS)
signoff_15  finish_14   **SIGNOFF FAIL**: 27 pass (setup +20.1 ps at SS; clocks, port skew 34.9 ps; drc 1,508 s);
            (e4a5923)   failed: slack, one hold path at SS, ``pix_ready`` into ``tile_pixels_done``, -3.3 ps; open:
                        electrical (8 pins)
signoff_16  finish_15   **SIGNOFF OPEN** (-j 12, --record): 28 pass, among them slack (setup +20.1 ps at SS and +95.3
            (6a7b6c8)   ps at TT; hold +19.0 ps at SS and +1.8 ps at FF in func and shift), clocks (port skew 34.9 ps
                        at SS, 3.4 ps at TT, 26.2 ps at FF; clock pin slew 45.6 ps at TT), routing, drc (1,368 s; 279
                        of 1,395 windows), lvs, ir (VDD 1.53%, VSS 1.38%, VDDPHY 1.85%), rtl, equiv and mutants
                        (93.3%; survivors ``apb_bridge.held_write`` and ``tile_sched.gate_hold[1]``); open:
                        electrical (slew over 0.32 ns on 8 pins at SS, 7 at TT and FF; ``wire8058/A`` 0.426 ns)
==========  ==========  ===============================================================================================

Flat timing of both levels fails on finish_13 (flat_7: -6.4 ps on ``pix_ready`` at SS) and passes on finish_14 and
finish_15 (flat_8, flat_9). runs/signoff.csv holds signoff_16's figures.

Runs signoff_17 and signoff_18: the fifth round and the partitions' clock stages
---------------------------------------------------------------------------------

==========  ==========  ===============================================================================================
run         build       result
==========  ==========  ===============================================================================================
signoff_17  finish_16   **SIGNOFF FAIL** (-j 12, --record): 28 pass, among them slack (setup +25.9 ps at SS, hold +1.7
            (d28f2df)   ps at FF), electrical's slew and capacitance items (0 pins over at SS, TT and FF; worst
                        ``u_part2/scan_in[3]``, 79.3 ps against the view's 100 ps), clocks (port skew 44.3 ps at SS),
                        drc, lvs, routing and ir; electrical failed only through its pending row, which had nothing
                        left to fail. Flat timing of that build failed at SS on ``pix_ready`` (flat_10, -12.2 ps)
signoff_18  finish_19   **SIGNOFF PASS** (-j 12, --record): 29 pass. Slack: setup +30.1 ps at SS (``a_q3_out`` into
            (c860c83)   ``u_row.a3[31]``), +120.2 ps at TT and +160.9 ps at FF (``pix_ready`` into
                        ``u_pix_out.filled[1]``); hold +17.7 ps at SS, +9.0 ps at TT and +1.7 ps at FF in func, and
                        +20.3, +9.0 and +1.7 ps in shift. Electrical: 0 pins over the slew or capacitance limit at
                        SS, TT and FF. Clocks: port skew 44.5 ps at SS (``u_pix_out.queue[2][12]`` at 754.5 ps, mean
                        710.0 ps), 22.5 ps at TT, 5.2 ps at FF; clock pin slew 45.6 ps at TT. drc 1,345 s, lvs (0 of
                        58,226 nets open), routing (0 violations), ir (VDD 1.53%, VSS 1.38%, VDDPHY 1.85%; estimates),
                        rtl, equiv, mutants (93.3%; survivors ``apb_bridge.held_write`` and
                        ``tile_sched.gate_hold[1]``). Flat timing of both levels passes on that build (flat_13)
==========  ==========  ===============================================================================================

Run signoff_19: the top of the changed RTL
-------------------------------------------

The RTL of b60e1f4 (five control units of the top), the constraints of a5c5226 and the flow files of 1e5db6e, built
on the same outline and floorplan: placement place_21, then the rounds eco_6, eco_round_4, eco_wire_8 (no wire
split), eco_skew_10, eco_slew_6 and eco_final_11 (``runs/fuling_tcc_eco.rst``), finish_20. The partition is
tcc_part_finish_4, signed off in tcc_part_signoff_6.

==========  ==========  ===============================================================================================
run         build       result
==========  ==========  ===============================================================================================
signoff_19  finish_20   **SIGNOFF PASS** (-j 8, --record, 1,966 s beside the own checks): 29 pass. Slack: setup +1.2
            (1e5db6e)   ps at SS (``ctl_shift[2]`` into ``u_part3/ctl_shift[2]``), +102.3 ps at TT and +136.9 ps at
                        FF (``pix_ready`` into ``pix_last``); hold +20.9 ps at SS, +10.7 ps at TT and +5.3 ps at FF
                        in func and shift (``u_pix_out.filled[0]`` into ``queue[0][5]``). Electrical: 0 pins over
                        the slew or capacitance limit at SS, TT and FF. Clocks: port skew 40.9 ps at SS
                        (``u_pix_out.queue[3][4]`` at 802.4 ps, mean 761.6 ps), 6.2 ps at TT, 20.2 ps at FF; clock
                        pin slew 44.1 ps at TT. drc 1,957 s, lvs (0 of 61,451 nets open), routing (0 violations),
                        ir (VDD 1.53%, VSS 1.38%, VDDPHY 1.85%; estimates), rtl, equiv, mutants (93.3% and 95%;
                        survivors ``apb_bridge.held_write``, ``tile_sched.gate_hold[1]`` and the lane clock-gate
                        enable). Flat timing of both levels passes on that build (flat_14)
==========  ==========  ===============================================================================================

runs/signoff.csv holds signoff_19's figures. Against the release build (signoff_18) setup at SS is 28.9 ps less:
the last round moved 3 of the partitions' 13 clock stages to the super-low threshold, where a fourth left -2.2 ps in
its session, and the worst path is now a control input of a partition.


Sign-off of the top of the RTL of 77b062d (run fuling_tcc_signoff_20)
=====================================================================

``signoff run signoff/fuling_tcc.toml -j 12 --record --out build/signoff/fuling_tcc`` on finish_21 (flow files of
cd2af5e, a new machine), 32 min: **SIGNOFF FAIL**, 28 checks pass and electrical fails; frozen, antenna, rebuilt,
faults and record are not applicable (record wrote its 26 figures to runs/signoff.csv).

==============  ======================================================================================================
check           result
==============  ======================================================================================================
slack           passes: setup +14.2 ps at SS in func (``ctl_term_words[3]`` into ``u_part3``), +873.9 ps in shift;
                hold +4.4 ps at FF in func and shift (``u_pix_out.queue[2][6]`` into ``queue[3][6]``)
electrical      fails: ``eco_slew_8/A`` 0.3236 ns of slew at SS against 0.32 ns, in func and shift (1 pin); the
                fifth round's buffer on ``a_q4``'s scan enable, which the eco stage's move left 268.9 um long
clocks          passes: port skew 24.3 ps at SS, clock pin slew 38.0 ps; ``clk`` at a mean of 746.1 ps at SS
ir              passes: VDD 1.53%, VSS 1.38%, VDDPHY 1.85% (estimates)
drc, lvs        pass: 0 violations in 279 of the die's 1,395 windows; LVS traced to the cells' pins
mutants         pass, with the survivors of fuling_tcc_function_2 (``held_write``, ``gate_hold[1]``, a lane gate's
                enable)
==============  ======================================================================================================

The row fuling_tcc:electrical was written to ``signoff/pending`` while the run went on, and the run's verdict did not
read it; no whole run has been made with it. ``signoff run signoff/fuling_tcc.toml --only lock,electrical`` with
the row (run fuling_tcc_electrical_1) reads electrical as OPEN with the same pin.


Sign-off of the top of the RTL of 77b062d with the moved register's nets repaired (run fuling_tcc_signoff_21)
==============================================================================================================

``signoff run signoff/fuling_tcc.toml -j 10 --record`` on finish_23 (flow files of aae730e), with
``signoff/pending`` empty, 32 min beside flat timing and the scan check: **SIGNOFF PASS fuling_tcc**, 29 checks pass;
frozen, antenna, rebuilt, faults and record are not applicable (record wrote its figures to runs/signoff.csv). The
electrical check that failed on finish_21 (fuling_tcc_signoff_20: ``eco_slew_8/A``, 0.3236 ns) passes.

==============  ======================================================================================================
check           result
==============  ======================================================================================================
slack           passes: setup +2.1 ps at SS in func (``ctl_shift[2]`` into ``u_part3/ctl_shift[2]``), +114.8 ps at
                TT (``pix_ready`` into ``u_pix_out.queue[0][7]``), +155.8 ps at FF, +873.1 ps in shift at SS; hold
                +16.0 ps at SS (``u_phy/rx_data[39]`` into ``capture_data[39]``), +10.4 ps at TT and +4.6 ps at FF in
                func and shift (``u_pix_out.queue[2][6]`` into ``queue[3][6]``)
electrical      passes: 0 pins over the slew or capacitance limit at SS, TT and FF in func and shift; worst slew
                ``u_part1/scan_in[2]`` 71.7 ps at SS (its limit 0.1 ns), worst load ``_80023_/Y`` 14.2 fF at FF
                (limit 23.0 fF)
clocks          passes: port skew 44.2 ps at SS (``u_pix_out.tail[1]`` at 792.6 ps, mean 748.4 ps), 24.4 ps at TT,
                7.7 ps at FF; clock pin slew 40.1 ps at TT
ir              passes: VDD 1.53%, VSS 1.38%, VDDPHY 1.85% (estimates)
drc, lvs        pass: 0 violations (1,581 s); 0 of 60,849 nets open, 0 shorts
mutants         pass: 93.3% of all and 95% of control mutants, with the survivors of fuling_tcc_function_2
                (``held_write``, ``gate_hold[1]``, a lane gate's enable)
==============  ======================================================================================================
