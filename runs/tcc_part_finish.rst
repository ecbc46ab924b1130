Partition final files
=====================

The final stage (``make LEVEL=tcc_part finish``) writes ``final.odb``, ``final.def``, ``final.v``, the
abstract ``tcc_part.lef`` and the extracted ``final.spef`` in one session (``flow/finish.tcl``). The GDS
is streamed by KLayout with the kit's technology file and its layer map, in a copy that names every LEF
by its full path. Each timing view (``tcc_part_slow.lib``, ``tcc_part_typical.lib``,
``tcc_part_fast.lib``) is written by ``flow/finish_view.tcl`` in a session that loads only that
corner's Liberty, from the functional SDC with its set_driving_cell line taken out.

No routed database exists yet, so the stage has not run on one. It was run on the tree database in a
scratch folder, to try the scripts and the stream: every file above was written. The abstract has its
VDD and VSS pins on M6, and the stream merged the three cell libraries with the fakeregfile and fakeram
cells left empty (GDS_ALLOW_EMPTY = fake.*).
