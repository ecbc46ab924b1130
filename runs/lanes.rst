Partition lane count
====================

The partition was synthesized with the flow's own script (``flow/synth.tcl``, SS libraries, LVT and RVT, macros as
black boxes) once with the RTL as committed (``LANES`` = 2) and once with ``read_slang -G LANES=1`` in a scratch folder.

===================  ===========  ==========================
figure               LANES = 1    LANES = 2
===================  ===========  ==========================
cells                16,480       31,876
chip area with SRAM  9,868 um2    11,843 um2
===================  ===========  ==========================

A lane is about 15,400 cells, most of it the 16 x 25-bit complex multiply and its carry-save trees. One lane lies
nearer the 22,000-cell estimate, but it takes the 2,048 terms of a partition in about 2,100 cycles a tile, so the
1,400-cycle throughput target would be missed. Two lanes are kept. The two-lane partition is within the limits'
planned size of 44,000 cells and the synthesized-size bound of 1.5 times that.

With two lanes the workload runs at 1,320 cycles a tile (``runs/bench.rst``). The one-lane interval is the plan's
estimate and was not simulated, since the term store's word format carries one term for each of two lanes.
