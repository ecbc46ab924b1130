Implementation checks
=====================

Three checks cover targets that sign-off does not measure on its own: timing of both levels read flat, the
share of SLVT cells and standard-cell power between swaths. Each runs from make, works in
``build/checks_impl`` and reads the levels' files without making them. Each ends with a non-zero status when
its target is missed or when it cannot run.

========================  ================================  ==========================================
Target                    Command                           Limit
========================  ================================  ==========================================
flat timing               ``make check-flat-timing``        no negative slack, every endpoint timed
SLVT share                ``make check-vt-share``           35% of standard cells
idle power                ``make check-idle-power``         15% of the standard-cell power at full load
========================  ================================  ==========================================

Flat timing
-----------

``scripts/flat_timing.tcl`` runs in OpenSTA (``sta``), one session for each corner and mode: setup and hold at SS
and at FF, in ``func`` and ``shift``. It reads the corner's kit Liberty (L, R and SL), the kit SRAM views (typical
only, at every corner) and the PHY's view, then the partition's ``final.v`` and the top's ``final.v``, linked flat
so that the partition's netlist stands in every copy. The top's SPEF is read as it is and the partition's SPEF once
under each copy (``read_spef -path u_partN``). The top's constraints for the mode follow with
``::clock_tree_built`` set and clocks propagated, and the SPEF is read again after them, because the constraints'
``set_load`` is timed wrongly until it is. The partition's SRAMs get the 10% derate that the partition's own
constraints give them, which the top's constraints do not name.

