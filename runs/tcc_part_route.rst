Partition routing
=================

Global routing (``make LEVEL=tcc_part route``, ``flow/route.tcl``) uses M2 to M6 for signals and clocks,
with layer adjustments of 0.5 on M2, 0.35 on M3, 0.25 on M4 and 0.2 on M5 and M6.

Repair at global route
----------------------

A first global route, on the tree of the first clock tree run, had no overflow. Usage was 16.7% overall
and 33% on M2. Setup at SS read -17.0 ps (TNS -138 ps), at the term banks' address inputs. Repair on
the global routes fixed it (+1.2 ps, 225 hold buffers), but the incremental reroute after it stopped:

::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (41, 228) usage=65535 limit=3300

The edge's usage had wrapped below zero after repair removed nine buffers. Repair was taken out of the
routing stage, and the tree stage was fixed instead (its third run, with a buffer for each SRAM, gained
19 ps of setup).

On the third tree, global routing again had no overflow (16.6% of the capacity used, 32.6% on M2,
259,330 um of wire). Setup at SS read +1.5 ps and hold at FF +3.7 ps, with no repair.

Detailed routing
----------------

Detailed routing of that global route, on M2 to M6 with 8 threads, ended clean after 44 min 41 s
(peak 14.3 GB). The checker's count after each iteration was:

=========  ==========  ============
iteration  violations  elapsed
=========  ==========  ============
0          6,844       14 min 40 s
1          1,179       17 min 31 s
2          787         5 min 52 s
3          27          2 min 13 s
4 to 18    1 to 3      about 7 min
19         0           19 s
=========  ==========  ============

The wires came to 202,810 um (48,877 on M2, 71,321 on M3, 41,554 on M4, 14,235 on M5, 26,821 on M6)
with 328,584 vias. check_antennas found no net and no pin in violation.

The stage then stopped at fill, before it had written its database:

::

   [ERROR DPL-0050] No fillers found for RVTN.

The rows hold cells of all three threshold flavours, and only the LVT fillers had been named. The
fill list now names FILLER and FILLERxp5 for L, R and SL.

Second run
----------

The stage was run again on the same tree database with the new fill list (commit 2949241, 8 threads).
Global routing gave the same figures as before (no overflow, setup +1.5 ps at SS, hold +3.7 ps at FF),
detailed routing again ended with no violation, now in 37 min 23 s, with the same wire lengths, and fill
and check_placement passed. This is the partition's first routed database (run tcc_part_drt_4).

The final stage on it, with extracted parasitics, read setup +135.8 ps at SS and a mean clock arrival
of 181 ps at SS and 105 ps at FF. Hold at FF missed by up to 42.8 ps, at the data inputs of the term
banks (from ``tl_data_q``) and the spectrum banks (from ``u_gather.request_row``): the SRAMs' 50 ps hold
against a macro clock that the routed wires made 40 ps later than its registers' (134.6 against
95.3 ps). The tree stage had met these paths on estimated parasitics. They are repaired by the eco
stage on the routed database (``flow/eco.tcl``).
