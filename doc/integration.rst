=========================
Fuling-TCC integration
=========================

Fuling-TCC is delivered as one hard block, ``fuling_tcc``, that holds four copies of the hardened partition
``tcc_part``, the receive PHY macro ``rx_phy`` and 53 SRAM macros. This page gives what chip integration needs to place,
supply, clock, test and connect the block. Ports, registers and their behaviour are in the Fuling-TCC interface, and
the design itself in the Fuling-TCC specification.

The top of the RTL of commit 77b062d was built from the files of commit aae730e on the outline below, with the scan
input pins above ``u_part0``'s scan pins (runs fuling_tcc_place_23 to fuling_tcc_eco_final_14 and
fuling_tcc_finish_23). It is signed off: its whole sign-off run (fuling_tcc_signoff_21) gives SIGNOFF PASS with 29
checks, the partition gives SIGNOFF PASS (tcc_part_signoff_9), and flat timing of both levels passes (run
fuling_tcc_flat_16). The build before it, of the RTL of b60e1f4, was signed off at both levels too
(fuling_tcc_signoff_19, fuling_tcc_flat_14). Figures from
runs name the run; a run named with "old outline" was made on the 447.36 x 299.28 um outline, and one named with
"earlier outline" on that of 474.44 x 279.84 um. Figures that rest on the kit's abstract SRAM views or on the
project's PHY views are estimates. Release 1.0 (commit c860c83) is the build of the RTL before b60e1f4; its figures
are in its runs (fuling_tcc_signoff_18, fuling_tcc_flat_13).

Outline and pins
================

=======================  =====================================================================================
Item                     Plan
=======================  =====================================================================================
die                      441.36 x 303.60 um, 133,997 um2, 1.454:1
core                     1.08 um inside the die on every side
partitions               four of 170.1 x 141.48 um east of an 87 um west column, 12 um channels between them and
                         4.32 um from the north and south edges: ``u_part0`` R0 at (87.024, 157.776), ``u_part1`` MY
                         at (269.124, 157.776), ``u_part2`` MX at (87.024, 4.272), ``u_part3`` R180 at (269.124,
                         4.272)
PHY                      ``u_phy``, 48 x 96 um, R0 at (1.08, 103.776), centred on the west edge, signal pins on its
                         east face
PHY keep-out             10 um for placement on every side, no routing on M1 to M7 over the macro
signal layers            M1 to M7
supply layers            M8 and M9 mesh, supply pins on M9
=======================  =====================================================================================

Coordinates are lower-left corners in micrometres from the die's lower-left corner. The block uses every layer up to
M9, so chip-level routing does not cross it. The die area and aspect are measured on the placed top, and the
project's floorplan check holds them to the goal of 137,000 um2 and to 1.45:1 to 1.55:1.

All signal pins are on M5 on the north edge and on M4 on the east edge. The floorplan stage places them in these
spans, each interface in order:

=====  ===============================================================================  ====  ========================
Edge   Ports                                                                            Pins  Span
=====  ===============================================================================  ====  ========================
north  ``pclk``, ``presetn``, ``apb_*``, ``rst_n``, ``rx_rst_n``, ``test_mode``,        91    x = 3.08 to 83.0 um,
       ``scan_en``, ``scan_out[3:0]``                                                         above the west column
north  ``scan_in[3:0]``                                                                 4     x = 232.4 to 240.9 um,
                                                                                              above ``u_part0``'s
                                                                                              scan pins
north  ``clk``                                                                          1     x = 261.1 to 265.1 um,
                                                                                              above the vertical
                                                                                              channel
east   ``pix_valid``, ``pix_data[15:0]``, ``pix_last``, ``pix_ready``                   19    y = 146.8 to 156.8 um,
                                                                                              at the end of the
                                                                                              horizontal channel
=====  ===============================================================================  ====  ========================

The exact pin positions come from the placed top. The block has no pin on its south or west edge.

Supplies and bumps
==================

========  ===============================================  ====================================================
Net       Use                                              Connection
========  ===============================================  ====================================================
VDD       core cells, SRAMs, partitions                    bumps on a 40 um pitch, alternating with VSS
VSS       shared ground                                    bumps on the same array, joined in metal with the
                                                           ground under the PHY
VDDPHY    the PHY alone, at core voltage                   the power bumps over the PHY, never joined to VDD
========  ===============================================  ====================================================