A session fails on negative slack, on a missing file, on a constraint that matches nothing, on an unconstrained
endpoint and on an unannotated driver. Annotation is counted for the top and for every copy found in the netlist,
whether or not its SPEF was named, from ``report_parasitic_annotation``. A driver whose net has no load (an unused
SRAM output bit, a clock tree's dummy load) has no wire and is left out. Unconstrained endpoints are those of
``check_setup -unconstrained_endpoints``, less any that only a ``set_max_delay`` bounds, since that bound times
them. They are listed in ``reports/unconstrained_LABEL.txt`` and counted as ``flat_unconstrained_endpoints_LABEL``,
where the label is the corner and mode (``ss_func``). Figures are ``flat_setup_ss_func_ns`` and
``flat_setup_ss_func_tns_ns`` (WNS and TNS) and the same for each check, corner and mode. ``FLAT_LEVEL=tcc_part``
times the partition alone with its own constraints.

In each ``func`` session the check also gives the worst setup and hold slack of every port group of the partition's
budget table, in each copy, as ``flat_setup_ss_func_u_part0_broadcast_ns`` and so on, and in
``reports/port_groups_LABEL.txt`` with the worst path of each. In the flat netlist a copy is a hierarchical
instance, so a group is the paths through its pins (``-through u_part0/bc_data[*]``). The partition alone takes
the paths from its input ports and to its output ports instead. ``clk`` is the reference of the budgets and has
none, so the clock and reset group times ``rst_n``. At the top the check adds the pixel ports (``pix_*``) and the
APB ports (``apb_*``), from the inputs and to the outputs, and the PHY capture (``rx_capture``), the paths through
the PHY's ``rx_data`` and ``rx_valid`` pins into the ``u_rx_capture.capture_*`` registers. A pattern that matches
nothing, or a group with no setup or no hold path, fails the session.

The shift constraints hold the scan enable at the scan flops' ``SE`` pins rather than at the port, so the clock
gates' test enables see ``scan_en`` as data and every gate keeps its clock arc. The earlier constraints held the
port, OpenSTA then disabled each gate's ``CLK`` to ``GCLK`` arc, and the check counted the registers behind a
stopped gate apart. It found them by tracing a clock pin or a data input back through buffers and inverters only,
so an endpoint fed through logic from stopped registers had no clocked arrival and was reported unconstrained. On
the stand-in described under `Both levels`_, the earlier script and constraints gave 32,267 stopped and 8,735
unconstrained endpoints at SS as well as at FF (``scan_out[0]`` to ``scan_out[2]``, ``u_intensity_acc.pixel_last``,
the sequencer's ``counted`` registers, and the ``D`` and ``SI`` inputs of flops inside the copies), close to the
8,713 that the record of the top after its eco stage reports at FF. The corner played no part. Timing FF for hold
alone did not cause them, but it left setup at FF unchecked, and the check now times both. The check no longer
counts stopped registers apart. A gate arc that a constant still disables is listed in
``reports/disabled_gates_LABEL.txt``, and its registers fail as unconstrained.

Two effects of the scan enable on shift timing are expected. The kit's scan flop keeps a ``D`` check without a
condition, so shift times the functional paths at its 10 ns period too, and its worst hold equals that of
``func``. At the top, the shift constraints find the scan flops with ``get_cells *``, which does not descend into
the copies, so inside each copy the ``SE`` pins see ``scan_en`` as data with its port budget. More paths are timed
than sign-off times, and none fewer.

Partition alone
^^^^^^^^^^^^^^^

The partition's final files of 04:01 UTC on the 1.5:1 outline, ``make check-flat-timing FLAT_LEVEL=tcc_part
THREADS=4``, passed in 1 min 59 s. Every loaded net is annotated (476 drivers without a load are left out), no
endpoint is unconstrained in any session, and no gate arc is disabled.

============  ===========  ===========  ===========  ===========
Mode          Setup SS     Hold SS      Setup FF     Hold FF
============  ===========  ===========  ===========  ===========
func          +12.2 ps     +17.8 ps     +145.4 ps    +5.7 ps
shift         +8,102.5 ps  +17.8 ps     +8,629.3 ps  +5.7 ps
============  ===========  ===========  ===========  ===========

The worst setup path in ``func`` runs from a term bank (``u_term_store.g_bank[0].u_bank.u_macro``) to
``u_gather.held_index[19]``. The worst hold path in both modes is ``tl_data[1]`` to ``tl_data_q[1]``, whose
minimum input delay of 0 counts from the mean clock arrival. In shift the worst setup path is ``scan_en`` into the
first lane's clock gate.

The port groups in ``func``, worst slack in ps:

=======================================  ==========  ==========  ==========  ==========
Group                                    Setup SS    Hold SS     Setup FF    Hold FF
=======================================  ==========  ==========  ==========  ==========
clock and reset (``rst_n``)              +177.9      +51.8       +267.9      +20.9
broadcast                                +147.1      +59.1       +265.9      +11.5
term load                                +82.3       +17.8       +228.9      +5.7
control inputs                           +147.7      +61.3       +261.6      +13.7
done                                     +20.9       +203.2      +145.4      +101.7
results                                  +110.8      +108.2      +188.1      +52.3
result permission (``res_ready``)        +177.0      +64.7       +272.5      +17.4
scan                                     +82.3       +22.8       +160.7      +12.5
=======================================  ==========  ==========  ==========  ==========

Three bad inputs fail the check. With ``FLAT_SPEF`` naming a file that does not exist, the session stops before
reading anything (``FAIL missing files: build/tcc_part/final_missing.spef``). The session at FF in ``func`` with
the partition's constraints less the two output delays of ``ctl_done`` fails twice over:

::

    FIGURE flat_unconstrained_endpoints_ff_func 1
    FAIL port group tcc_part done at FF in func: no setup path
    FAIL port group tcc_part done at FF in func: no hold path
    FAIL 1 unconstrained endpoints (list in .../reports/unconstrained_ff_func.txt):
      ctl_done

A copy of the script with the broadcast group's ``bc_addr[*]`` misspelt failed with ``FAIL port group tcc_part
broadcast at SS in func: nothing matches bc_address[*]``. For such a bus pattern ``get_ports`` stops with an error
of its own (``stoi``), which the check catches.

Partition alone, first outline
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The partition's final files of 01:12 UTC, ``make check-flat-timing FLAT_LEVEL=tcc_part`` (3 min 21 s on four
threads), when FF was timed for hold alone and the shift constraints held the scan enable at its port. Every
loaded net is annotated (480 drivers without a load are left out).

============  ===========  ===========  ===========  ===========
Mode          Setup SS     Hold SS      Hold FF      Stopped
============  ===========  ===========  ===========  ===========
func          +32.5 ps     +1.1 ps      -4.1 ps      0
shift         +9,017.8 ps  -8.2 ps      -8.7 ps      3,972
============  ===========  ===========  ===========  ===========

The worst hold paths start at ``scan_in[2]``, whose minimum input delay of 0 counts from the mean clock arrival
while its capturing register is clocked 37 ps later. In the flat top that input is driven by the top's chain
instead. Inside the partition, the term bank's write data misses hold at FF by up to 2.5 ps
(``tl_data_q[10]`` to ``u_term_store.g_bank[1].u_bank.u_macro/wd_in[106]``, and ``write_data[33]`` of bank 0
by 1.6 ps), with the SRAM's doubled derate.

Both levels
^^^^^^^^^^^

The top's final files of the current build do not exist yet, so the flat run of both levels on the 1.5:1 outline is
still to be made. The present script was tried on a stand-in of both levels: a placed top of the current RTL
without its clock tree and the partition after its tree, each written as a netlist with a SPEF of placement
estimates. All four sessions (6 min 40 s) found the four copies, matched every group in each copy, the 19 pixel
ports, the 81 APB ports and the 65 PHY pins with their 65 capture registers, and counted no unconstrained endpoint
and no disabled gate arc. Their slack means nothing before the top's clock tree exists. The routed top's files, the
join of the two extracted SPEFs and the run time at full size are not tested.

On the first outline the mechanics were tried on stand-ins before the top was routed: the top's placed database
written as a netlist with a SPEF of placement estimates (``estimate_parasitics -placement -spef_file``), with the
partition's final files. The session at SS in ``func`` (4 min 11 s) found the four copies and every loaded net of
each annotated, with no partially annotated driver at the boundaries, so the two SPEFs join at the partition pins.
The top's ``rx_clk`` net had no estimate. Its slack (-28.4 ns) means nothing before the top's clock tree exists.
The same session with the SPEF of ``u_part3`` left out (``FLAT_PARTS="u_part0 u_part1 u_part2"``) counts 35,213
of that copy's drivers unannotated and fails.

SLVT share
----------

``scripts/vt_share.py`` counts the cells named ``*_ASAP7_75t_SL`` among the standard cells of the top's and
the partition's netlists (``final.v`` of each level by default, ``VT_TOP`` and ``VT_PART`` for others). The
partition counts once for each of its instances in the top's netlist, and the check fails unless there are
four. Fill, tap and decap cells are left out, since they carry no logic and the fill uses all three
flavours. A database (``.odb``) may stand in for a netlist.

================================================  ============  =========  ==============
Input                                             Cells         SLVT       Share
================================================  ============  =========  ==============
synthesis netlists of both levels                 174,166       0          0.00%
top placed, partition after its clock tree        185,075       472        0.26%
top placed, partition final                       185,179       472        0.25%
partition netlist with every cell made SLVT       174,166       127,456    73.18% (fails)
================================================  ============  =========  ==============

Synthesis maps no SLVT cell, so the share grows only with timing repair. The final netlists did not exist
when this was written, and a missing netlist fails the check.

Idle power
----------

Method
^^^^^^

A gate-level simulation of the whole top is too slow for the workload, so the activity comes from the RTL
and is mapped onto the placed netlists (``place.odb`` of both levels):

1. The bench's workload run (``+test=workload``, as ``designs/fuling_tcc.json`` gives it) is built with
   Verilator and run once to read its windows. The busy window (``busy_from_ns`` to ``busy_to_ns``) spans
   six tiles in steady state, and the idle window (``idle_from_ns`` to ``idle_to_ns``) a 3 us swath gap with
   ``rx_clk`` running and no tile in flight.
2. It runs again once for each window with a SAIF dump over that window alone
   (``scripts/idle_power/probe.sv``, bound into the bench), which gives each signal's toggle count and time
   high.
3. Each flop of the netlists takes the toggle rate and duty of the register it was synthesized from, found by
   its instance name (``u_x.name[3]$_DFF_P_`` is register ``u_x.name[3]``). The output ``QN`` takes the
   complement's duty. Each clock gate's ``GCLK``, each macro output (SRAMs, PHY, partitions) and each input
   port take their RTL nets' activity. These are set with ``set_power_activity``.
4. OpenSTA propagates the rest through the logic, and through the flops that were not mapped, with
   placement parasitics (``estimate_parasitics -placement``) at the typical corner. The partition's own
   clock port is gated at the top, so its session gets a clock whose period gives the same number of edges
   over the window (a stopped clock becomes one of 1 ms).
5. Standard-cell power is the total less the macros, for the top and for each of the four partitions with
   that copy's activity, and the figure is the idle sum over the busy sum.

The check fails when fewer than 90% of the flops (top and four copies) have an activity from the RTL, and
when the idle figure is above 15%.

Limits of the method
^^^^^^^^^^^^^^^^^^^^

- The placed databases have no clock tree. The top's ungated trunk runs in both windows and the partitions'
  trees stop with their gate, so the tree would raise the idle figure by its trunk power.
- Glitches are not counted, and OpenSTA's propagation treats the inputs of each gate as independent.
- Registers that synthesis merged into wider names (the ``ifft_delay`` lines, ``stage[c][k]``) don't match the
  RTL's names and take the activity that OpenSTA propagates from their data inputs, which for a delay line is
  that of its input.
- The RTL is the current one and the placed top may be older. Flops of the top's netlist that the current
  RTL no longer has are left to propagation too.
- SRAM and PHY power is left out, as macros.

Results
^^^^^^^

The run below used the top's and the partition's ``place.odb`` as they stood at 01:40 UTC (the partition
placed from its current RTL, the top from an earlier synthesis).

==============================  ==========  ==========
Figure                          Busy        Idle
==============================  ==========  ==========
window (ns)                     988,466 to  997,740 to
                                996,383     1,000,740
top standard cells (mW)         19.949      1.246
each partition (mW)             48.4 to     0.10
                                52.1
all standard cells (mW)         219.179     1.655
partition clock period (ps)     1,084.8     stopped
==============================  ==========  ==========

``idle_power_pct`` is 0.76 and 92.3% of the flops are mapped (36,592 of 39,662: all but four of each
partition's 2,830, and 6,992 of the top's 8,511). Between swaths the partition gate is closed for the whole
gap, and so are the gates of ``ifft``, the result FIFOs and the top datapath. What remains is the ungated
logic of the three clock domains and the leakage of every cell. At the top, 1.168 of the 1.246 mW idle are
sequential (the clock pins of the ungated registers), 0.048 mW clock cells and 0.029 mW the rest. A run took
4 min 30 s on four threads.

The partition's tree was tried by giving its final database in place of its placed one
(``POWER_PART_DB=build/tcc_part/final.odb``). Each copy then draws 53.2 to 56.9 mW at full load and 0.11 mW
between swaths, since its tree stops with the partition gate, and the figure falls to 0.70% (1.672 of
238.264 mW). The top's tree, whose trunk runs in both windows, has not been measured. Added to both windows, it would have to draw
about 40 mW to bring the figure to 15%.

Two bad inputs fail the check. With both windows inside the busy period
(``POWER_ARGS='--windows "988465 992000 992000 996379"'``) the idle figure reads 141.75%, above 15%. With the
top's database given as the partition's (``POWER_PART_DB=build/fuling_tcc/place.odb``) only 17.5% of the flops
find a register, and the check stops before the power runs.

Both levels routed (top at 7cfd478)
-----------------------------------

``make THREADS=4 check-flat-timing`` on the final files of both levels (the top's ``final.v`` and ``final.spef``,
the partition's for each of the four copies; every net annotated) took 30 min and failed, as it must while the top
misses:

==========  =====================  =====================================================
run         figure                 note
==========  =====================  =====================================================
SS func     setup -63.0 ps         TNS -3,711.9 ps; sign-off read -63.0 ps
SS func     hold -13.9 ps
SS shift    setup +840.7 ps        8,709 endpoints behind gates untimed (known item)
SS shift    hold -491.5 ps         APB inputs; sign-off read -514.8 ps
FF func     hold -86.5 ps          TNS -5,986.1 ps; sign-off read -86.5 ps
FF shift    hold -273.5 ps
==========  =====================  =====================================================

``make check-vt-share`` on both final netlists: 831 SLVT of 198,183 cells, 0.42% (PASS). ``make check-idle-power``
with ``POWER_TOP_DB=build/fuling_tcc/final.odb POWER_PART_DB=build/tcc_part/final.odb`` and the partition's typical
view, so that the top's clock tree is in the figure: 3.445 mW between swaths against 247.6 mW at full load, 1.39%
(PASS, estimate from RTL activity). The scan shift simulation has not been run on the routed top yet.

Top after its eco stage (4064dab)
---------------------------------

``make THREADS=4 check-flat-timing`` on the final files of both levels, the top from run fuling_tcc_eco_1, failed:

==========  =====================  ==============================================================================
run         figure                 note
==========  =====================  ==============================================================================
SS func     setup -165.4 ps        TNS -1,781.7 ps; the long scan link into ``phy_eq[2]``; sign-off read -138.8 ps
SS func     hold +9.3 ps
SS shift    setup +714.4 ps        32,289 stopped endpoints
SS shift    hold -76.5 ps          APB inputs; sign-off read -115.2 ps
FF func     hold -10.1 ps          TNS -416.6 ps; SRAM ``wd_in``; sign-off read -10.1 ps
FF shift    hold -70.2 ps          8,713 unconstrained endpoints reported (FAIL)
==========  =====================  ==============================================================================

``make check-vt-share``: 841 SLVT of 199,822 cells, 0.42% (PASS). The idle power was not run again on these files.


The top on the 1.5:1 outline (files at 3eda1b6)
-----------------------------------------------

On the final files of runs tcc_part_finish_2 and fuling_tcc_finish_3 and the top's sign-off run signoff_3:

- ``make check-flat-timing`` (run fuling_tcc_flat_1, 2 threads, four sessions): both netlists with the top's SPEF and
  the partition's SPEF on each of the four copies (0 unannotated nets), 0 unconstrained endpoints in func and shift at
  SS and FF. SS func fails: setup -201.5 ps (TNS -5.64 ns). SS shift passes (setup +839.8 ps, hold +8.3 ps). FF func
  fails: hold -2.8 ps. FF shift fails: hold -11.9 ps on ``apb_pwdata[30]`` into ``u_apb_bridge.held_wdata[30]``
  (TNS -40.7 ps). Port figures at SS / FF: ``pix`` setup -27.4 ps / +118.5 ps and hold +63.0 / +29.7 ps; ``apb``
  setup +5.17 / +5.54 ns and hold +118.5 / +50.2 ps; ``rx_capture`` setup +1.62 / +1.69 ns and hold +14.5 / +12.1 ps.
  Every partition port group meets its budget in every copy at both corners (table in the specification, Partition
  port budgets); the least is +19.8 ps of setup on the scan group of ``u_part0`` at SS.
- ``make check-vt-share``: 847 SLVT of 197,999 cells, 0.43% (passes).
- ``make LEVEL=fuling_tcc check-scan-shift``: the four chains shift, 4,952, 4,957, 4,952 and 4,957 flops (passes).
- ``make check-idle-power`` with the final databases (``POWER_TOP_DB=build/fuling_tcc/final.odb`` and the
  partition's final database and typical view): 3.266 mW between swaths against 244.316 mW busy, 1.34% (passes;
  estimate).
- ``make check-summed-ir``: with the partition's pin-fed run, 1.86% at most; with ``SUMMED_PART_RUN`` set to the
  partition's run fed at the top's strap crossings (tcc_part_ir_1), 1.95% at most (``u_part1`` VDD: top 1.60% at its
  pins plus 0.35%); passes against 3%. The top's own drop at the partitions is 1.22 to 1.60% on VDD and 1.31 to 1.35%
  on VSS.

The rebuilt top (files at 1ad78f4)
----------------------------------

On the final files of runs tcc_part_finish_3 and fuling_tcc_finish_5 and the top's sign-off run signoff_5:

- ``make THREADS=4 check-flat-timing`` (run fuling_tcc_flat_2): both netlists with the top's SPEF and the partition's
  SPEF on each copy (0 unannotated nets), 0 unconstrained endpoints in every run. SS func fails: setup -95.5 ps
  (TNS -0.43 ns), the same paths and worst figure as sign-off through the partition's views; the control group of
  ``u_part2`` and ``u_part3`` reads -75.3 and -80.2 ps flat against -80.4 and -85.0 ps through the views, which are now
  taken at 100 ps of input slew (release_1 had read flat 126 ps worse than the views). SS shift passes. FF func
  passes (hold +4.9 ps). FF shift fails: hold -21.1 ps on ``apb_paddr[3]`` into ``u_apb_bridge.held_address[1]``
  (TNS -0.44 ns, APB inputs into the held registers), where sign-off reads -0.4 ps; the difference is not analysed.
  Port figures at SS / FF: ``pix`` setup +0.5 / +143.2 ps and hold +32.3 / +18.3 ps; ``apb`` setup +5.16 ns at SS and
  hold +73.2 ps at FF in func; ``rx_capture`` setup +1.60 / +1.69 ns and hold +25.0 / +13.0 ps. Every partition port
  group meets its budget in every copy except the control group at SS: ``u_part2`` -75.3 ps and ``u_part3`` -80.2 ps
  (``ctl_shift`` over one long wire); the table in the specification (Partition port budgets) now holds these figures.
- ``make check-vt-share``: 1,109 SLVT of 199,654 cells, 0.56% (passes).
- ``make LEVEL=fuling_tcc check-scan-shift``: the four chains shift, 4,951, 4,956, 4,951 and 4,956 flops (passes).
- ``make check-idle-power`` with the final databases of both levels and the partition's typical view: 3.152 mW between
  swaths against 244.153 mW busy, 1.29% (passes; estimate).
- ``make check-summed-ir`` with ``SUMMED_PART_RUN`` set to the partition's run fed at the top's strap crossings
  (tcc_part_ir_1): 1.95% at most (``u_part1`` VDD: top 1.60% at its pins plus 0.34%); passes against 3%. The top's own
  drop at the partitions is 1.22 to 1.60% on VDD and 1.31 to 1.35% on VSS.

The top after the third repair round (files at b2a5dc0)
-------------------------------------------------------

On the final files of runs tcc_part_finish_3 and fuling_tcc_finish_7 and the top's sign-off run signoff_7:

- ``make THREADS=4 check-flat-timing`` (run fuling_tcc_flat_3): 0 unconstrained endpoints in every run. SS func fails:
  setup -73.2 ps (TNS -1.05 ns), the control group of ``u_part2`` and ``u_part3`` at -68.4 and -73.2 ps (-72.6 and
  -77.1 ps through the views in signoff_7). SS shift, FF func and FF shift pass; hold +7.5 ps at FF in both modes. The
  -21.1 ps of flat_2 in shift is closed by the port margin of the third round's shift hold repair (its cause is in
  ``runs/fuling_tcc_eco.rst``). Port figures at SS / FF: ``pix`` setup -0.5 / +145.3 ps and hold +30.4 / +17.3 ps;
  ``apb`` setup +5.09 ns at SS and hold +73.3 ps at FF in func; ``rx_capture`` setup +1.60 / +1.69 ns and hold +25.2 /
  +12.1 ps. Every other partition port group meets its budget in every copy, the least by +15.6 ps (``u_part0``
  results at SS); the specification's table (Partition port budgets) holds these figures.
- ``make check-vt-share``: 1,302 SLVT of 199,963 cells, 0.65% (passes).
- ``make LEVEL=fuling_tcc check-scan-shift``: the four chains shift through the new port buffers, 4,951 to 4,956 flops
  a chain (passes).
- ``make LEVEL=fuling_tcc check-idle-power POWER_PART_LIB=build/tcc_part/tcc_part_typical.lib``: 1.651 mW between
  swaths against 216.213 mW busy, 0.76% (passes; estimate). At 1ad78f4 the same check read 3.152 against 244.153 mW
  (1.29%). The clock part differs most (busy: top 0.26 against 5.11 mW, each partition 0.13 against 3.2 mW) while the
  partition's database did not change, so the two runs of the check disagree for a reason that is not analysed; the
  figure is listed as not yet reliable in ``signoff/pending``.
- ``make check-summed-ir SUMMED_PART_RUN=build/signoff/tcc_part_ir``: 1.95% at most (``u_part1`` VDD: top 1.60% plus
  partition 0.34%); passes.

The top after the fourth repair round (files at d40013a)
--------------------------------------------------------

On the final files of runs tcc_part_finish_3 and fuling_tcc_finish_8 and the top's sign-off run signoff_8:

- ``make LEVEL=fuling_tcc THREADS=4 check-flat-timing`` (run fuling_tcc_flat_4): 0 unconstrained endpoints in every
  run. SS func fails: setup -36.9 ps (TNS -0.30 ns), the control group of ``u_part3`` and ``u_part2`` at -36.9 and
  -32.2 ps (``ctl_shift[3]``, -44.0 and -39.5 ps through the views in signoff_8). SS shift, FF func and FF shift pass;
  hold +3.0 ps at FF in both modes. Port figures at SS / FF: ``pix`` setup -30.5 / +132.6 ps and hold +64.6 / +32.7
  ps (the setup miss is ``pix_ready`` into the pixel output registers, -14.8 ps through the top's own budgets in
  finish_8); ``apb`` setup +5.10 ns at SS and hold +73.0 ps at FF in func; ``rx_capture`` setup +1.60 / +1.69 ns and
  hold +25.2 / +12.9 ps. Every other partition port group meets its budget in every copy, the least by +27.6 ps
  (``u_part0`` scan at SS); the specification's table (Partition port budgets) holds these figures.
- ``make LEVEL=fuling_tcc check-vt-share`` (run fuling_tcc_vt_4): 1,341 SLVT of 200,135 cells, 0.67% (passes).
- ``make LEVEL=fuling_tcc check-scan-shift`` (run fuling_tcc_scan_4): the four chains shift, 4,951 to 4,956 flops a
  chain (passes); ``make LEVEL=tcc_part check-scan-shift`` (run tcc_part_scan_1): 707 or 708 flops a chain (passes).
- ``make LEVEL=fuling_tcc check-idle-power`` (run fuling_tcc_idle_4), now on the final databases of both levels by
  default: 3.172 mW between swaths against 244.225 mW busy, 1.30% (passes; estimate). The busy top has 5.11 mW in its
  clock tree. This settles the difference listed at b2a5dc0: run idle_3 had been given only the partition's typical
  view and read the check's default databases, the placed ones, which have no clock tree at the top (0.26 mW of clock
  at full load); on finish_7's final database the same activity gives 5.11 mW of clock (a probe run on that database), and
  idle_2 at 1ad78f4, on the final databases, read 1.29%.
