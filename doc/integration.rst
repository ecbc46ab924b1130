=========================
Fuling-TCC integration
=========================

Fuling-TCC is delivered as one hard block, ``fuling_tcc``, that holds four copies of the hardened partition
``tcc_part``, the receive PHY macro ``rx_phy`` and 53 SRAM macros. This page gives what chip integration needs to place,
supply, clock and connect the block. Ports, registers and their behaviour are in the interface reference, and the
design itself in the specification.

Hand-off views
==============

The Makefile builds every view from the repository and the installed tools. Until routing is complete at both levels
only the placed databases exist, and the views below marked as open are not yet produced.

=====================  ==============================================  ======================================
View                   Made by                                         State
=====================  ==============================================  ======================================
synthesized netlists   ``make LEVEL=tcc_part synth``,                  built
                       ``make LEVEL=fuling_tcc synth``
placed databases       ``make LEVEL=... place``                        built
partition abstract     ``make LEVEL=fuling_tcc part-views``            built from the placed partition, for
and timing views                                                       the top's floorplan and early checks
PHY LEF and Liberty    ``views/rx_phy_views.py``                       committed, generated
routed databases, GDS  ``make LEVEL=... finish``                       open
final netlists, SPEF   written by the finish stage and sign-off        open
LEF and Liberty of     the finish stage, one corner a session          open
the top
=====================  ==============================================  ======================================

Placement and outline
=====================

The block is 474.44 x 279.84 um. The PHY is centred on the west edge, the pixel port is at the east end of the
horizontal channel, and the APB, reset, test and clock pins are on the north edge. The PHY keeps a 10 um placement
halo, and no signal may be routed over it on M1 to M7. Signal routing inside the block uses M1 to M7, with M8 and M9
reserved for the supply mesh.

Supplies
========

========  ===============================================  ====================================================
Net       Use                                              Connection
========  ===============================================  ====================================================
VDD       core cells, SRAMs, partitions                    M9 bumps on a 40 um pitch, alternating with VSS
VSS       shared ground                                    M9 bumps, joined in metal with the ground under the
                                                           PHY
VDDPHY    the PHY alone, at core voltage                   its own bumps over the PHY, never joined to VDD
========  ===============================================  ====================================================

The static drop limit is 3% per rail, of which 2.2% belongs to the top level and 0.8% to the partition. The drop
analysis takes the bump positions as its sources.

Clocks and resets
=================

``clk`` (1.0 GHz) and ``pclk`` (100 MHz) are block inputs. ``rx_clk`` (500 MHz) is recovered inside the PHY and never
leaves the block. The three are asynchronous. Each reset (``rst_n``, ``presetn``, ``rx_rst_n``) is active low,
asserted asynchronously and must be held for at least 50 ns. Port budgets count from the mean clock arrival at the
port registers: 550 ps outside the block for ``pix_*`` against ``clk`` and 4 ns for ``apb_*`` against ``pclk``.

Test
====

In shift mode (``test_mode`` = 1, ``scan_en`` = 1) every register is clocked from ``clk`` at 10 ns. Chain ``k`` runs
from ``scan_in[k]`` through the top level's own chain ``k``, then chain ``k`` of ``u_part0`` to ``u_part3``, and
then one more top-level flop, the one of ``clk`` nearest the pin, to ``scan_out[k]``. The scan flops invert (ASAP7's scan flop has only QN), so a pattern generator must follow the
inversions in each chain.