The grid stage lays the bumps (16 um) as one array on a 40 um pitch, as large as the die holds and centred on it, VDD
and VSS alternating in both directions. A power bump over the PHY carries VDDPHY, and a ground bump there stays VSS.
Each bump has an M9 pin on the strap of its net under it, and the drop analysis feeds each rail at those pins.

============================  =========================================  ==========================================
Bump array                    Plan outline (rule of the grid stage)      Earlier outline (sources in the top's
                                                                         sign-off configuration)
============================  =========================================  ==========================================
columns x rows                11 x 8, first bump at (23.68, 9.64)        12 x 7
VDD                           43                                         40
VDDPHY                        1                                          2
VSS                           44                                         42
============================  =========================================  ==========================================

On the plan outline one power bump falls over the PHY and carries VDDPHY, and the ground bump beside it over the PHY
stays VSS (43 VDD, 44 VSS, 1 VDDPHY bumps, as the grid stage laid them in the build of commit 1ad78f4).

Static drop is limited to 3% on each rail, 2.2% for the top level and 0.8% for the partition, because the two levels'
drops add. The partition's drop is measured with its supply fed where the top's M7 straps cross its M6 pins, and the
project's own check adds the top's drop at each partition to the partition's own drop against 3% on VDD and VSS.

=================================  ==========================================================  =====================
Figure (1.5:1 outline)             Value                                                       Run
=================================  ==========================================================  =====================
partition drop                     0.36%, fed at the crossings of the top's M7 straps over     tcc_part_signoff_5
                                   its M6 pins (estimate)
top drop                           VDD 1.53%, VSS 1.38%, VDDPHY 1.85% (at most 2.2%;           fuling_tcc_signoff_21
                                   estimate)
top plus partition                 1.88% at most, against 3%                                   fuling_tcc_summed_ir_10
                                                                                               (``make
                                                                                               check-summed-ir``)
partition power                    32.0 mW at TT over the workload (estimate)                  tcc_part_signoff_3
standard-cell power, both levels   245.6 mW at full load, 3.32 mW between swaths, 1.35%        fuling_tcc_idle_12 on
                                   (estimate, RTL activity)                                    fuling_tcc_finish_23
=================================  ==========================================================  =====================

The SRAMs draw 105 mW by the specification's figures (1.5 mW per spectrum bank, 3 mW per term bank, 2 mW per intensity
bank and 1 mW for the FIFO), and the PHY 15 mW from VDDPHY.

Clocks and resets
=================

==========  =====================  ==============  ==============  ========================================
Clock       Source                 Period (func)   Period (shift)  Use
==========  =====================  ==============  ==============  ========================================
``clk``     north pin              1.0 ns          10 ns           core and partitions, and every register
                                                                   in ``shift``
``pclk``    north pin              10 ns           not used        APB slave and its registers
``rx_clk``  PHY pin ``u_phy``      2.0 ns          not used        receive capture and the FIFO write side
==========  =====================  ==============  ==============  ========================================