- ``make check-summed-ir SUMMED_PART_RUN=build/signoff/tcc_part_ir`` (run fuling_tcc_summed_ir_4): 1.95% at most
  (``u_part1`` VDD: top 1.60% plus partition 0.34%); passes. The top's drop is unchanged by the fourth round.

The top on the 441.36 x 303.60 um outline (files at 5117334, fourth round of a8b825e)
-------------------------------------------------------------------------------------

On the final files of runs tcc_part_finish_3 and fuling_tcc_finish_9, the top's sign-off run signoff_10 and the
partition's tcc_part_signoff_5, each run in a clone of its own with 2 threads beside the flow:

- ``make LEVEL=fuling_tcc check-flat-timing`` (run fuling_tcc_flat_5): 0 unconstrained endpoints in every run. SS func
  fails on one path, setup -176.4 ps on ``scan_in[3]`` into ``u_part0`` (-157.0 ps through the views in signoff_10);
  every other group passes, the control inputs of ``u_part2`` and ``u_part3`` by +20.7 and +21.7 ps (-32.2 and -36.9
  ps on the old outline, flat_4). FF func and FF shift fail on one hold path, -4.0 ps at ``pix_data[15]``'s scan input
  from ``u_pix_out.stage[6]``; SS shift passes (setup +798.5 ps, hold +17.5 ps). Port figures at SS / FF: ``pix``
  setup +0.5 / +143.5 ps and hold +34.8 / +37.6 ps; ``apb`` setup +5.14 / +5.54 ns and hold +134.2 / +68.4 ps;
  ``rx_capture`` setup +1.62 / +1.69 ns and hold +15.8 / +10.5 ps. The specification's table (Partition port budgets)
  holds the partition groups' figures.
