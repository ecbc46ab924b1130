Partition synthesis and placement
=================================

``make LEVEL=tcc_part place`` builds the partition from its RTL: synthesis (``flow/synth.tcl``), floorplan with the
macros and pins placed by script, scan flop swap, grid, and placement with the four chains stitched by location.
Timing is read at SS with ideal clocks and placement parasitics, hold at FF.

First run
---------

Yosys's generic netlist was mapped by ABC with its own restructuring script. The lanes' 52-bit adders came out as
ripple carries, 1.8 ns long, and placement ended at WNS -265 ps on the accumulate paths.

Fix
---

ABC now maps the generic netlist as it stands (``flow/synth.abc``), so that the adders keep the parallel-prefix form
that Yosys gives them, with LVT and RVT cells and SLVT left to timing repair. The same adder maps at 516 ps, and the
worst register-to-register path before wires is about 650 ps. No RTL stage needed another register.

Figures
-------

=====================================  ==================  ==================
figure                                 first run           after the fix
=====================================  ==================  ==================
cells after synthesis                  28,725              31,862
placed cells                                               31,138
setup WNS at SS                        -265 ps             +6.3 ps
setup TNS at SS                                            0
hold WNS at FF, before the tree                            -10.7 ps
starting utilization                   51.6%               52.1%
placed utilization                                         52.8%
SLVT share                                                 0%
scan flops, chains                                         2,830 in 4 chains of 707 and 708
=====================================  ==================  ==================

The first run's RTL was older than the fixed run's, so the cell counts differ by more than the mapping. The tightest
endpoints after the fix are ``ctl_done`` (+6.3 ps, its flop drives a weak inverter), ``scan_out`` (+75 ps), the term
store's read bank select (+47 ps) and the SRAM addresses (+89 ps). The hold misses before the tree are at the term
banks' write data and are left to the clock tree stage's repair (``runs/tcc_part_cts.rst``).

Checks
------

``scripts/check_floorplan.tcl`` passes on the placed database. It was run once on a copy with one spectrum bank turned
to R90 and failed on three items (turned macro and overlap, 629 cells in a halo, 47 rows in a halo).
``flow/check_constraints.tcl`` failed as it should on a misspelt port in the SDC and on the unstitched scan database
(2,830 unconstrained endpoints). ``signoff run signoff/tcc_part.toml --early build/tcc_part/place.odb`` passes lock,
placement, sdc, constrained and exceptions. ``make ci-part`` took 11.4 minutes at 8 threads.