The three clocks are asynchronous to each other. ``rx_clk`` is recovered inside the PHY and never leaves the block.
Inside the block ``clk`` runs from its pin down the vertical channel to a root at the centre of the partition array,
where one clock gate feeds the four partitions and the other branches feed the west column and the pixel registers.
The tree balances the top's registers against the partitions' register arrival. On the final database of the
current build the top's port registers see ``clk`` at a mean of 748.4 ps after the pin at SS, 559.0 ps at TT and
453.2 ps at FF (sign-off's clock check, run fuling_tcc_signoff_21 on fuling_tcc_finish_23). The last round makes 8
of the 15 stages of the partitions' clock delay line faster, so that the partitions' registers, and the mean over
both levels from which flat timing counts the port budgets, come earlier (``runs/fuling_tcc_eco.rst``). The fourth repair round clocks the launch
registers of the worst paths earlier from taps of their own branch (eight registers in run fuling_tcc_eco_skew_6),
and from commit 826ea18 sets the pixel registers' branch to the mean arrival again on the extracted wires
(``runs/fuling_tcc_eco.rst``). The block's
timing view carries the insertion delay of the build it comes from.

Each reset is active low, asserted asynchronously and released through a synchronizer in its own domain. Only the
reset synchronizers have asynchronous flops, and every other register resets synchronously, so a reset takes effect
only while its clock runs.

============  ==========================================================================  =========
Reset         Logic held in reset                                                         Minimum
============  ==========================================================================  =========
``rst_n``     the core, the partitions, the ``clk`` registers, and the receive domain     50 ns
``presetn``   the APB slave and the ``pclk`` registers, and the receive domain through     50 ns
              CTRL.RX_EN
``rx_rst_n``  the receive domain                                                          50 ns
============  ==========================================================================  =========

The resets may be asserted alone or together. What each one does alone is given in the specification, under Resets.

Port budgets count from the mean clock arrival at the registers of the port's clock. The external delays below are
the share outside the block, with every input driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF.

===============================================  ==========  ===========================  ========================
Ports                                            Clock       ``func``                     ``shift``
===============================================  ==========  ===========================  ========================
``pix_valid``, ``pix_data``, ``pix_last``        ``clk``     550 ps outside               5 ns outside
``pix_ready``                                    ``clk``     550 ps outside               5 ns outside
``apb_*``                                        ``pclk``    4 ns outside                 5 ns outside (``clk``)
``scan_in``, ``scan_out``, ``scan_en``           ``clk``     400 ps outside (``scan_en``  5 ns outside
                                                             held at 0)
``test_mode``                                    none        held at 0                    held at 1
``rst_n``, ``presetn``, ``rx_rst_n``             none        at most 1 ns from the pin    as in ``func``
                                                             to the synchronizers, no
                                                             hold check
===============================================  ==========  ===========================  ========================

Test
====

In ``shift`` (``test_mode`` = 1, ``scan_en`` = 1) every register runs on ``clk`` at 10 ns. The ``pclk`` and ``rx_clk``
registers take ``clk`` through test clock muxes, every clock gate is held open by its test enable, and the reset
synchronizer outputs are held inactive. ``scan_out`` is ANDed with ``test_mode``, so it is 0 in ``func``.

There are four chains. Chain k runs from ``scan_in[k]`` through chain k of ``u_part0``, ``u_part1``, ``u_part2`` and
``u_part3`` in turn, then through the top's own flops of chain k, and ends on a ``clk`` flop near the pins, whose
output reaches ``scan_out[k]`` through the ``test_mode`` gate. The partitions are joined in the RTL.

The flow builds the chains itself. The scan stage replaces every ``DFFHQN`` flop with the ``SDFH`` flop of the same
size and threshold, keeping its D, clock and QN nets and tying SE to ``scan_en``. The reset synchronizers' flops, which
have an asynchronous reset, have no scan twin and stay out of the chains. After global placement the flow orders each
level's own flops by position and cuts them into four chains of equal length, within one flop. No synchronizer's first
stage ends a chain.

``SDFH`` has a QN output only, and each link runs from QN to SI with no inverter added, so every flop inverts. A value
shifted into ``scan_in[k]`` appears at ``scan_out[k]`` after N cycles, where N is the chain's length, and inverted
when N is odd. The scan shift check (``make check-scan-shift``) simulates the netlists and finds each chain's length
and polarity, and a pattern generator must follow the same inversions.

=================================  ============================  =====================================================
Chain length                       Flops a chain                 Run
=================================  ============================  =====================================================
each partition                     707 or 708                    scan shift check on the partition's final netlist
                                                                 of run tcc_part_finish_3 (run tcc_part_scan_1)
top, partitions included           4,961 to 4,966                scan shift check on the final top with its
                                                                 ``scan_out`` port buffers (run fuling_tcc_scan_13 on
                                                                 fuling_tcc_finish_23)
=================================  ============================  =====================================================

Views
=====

``make LEVEL=<level> views`` collects a level's hand-off views from its final database in ``build/<level>/handoff``,
and ``make handoff`` does so for both levels, the partition first, since the top reads the partition's final views.
A level whose final database is missing or out of date is first built through its finish stage. The target fails
when a view is missing or empty.

============================  ===========================================================  ============================
File                          Contents                                                     Made by
============================  ===========================================================  ============================
``<level>.gds``               layout from the final DEF and the kit's cell layouts, with    finish stage
                              the partition's GDS merged at its four places at the top
``<level>.lef``               abstract                                                     finish stage
``<level>_<corner>.lib``      timing model for the slow, typical and fast corners          ``flow/finish_view.tcl``
``<level>.v``                 netlist of the final database                                ``flow/handoff_netlist.tcl``
``<level>_<corner>.spef``     parasitics for the slow, typical and fast corners            ``flow/handoff_spef.tcl``
``<level>.<mode>.sdc``        constraints of the ``func`` and ``shift`` modes, as          ``constraints/``
                              committed
``rx_phy.lef``                PHY abstract (top only)                                      ``views/``
``rx_phy_<corner>.lib``       PHY timing for SS, TT and FF (top only)                      ``views/``
``rx_phy_views.py``           generator of the PHY's LEF and Liberty from the data sheet   ``views/``
                              figures (top only)
``rx_phy_model.sv``           PHY behavioural model (top only)                             ``tb/``
``phy_feed_pkg.sv``           package through which a testbench drives the model (top      ``tb/``
                              only)
``manifest``                  the commit, then the SHA-256 of every file above             the ``views`` target
============================  ===========================================================  ============================

Each timing model is written in an OpenROAD session of its own from the functional SDC without its
``set_driving_cell`` lines, because ``write_timing_model`` counts a driving cell's delay into every arc. The top's
typical model reads the PHY's TT view and the partition's typical model. The kit has one extraction rule set, so the
three SPEF files of a level are copies of one extraction.

The first line of ``manifest`` is the commit of the checkout that collected the views, marked ``-dirty`` when the
checkout had uncommitted changes. The checksums can be checked in the folder with
``tail -n +2 manifest | sha256sum -c``.

Each SDC sources ``/opt/signoff/sdc.tcl``, which is installed with the sign-off tool, and takes the clock and
reference pin of every port delay from its ``at_mean_arrival``, so that the port budgets count from the mean clock
arrival at the registers. In OpenROAD or OpenSTA the SDC is read after the libraries, the netlist and the SPEF, with
``set ::clock_tree_built 1`` first, so that the clocks are propagated and the reference pin can be found. Without
that setting, or in a tool that cannot source the file and takes ``-clock <clock>`` in place of each
``at_mean_arrival <clock>``, the budgets count from the clock port and leave out the clock insertion delay.

The partition's views of the plan outline come from its final database of run tcc_part_finish_3, which passes
sign-off (runs tcc_part_signoff_3 and tcc_part_signoff_4); its Liberty views take an input's setup at 100 ps of input
slew and its hold at 10 ps, and give each data input ``max_transition`` 100 ps, which the top must meet. The top's
views of the last record come from the final database of run fuling_tcc_finish_20 (the RTL of b60e1f4), which
passes sign-off (fuling_tcc_signoff_19): ``make handoff`` built both levels' views from those builds (run
fuling_tcc_views_4), each Liberty corner in a session of its own. They have not been written from
fuling_tcc_finish_23.