- ``make LEVEL=fuling_tcc check-vt-share`` (run fuling_tcc_vt_5): 1,259 SLVT of 198,755 cells, 0.63% (passes).
- ``make LEVEL=fuling_tcc check-scan-shift`` (run fuling_tcc_scan_5): the four chains shift, 4,951 to 4,956 flops a
  chain (passes).
- ``make LEVEL=fuling_tcc check-idle-power`` (run fuling_tcc_idle_5): 3.218 mW between swaths against 244.680 mW busy,
  1.32% (passes; estimate).
- ``make check-summed-ir`` (run fuling_tcc_summed_ir_5) on signoff_10's drop and tcc_part_signoff_5's, whose sources
  are the new crossings: 1.88% at most (``u_part3`` VDD: top 1.51% plus partition 0.36%); passes. The top's own drop is
  VDD 1.53%, VSS 1.38%, VDDPHY 1.85% (estimates).

The top after the last repair round (files at e4a5923)
------------------------------------------------------

On the final files of runs tcc_part_finish_3 and fuling_tcc_finish_14 (the stages to eco_skew_8 from the files of
826ea18, the last round eco_final_5 with four pixel stages), each run with 2 or 3 threads beside the sign-off run:

- ``make LEVEL=fuling_tcc check-flat-timing`` (run fuling_tcc_flat_8): **passes**, 0 unconstrained endpoints in every
  run. SS func setup +0.6 ps (``pix_ready`` into the pixel queue; every partition group +43.4 ps or more, the scan
  inputs of ``u_part0`` +149.4 ps) and hold +12.9 ps; SS shift setup +832.1 ps and hold +14.0 ps; FF func and FF
  shift hold +1.8 ps. Port figures at SS / FF: ``pix`` setup +0.6 / +140.8 ps and hold +12.9 / +28.7 ps; ``apb``
  setup +5.15 / +5.56 ns and hold +132.5 / +68.9 ps; ``rx_capture`` setup +1.56 / +1.66 ns and hold +19.0 / +12.3 ps.
  With three pixel stages (finish_13, run flat_7) SS func failed by 6.4 ps on ``pix_ready``, and every other run
  passed.
