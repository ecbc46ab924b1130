=============
Design review
=============

The plan was reviewed twice before design work by readers who had no part in it and worked concrete cases through
it. Rows A1 to A14 are the faults found in the architecture, and rows B1 to B6 the cases found in the second reading.
Rows C1 to C4 come from the reading of the change made after the first full pass, which reshaped the outline,
corrected the top's planned size and, in its first draft, moved part of the IR budget from the partition to the top.
Every row held for the plan it was found in, and every fix is now part of the specification. No requirement was
eased.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Pixel outputs launched from ``ifft`` in the west column travel about 390 um to the east pins with
       the clock balanced to the partitions, about 610 to 630 ps against the 420 ps that the 550 ps budget
       and the uncertainty leave.
     - serious
     - Pixel registers and the ``pix_ready`` skid buffer sit at the east end of the horizontal channel, fed
       by one full-cycle register stage. ``clk`` enters at the vertical channel with its root at the array
       centre, and port budgets count from the mean clock arrival.
     - signoff ``slack``, ``sdc`` and ``clocks`` on ``pix_*`` at both corners; bench ``+test=stalls``
   * - A2
     - One engine doing a tile's row pass and then its column pass needs 336 + 26 + 1,024 + 33 = 1,419
       cycles, more than the 1,400-cycle interval.
     - serious
     - Separate row and column engines, each on its own intensity buffer, with the conditions C, R, L <= T
       and C + R + L <= 2T.
     - bench ``+test=workload`` (``tile_cycles``, signoff ``goals``) and ``+test=wideband``
   * - A3
     - The payload fills all 64 bits, so a short frame or an overflow shifts every later tile by the lost
       words, with no error seen.
     - serious
     - Two tag bits (start, abort) beside the FIFO SRAM under the same pointers. ``rx_capture`` drops the
       rest of a bad frame, ``rx_unpack`` resynchronizes on the start tag and discards the tile, and the
       error is counted.
     - bench ``+test=frames`` and ``+test=overflow``
   * - A4
     - The intensity buffer is cleared only behind the column read, so after power-on or a core reset in
       mid-tile the first tiles add onto stale sums.
     - serious
     - ``intensity_acc`` clears all four banks after every core reset (256 cycles), and STATUS.READY stays
       0 until then.
     - bench ``+test=resets`` and ``+test=reset_random``; signoff ``gatesim`` from random starts; four-
       state reset simulation
   * - A5
     - With synchronous resets and a partition gate open only during a tile, gated registers see no edge in
       reset, and term writes between swaths meet a stopped clock while APB answers OKAY.
     - serious
     - Every gate is forced open during its domain's reset and for the boundary depth after it, and the
       partition gate opens a cycle ahead of any term-load word or broadcast beat.
     - four-state reset simulation; bench ``+test=terms``
   * - A6
     - Eight 33.6 um spectrum banks in two columns of four are 134.4 um tall in a 131 um partition.
     - moderate
     - Two groups of four, each a facing pair of columns two banks high (67.2 um), around the gather near
       the port corner.
     - the partition floorplan script's macro placement; signoff ``macros`` and ``placement``
   * - A7
     - Four 16.72 x 42 um intensity banks do not fit south of the PHY band with a pin channel.
     - moderate
     - One tile buffer as a facing pair north of the PHY and one south, with a register stage to the far
       pair.
     - the top floorplan script; signoff ``macros`` and ``placement``
   * - A8
     - f = a - b on the packed index is wrong when u_a < u_b (a = 32, b = 1 gives 31 instead of 63).
     - moderate
     - Each axis is subtracted modulo 32 with no borrow, in the model and the RTL.
     - model self-test ``test_axes_do_not_borrow``; bench ``+test=index``
   * - A9
     - ``ctl_term_words[9:0]`` counts only to 1,023, so a full list of 1,024 words a lane wraps.
     - moderate
     - ``ctl_term_words[10:0]``, and TERM_WORDS rejects 0 and values above 1,024.
     - bench ``+test=workload`` with all 8,192 terms
   * - A10
     - Registering ``scan_en`` and ``test_mode`` at the partition boundary turns them into scan flops and
       breaks the chains in shift.
     - moderate
     - Clock and test ports are not registered at the boundary.
     - scan shift simulation through every chain at both levels
   * - A11
     - An APB reset alone returns the PHY's ``cfg_*`` pins to their defaults under a running link.
     - moderate
     - CTRL.RX_EN, cleared by ``presetn``, holds the receive domain in reset, and a PHY_CFG write while it
       is set ends with ``apb_pslverr``.
     - bench ``+test=apb_reset``
   * - A12
     - An APB access in the first ``pclk`` cycle after ``presetn`` rises is missed while the synchronizer
       still holds reset.
     - moderate
     - ``apb_pready`` is low in reset, and an access first seen in its access phase is started.
     - bench ``+test=resets`` (an access in the first cycle after each reset)
   * - A13
     - Partition budgets of 400 ps in and 300 ps out fail when counted from the partition clock pin, about
       180 ps ahead of its registers.
     - moderate
     - Budgets count from the mean clock arrival at the registers, as every port budget does.
     - signoff ``clocks`` and ``slack`` of the partition; flat timing across both levels
   * - A14
     - The 5% early derate cuts the PHY hold window from 60 to 57 ps.
     - minor
     - Hold at the capture registers is closed against the derated window with delay cells on the data and
       no exception.
     - signoff ``slack`` (hold) at both corners on ``rx_capture``
   * - B1
     - The partition sees ``res_ready`` one cycle late and its output leaves one cycle later, so after the
       top's FIFO fills two more results arrive with ``res_ready`` low. A top that takes only valid-and-
       ready transfers drops them while the partition counts them as sent. Long groups rarely fill the
       FIFO, short groups do.
     - serious
     - ``res_ready`` is a permission: every cycle with ``res_valid`` high is a transfer, at most 3 results
       follow a fall of ``res_ready``, and the top lowers it at 4 free entries counting those in flight.
     - bench ``+test=short_groups`` (case ``short_groups``, one- and two-term groups)
   * - B2
     - The free-slot status is stale while a header crosses the PHY, the FIFO and the status synchronizer,
       so a sender that polls it can queue a third tile. The FIFO overflows in the 530 cycles before a slot
       frees, and the tile is lost though the sender kept the rule.
     - serious
     - STATUS.RELEASED counts every frame that the sender starts once, and a sender keeps at most two frames
       unreleased, the new one included. Each header carries the sender's frame number, so a frame that the
       link loses, corrupts or joins to another is released when the next accepted header skips its number.
     - bench ``+test=workload`` (tiles offered by the rule), ``+test=overflow`` (a sender that breaks it),
       ``+test=sender_headers`` (headers corrupted on the link) and the link-error tests in
       ``runs/bench.rst``
   * - B3
     - With no defined frame boundary, a receive reset released in mid-frame lets a payload word pass as a
       header, giving a wrong tile or a lasting misalignment.
     - serious
     - A frame is 385 consecutive valid words after at least one idle cycle. After any reset or error the
       capture waits for ``rx_valid`` low before it accepts a header.
     - bench ``+test=frames``, ``+test=resets`` and ``+test=reset_random``
   * - B4
     - A core reset during a ``clk``-register access either leaves the master waiting for ``apb_pready``
       for good or reissues a write after the state behind it was reset, and an access made while ``rst_n``
       is low is undefined.
     - serious
     - Such an access ends with ``apb_pready`` = 1 and ``apb_pslverr`` = 1 and is never reissued.
     - bench ``+test=core_reset_apb``, ``+test=core_reset_pslverr`` and ``+test=resets``
   * - B5
     - SHIFT, TERM_WORDS and BAND crossing to ``clk`` as static settings return to reset values on
       ``presetn`` alone, at an edge unrelated to ``clk``, so a tile can start with a term count of 0 or
       change its band during its row pass. A software write in traffic does the same.
     - serious
     - The settings are ``clk`` registers written through the bridge and reset only by ``rst_n``.
       ``tile_sched`` copies them at each tile's start, and the tile uses the copy until its last pixel.
     - bench ``+test=apb_reset`` (``presetn`` alone in mid-tile, configuration written in mid-traffic);
       signoff ``crossings``
   * - B6
     - The 16-bit addition of partial sums in ``intensity_acc`` was undefined. With saturation, partial
       sums of 30,000, 10,000 and -20,000 give 12,767 in one arrival order and 20,000 in another, so pixels
       would depend on arbitration.
     - moderate
     - The top adds modulo 2^16, which does not depend on the order, and SHIFT is chosen so that every
       result and every complete sum stays within 16 bits (SHIFT = 21 on the workload, peak sum 25,931).
     - model self-tests ``test_modulo_wrap`` and ``test_order_is_free``; bench ``+test=index`` (case
       ``index``)
   * - C1
     - Moving the IR split to 2.5% at the top and 0.5% in the partition does not close the drop. The
       measured drops add to 2.73 + 0.28 = 3.01% at ``u_part0``, over 3% (runs fuling_tcc_signoff_2 and
       tcc_part_signoff_2, old outline). The partition's 0.28% was read with its whole M6 pins as ideal
       sources, while in place it is fed only where the top's M7 straps cross them, so it is a lower
       bound.
     - serious
     - The split stays 2.2% at the top and 0.8% in the partition. The partition's drop is measured with
       its supply fed at the top's strap crossings, the project's own check adds the top's drop at each
       partition to the partition's own drop against 3% on VDD and VSS, and the top's grid is fixed where
       its drop arises.
     - signoff ``ir`` at both levels; the project's own check of the summed drop at each partition
   * - C2
     - The top's cell setting of 94,000 can never be the first limit to fail. The die area goal of
       137,000 um2 leaves a west column of at most about 103 um, which holds about 58,000 cells at 52%.
     - moderate
     - None. The setting stays twice the planned size, as in the partition, because synthesis settings
       alone move the count by half. The die area goal is the tighter bound and is locked as well.
     - signoff ``size`` (the ``cells`` setting); signoff goal ``die_area_um2`` at both levels
   * - C3
     - The rule that sets ``LANES`` nearest 22,000 partition cells picks one lane (16,480 cells), not
       two (31,876), and the two-lane design is about 175,000 cells against the estimate of about 104,000.
     - serious
     - Two lanes stay, because one tile every 1,400 cycles is a requirement and the cell counts are
       estimates. One lane would take about 2,100 cycles a tile. The specification states the rule's
       outcome and its reason, and the total is reported.
     - bench ``+test=workload`` (``tile_cycles``, signoff goal ``bench_tile_cycles`` at most 1,400);
       the size table of the README
   * - C4
     - With the die about 300 um tall, a 96 um west column holds the top's cells and macros at 50.3%,
       not 52%, and the plan's top macro total of 7,590 um2 is wrong (7,651 um2).
     - minor
     - The column is 93 um and the macro total corrected, which gives a die of 447.36 x 299.28 um
       (1.495:1).
     - the project's floorplan check in CI (starting utilization, die area goal and the aspect window of
       1.45:1 to 1.55:1)