Known limits
============

- The top's setup margin at SS is +2.1 ps in sign-off (fuling_tcc_signoff_21, ``ctl_shift[2]`` into ``u_part3``)
  and +5.6 ps in flat timing of both levels (fuling_tcc_flat_16, ``pix_ready`` into the pixel queue); hold at FF is
  +4.6 ps (the pixel queue).
- The margin of ``pix_ready``'s setup paths is +5.6 ps at SS in flat timing of both levels (run fuling_tcc_flat_16),
  which counts the port budget from the mean clock arrival over every register of both levels. The pixel registers
  stand 40.1 to 44.2 ps after the top's mean clock arrival at SS in the last round's session, within sign-off's 50
  ps (port skew 44.2 ps in fuling_tcc_signoff_21).
- The top's placement depends on OpenROAD's thread count and on the order of objects in memory, which moves with the
  address-space layout, the environment and the checkout's folder (runs det_1, det_2). The flow pins each stage's
  count and runs OpenROAD with a fixed layout and only its own variables (``flow/openroad.sh``); two runs from one
  folder repeat (``make check-repeat-place``). A rebuild from a clean checkout (``make signoff``) has not completed
  in one run: release_4 stopped in the top's eco stage at GRT-0703, and release_4r, resumed after the fix, built both
  levels but gave the top +0.3 ps of setup in sign-off and -1.2 ps in flat timing, so a rebuild that gives the
  signed-off figures is not shown; the build of b60e1f4 ran its stages in one folder.
- The kit's SRAM views are abstract and typical only, and the PHY's views are written from its data sheet. Timing,
  power and drop figures that rest on them are estimates, and the SRAM arcs carry a 10% derate.
- The kit ships no layout for the SRAMs, and the PHY has an abstract only, so their cells are empty in the GDS and
  are supplied at chip level.
- The drc check runs the kit's deck on a sample of the die's windows (270 of 1,350 in each run), with ``--seed``
  drawing others.
- VDDPHY has one bump on the plan outline.
- The committed constraints take the mean clock arrival from the sign-off command's own SDC procedures
  (``/opt/signoff/sdc.tcl``), which must be present to read them.