- ``make LEVEL=fuling_tcc check-vt-share`` (run fuling_tcc_vt_8): 1,460 SLVT of 198,506 cells, 0.74% (passes).
- ``make LEVEL=fuling_tcc check-scan-shift`` (run fuling_tcc_scan_8): the four chains shift, 4,951 to 4,956 flops a
  chain (passes).
- ``make LEVEL=fuling_tcc check-idle-power`` (run fuling_tcc_idle_8): 3.157 mW between swaths against 244.726 mW
  busy, 1.29% (passes; estimate).
- ``make check-summed-ir`` (run fuling_tcc_summed_ir_6) on signoff_15's drop and tcc_part_signoff_5's: 1.88% at most
  (``u_part1`` VDD: top 1.53% plus partition 0.36%); passes.

On finish_15 (commit 6a7b6c8: the same wires, three buffers on ``pix_ready``'s short path of the regular threshold):

- ``make LEVEL=fuling_tcc check-flat-timing`` (run fuling_tcc_flat_9): **passes**, 0 unconstrained endpoints in every
  run. SS func setup +0.7 ps (``pix_ready`` into the pixel queue) and hold +19.0 ps; SS shift setup +832.1 ps and hold
  +20.3 ps; FF func and FF shift hold +1.8 ps. ``pix`` hold +44.7 ps at SS and +36.5 ps at FF (+12.9 and +28.7 ps in
  flat_8); the other port and partition figures as in flat_8.
- ``make LEVEL=fuling_tcc check-vt-share`` (run fuling_tcc_vt_9): 1,459 SLVT of 198,506 cells, 0.73% (passes).
- ``make LEVEL=fuling_tcc check-scan-shift`` (run fuling_tcc_scan_9): the four chains shift, 4,951 to 4,956 flops a chain (passes).

The top after the fifth round (commit c860c83)
----------------------------------------------

On the final files of runs tcc_part_finish_3 and fuling_tcc_finish_19 (the fifth round eco_slew_3, which split the 19
long nets, and the last round eco_final_10, with 9 of the partitions' 12 clock stages at the super-low threshold),
each run with 2 to 8 threads beside the sign-off run:

- ``make LEVEL=fuling_tcc check-flat-timing`` (run fuling_tcc_flat_13): **passes**, 0 unconstrained endpoints in every
  run. SS func setup +12.1 ps (``pix_ready`` into the pixel queue) and hold +17.7 ps; SS shift setup +832.1 ps and
  hold +20.3 ps; FF func and FF shift hold +1.7 ps. Port figures at SS / FF: ``pix`` setup +12.1 / +152.1 ps and hold
  +46.3 / +29.2 ps; ``apb`` setup +5.15 / +5.56 ns and hold +132.5 / +68.9 ps; ``rx_capture`` setup +1.56 / +1.66 ns
  and hold +17.7 / +11.2 ps. Every partition group +53.1 ps of setup or more and +72.9 ps of hold or more (the
  specification's table, written by ``scripts/budget_table.py``). On the builds before it: finish_16 failed SS func
  by 12.2 ps on ``pix_ready`` (flat_10), finish_17 by 8.6 ps (flat_11), and finish_18 passed SS func with +3.1 ps
  (flat_12, that run alone); ``runs/fuling_tcc_eco.rst`` gives the cause.
- ``make LEVEL=fuling_tcc check-vt-share`` (run fuling_tcc_vt_11): 1,430 SLVT of 198,524 cells, 0.72% (passes).
- ``make LEVEL=fuling_tcc check-scan-shift`` (run fuling_tcc_scan_10): the four chains shift, 4,951 to 4,956 flops a
  chain (passes).
- ``make LEVEL=fuling_tcc check-idle-power`` (run fuling_tcc_idle_9): 3.155 mW between swaths against 244.727 mW
  busy, 1.29% (passes; estimate).
- ``make check-summed-ir`` (run fuling_tcc_summed_ir_7) on signoff_18's drop and tcc_part_signoff_5's: 1.88% at most
  (``u_part1`` VDD: top 1.53% plus partition 0.36%); passes.

The top of the changed RTL (flow files of 1e5db6e)
--------------------------------------------------

On the final files of runs tcc_part_finish_4 and fuling_tcc_finish_20 (the RTL of b60e1f4, the last round
eco_final_11), each run with 2 threads beside the sign-off run signoff_19:

- ``make LEVEL=fuling_tcc check-flat-timing`` (run fuling_tcc_flat_14, 583 s): **passes**, 0 unconstrained endpoints
  in every run. SS func setup +5.1 ps (``ctl_shift[2]`` into ``u_part3/shift_q[2]``, the partition's control group)
  and hold +20.9 ps; SS shift setup +864.9 ps and hold +20.9 ps; FF func and FF shift hold +5.3 ps. Port figures at
  SS / FF: ``pix`` setup +9.8 / +135.9 ps and hold +54.4 / +32.8 ps; ``apb`` setup +5.04 / +5.52 ns and hold +130.3 /
  +66.1 ps; ``rx_capture`` setup +1.57 / +1.68 ns and hold +29.6 / +13.8 ps. Every partition group +5.1 ps of setup
  or more and +78.5 ps of hold or more (the specification's table, written by ``scripts/budget_table.py``).
- ``make LEVEL=fuling_tcc check-vt-share`` (run fuling_tcc_vt_12): 4,322 SLVT of 201,738 cells, 2.14% (passes).
- ``make LEVEL=fuling_tcc check-scan-shift`` (run fuling_tcc_scan_11): the four chains shift, 4,959 to 4,964 flops a
  chain (passes).
- ``make LEVEL=fuling_tcc check-idle-power`` (run fuling_tcc_idle_10): 3.267 mW between swaths against 244.920 mW
  busy, 1.33% (passes; estimate).
- ``make check-summed-ir`` (run fuling_tcc_summed_ir_8) on signoff_19's drop and tcc_part_signoff_6's: 1.88% at most
  (``u_part1`` VDD: top 1.53% plus partition 0.36%); passes.

PHY keep-out and VDDPHY grid
----------------------------

``make check-floorplan`` holds the PHY to its own keep-out, ``FLOOR_PHY_HALO`` (10 um), and to a placement blockage
that covers it, since the floorplan keeps the PHY clear with a row-free blockage rather than an instance halo. Every
other macro is held to ``FLOOR_HALO`` (2 um) as before. The top's placement stage runs ``check_power_grid`` on VDDPHY
as well as on VDD and VSS, and stops on an unconnected shape or pin.

Both were run once on a bad input (runs fuling_tcc_check_fp_1 and fuling_tcc_grid_1, top files of ddfce96):

==========================================================  ==============================  ==============================
input                                                       check                           result
==========================================================  ==============================  ==============================
top place.odb as built                                      ``make check-floorplan``        ok, 0 faults, 0 cells in a
                                                                                            keep-out
the same with the PHY's blockage cut to 2 um east of the    ``make check-floorplan``        FAIL macros (keep-out of 10 um
PHY and one cell moved 5 um east of it                                                      without a placement blockage),
                                                                                            FAIL keep-out cells (1 cell)
the same bad database                                       the check of 9ea532a            ok (2 um halo only)
top pdn.odb as built                                        ``check_power_grid -net``       PSM-0040, all shapes connected
                                                            ``VDDPHY``
the same with the VDDPHY vias and the shapes below M9       ``check_power_grid -net``       PSM-0069, check failed; PSM-0039
removed                                                     ``VDDPHY``                      ``u_phy/VDDPHY`` unconnected
==========================================================  ==============================  ==============================

The bad databases were written by scratch scripts outside the repository.

Own checks on the top of the RTL of 77b062d (finish_21, flow files of cd2af5e)
------------------------------------------------------------------------------

On the final files of fuling_tcc_finish_21 and tcc_part_finish_5, beside the top's sign-off run:

- flat timing of both levels (fuling_tcc_flat_15, ``make LEVEL=fuling_tcc THREADS=2 check-flat-timing``): passes in
  all four runs with 0 unconstrained endpoints; setup +17.0 ps at SS in func (``u_part2``'s term store into its
  gather), +873.9 ps in shift; hold +4.4 ps at FF in func and shift (the pixel queue); the partitions' port groups
  +18.6 ps of setup (``u_part3`` control at SS) and +85.5 ps of hold or more (the specification's table, written by
  ``scripts/budget_table.py``); ``pix_ready`` +42.1 ps at SS; APB +5.15 ns at SS, +58.5 ps of hold at FF;
  ``rx_capture`` +1.63 ns at SS, +12.6 ps of hold at FF.
- scan shift (fuling_tcc_scan_12): SCAN SHIFT PASS, 4,961 to 4,966 flops a chain.
- SLVT share (fuling_tcc_vt_13): 2.54%, 5,118 of 201,104 cells, the partition counted four times.
- idle power (fuling_tcc_idle_11): 1.35%, 3.317 of 245.660 mW (estimate).
- summed drop (fuling_tcc_summed_ir_9, on fuling_tcc_signoff_20 and tcc_part_signoff_8): 1.88% at most
  (``u_part1`` VDD), against 3%.

Own checks on the top of the RTL of 77b062d (finish_23, flow files of aae730e)
------------------------------------------------------------------------------

On the final files of fuling_tcc_finish_23 and tcc_part_finish_5, beside the top's sign-off run:

- flat timing of both levels (fuling_tcc_flat_16, ``make LEVEL=fuling_tcc THREADS=2 check-flat-timing``): passes in
  all four runs with 0 unconstrained endpoints; setup +5.6 ps at SS in func (``pix_ready`` into
  ``u_pix_out.queue[0][7]``), +873.1 ps in shift; hold +16.0 ps at SS and +4.6 ps at FF in func (``queue[2][6]`` into
  ``queue[3][6]``), +19.9 and +4.6 ps in shift; the partitions' port groups +7.0 ps of setup (``u_part3`` control at
  SS) and +82.7 ps of hold or more (``u_part0`` scan at FF; the specification's table, written by
  ``scripts/budget_table.py``); ``pix_ready`` +5.6 ps at SS and +146.8 ps at FF, hold +58.4 / +45.2 ps; APB +5.15 ns
  at SS, +58.5 ps of hold at FF; ``rx_capture`` +1.63 ns at SS, +10.1 ps of hold at FF.
- scan shift (fuling_tcc_scan_13): SCAN SHIFT PASS, 4,961 to 4,966 flops a chain.
- SLVT share (fuling_tcc_vt_14): 2.34%, 4,701 of 201,147 cells, the partition counted four times.
- idle power (fuling_tcc_idle_12): 1.35%, 3.319 of 245.644 mW (estimate).
- summed drop (fuling_tcc_summed_ir_10, on fuling_tcc_signoff_21 and tcc_part_signoff_9): 1.88% at most
  (``u_part1`` VDD), against 3%.
