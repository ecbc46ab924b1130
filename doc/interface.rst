====================
Fuling-TCC interface
====================

This page gives what is seen at the ports of ``fuling_tcc`` and ``tcc_part``, at the internal interface of
``intensity_acc`` and in the APB registers. Formats, arithmetic and resets are defined in the specification. A transfer
on a valid and ready pair takes place at a rising edge of its clock at which both are high, unless a table says
otherwise.

Top level ``fuling_tcc``
========================

Ports
-----

=====================  ===  =====  ==========  ===========================================================================
Port                   Dir  Width  Clock       Meaning
=====================  ===  =====  ==========  ===========================================================================
``clk``                in   1                  core clock, 1.0 ns
``rst_n``              in   1      async       core reset, active low
``pclk``               in   1                  APB clock, 10 ns
``presetn``            in   1      async       APB reset, active low
``apb_paddr``          in   12     ``pclk``    byte address, word aligned
``apb_psel``           in   1      ``pclk``    select
``apb_penable``        in   1      ``pclk``    access phase
``apb_pwrite``         in   1      ``pclk``    1 = write
``apb_pwdata``         in   32     ``pclk``    write data
``apb_prdata``         out  32     ``pclk``    read data, valid with ``apb_pready``
``apb_pready``         out  1      ``pclk``    access complete
``apb_pslverr``        out  1      ``pclk``    access failed, valid with ``apb_pready``
``rx_rst_n``           in   1      async       receive reset, active low
``pix_valid``          out  1      ``clk``     a pixel is offered
``pix_data``           out  16     ``clk``     pixel, unsigned
``pix_last``           out  1      ``clk``     the offered pixel is the tile's last (n = 1,023)
``pix_ready``          in   1      ``clk``     the receiver takes the offered pixel
``test_mode``          in   1                  1 in ``shift``: test clock muxes select ``clk``, reset synchronizers
                                               held inactive
``scan_en``            in   1                  1 in ``shift``: scan flops shift, clock gates open
``scan_in``            in   4                  scan chain inputs
``scan_out``           out  4                  scan chain outputs, 0 in RTL
=====================  ===  =====  ==========  ===========================================================================

Port budgets in ``func``: APB inputs and outputs 4 ns against ``pclk``, ``pix_`` outputs and ``pix_ready`` 550 ps
against ``clk``. The test ports are held by case analysis in ``func``.

Receive PHY
-----------

The PHY is the macro ``rx_phy``, instance ``u_phy``, 48 x 96 um with every signal pin on its east face.

=================  ===  =====  ==========  ================================================================
Pin                Dir  Width  Clock       Meaning
=================  ===  =====  ==========  ================================================================
``rx_clk``         out  1                  recovered clock, 2.0 ns
``rx_data``        out  64     ``rx_clk``  word, changes 60 to 240 ps after ``rx_clk`` rises
``rx_valid``       out  1      ``rx_clk``  ``rx_data`` holds a word, same timing
``cfg_eq``         in   4      static      equalizer setting, from PHY_CFG.EQ
``cfg_cdr_bw``     in   2      static      clock recovery bandwidth, from PHY_CFG.CDR_BW
``cfg_term_en``    in   1      static      termination enable, from PHY_CFG.TERM_EN
=================  ===  =====  ==========  ================================================================

The PHY draws 15 mW from VDDPHY and shares VSS; neither supply appears in the RTL.

A frame is exactly 385 consecutive words with ``rx_valid`` high, preceded by at least one cycle with ``rx_valid`` low.

=============  =======  ==========================================================================================
Word           Bits     Content
=============  =======  ==========================================================================================
0 (header)     [63:48]  16'h7CC1
0 (header)     [47:32]  16'd384
0 (header)     [31:24]  FRAME, the frame number (see Sender rule)
0 (header)     [23:16]  ~FRAME, its complement
0 (header)     [15:0]   free (a tile tag), not checked
1 to 384       [63:0]   payload word i = words 1 + i: bits [64 i + 63:64 i] of a 24,576-bit little-endian
                        stream in which coefficient k occupies bits [24 k + 23:24 k] as {im[11:0], re[11:0]}
=============  =======  ==========================================================================================

Three payload words carry eight coefficients. Beat n (0 to 511) is stream bits [48 n + 47:48 n] and is spectrum word
m = n.

Pixel port
----------

Each tile gives 1,024 pixels in the order n = 32 x + y (x outer). ``pix_valid``, once raised, stays high with
``pix_data`` and ``pix_last`` unchanged until the pixel is taken. ``pix_ready`` may be low for any number of cycles and
may change in any cycle; no pixel is lost or repeated. ``pix_last`` is 1 on pixel 1,023 of every tile and 0 otherwise.
With ``pix_ready`` held high a tile leaves at one pixel a cycle, except that up to 3 empty cycles can follow its first 4
pixels when the previous tile's last pixel waited for ``pix_ready``. Tiles leave in the order in which they were
accepted.

Partition ``tcc_part``
======================

======================  ===  =====  ===========================================================================
Port                    Dir  Width  Meaning
======================  ===  =====  ===========================================================================
``clk``                 in   1      gated partition clock
``rst_n``               in   1      synchronous core reset, active low, synchronized by the top
``bc_valid``            in   1      spectrum word write
``bc_slot``             in   1      slot written
``bc_addr``             in   9      spectrum word m
``bc_data``             in   48     spectrum word
``tl_valid``            in   1      term load write
``tl_addr``             in   12     {word[9:0], quarter[1:0]}
``tl_data``             in   32     bits [32 q + 31:32 q] of the term word
``ctl_start``           in   1      one-cycle start of a tile
``ctl_slot``            in   1      slot to compute, sampled with ``ctl_start``
``ctl_term_words``      in   11     words per lane N, 1 to 1,024, sampled with ``ctl_start``
``ctl_shift``           in   5      result shift, sampled with ``ctl_start``
``ctl_done``            out  1      one-cycle pulse once every result of the tile has been sent
``res_valid``           out  1      a result; every cycle with ``res_valid`` high is a transfer
``res_index``           out  10     output index f
``res_data``            out  32     {imaginary[15:0], real[15:0]}
``res_ready``           in   1      permission to send
``test_mode``           in   1      not registered at the boundary
``scan_en``             in   1      not registered at the boundary
``scan_in``             in   4      not registered at the boundary
``scan_out``            out  4      0 in RTL
======================  ===  =====  ===========================================================================

Every functional input and output, ``rst_n`` included, is registered at the boundary inside the partition. The
parameter ``LANES`` is 2 and is never overridden.

Term load
  A ``tl_valid`` cycle stores one quarter. Quarters 0 to 2 of a word are collected and the 128-bit word is written to
  term bank word[9:8], row word[7:0], when quarter 3 arrives. The quarters of one word come in the order 0, 1, 2, 3.
  The top sends term loads only while the partition computes nothing.

Control
  ``ctl_start`` is given only to an idle partition whose slot ``ctl_slot`` is full. The partition sends each lane's
  results in the lane's own order and raises ``ctl_done`` for one cycle after the last result of the tile.

Results
  ``res_ready`` is a permission, not a handshake. The partition raises ``res_valid`` only in a cycle whose decision used
  a registered ``res_ready`` of 1, so after ``res_ready`` falls at the top's pin at most 3 more results arrive there.
  The top lowers ``res_ready`` from a flop whenever its FIFO for that partition has fewer than 4 free entries,
  counting results in flight, and never drops a result.

  The two lanes share the port round robin. In every cycle whose decision sees a registered ``res_ready`` of 1 and a
  result waiting in either lane's queue, one result is sent, and when both lanes have one waiting, the lane not served
  last goes first. A waiting result therefore leaves within two permitted cycles, and neither lane waits for the other,
  whatever the numbers of results that the two lanes give.

``intensity_acc``
=================

``intensity_acc`` holds the four intensity banks, the four result FIFOs, the read-modify-write pipeline and the
post-reset clear, and instantiates ``ifft`` and ``pix_out``.

=======================  ===  ===========  ======================================================================
Port                     Dir  Width        Meaning
=======================  ===  ===========  ======================================================================
``clk``, ``rst_n``       in   1            core clock and synchronized core reset
``test_mode``            in   1            for its clock gates
``scan_en``              in   1            for its clock gates
``res_valid``            in   4            from ``u_part0`` to ``u_part3``
``res_index``            in   4 x 10       packed array [3:0]
``res_data``             in   4 x 32       packed array [3:0]
``res_ready``            out  4            to ``u_part0`` to ``u_part3``, each from a flop
``tile_start``           in   1            one cycle: a tile starts accumulating into buffer ``tile_buffer``
``tile_buffer``          in   1            0 = A, 1 = B
``tile_band``            in   5            the tile's copied BAND, valid with ``tile_start``
``tile_pix_shift``       in   3            the tile's copied PIX_SHIFT, valid with ``tile_start``
``tile_compute_done``    in   1            one cycle: all four ``ctl_done`` of the current tile seen
``buffer_free``          out  2            level: the buffer is zero and unassigned
``clear_done``           out  1            level: the post-reset clear has finished
``tile_pixels_done``     out  1            one cycle: a tile's last pixel has been taken on the pixel port
``busy``                 out  1            anything in flight inside
``pix_*``                     1, 16, 1, 1  the top's pixel port
=======================  ===  ===========  ======================================================================

After ``tile_compute_done`` the buffer waits until its results have drained into it, then passes to the row engine
when that is free, then to the column engine when that is free. ``buffer_free`` rises once the column engine has
cleared the last word behind its read.

APB registers
=============

The slave follows the AMBA APB protocol with ``apb_pready`` and ``apb_pslverr``. Addresses are byte addresses of
32-bit words; ``apb_paddr[1:0]`` is ignored. Unmapped addresses read 0 and ignore writes, with ``apb_pslverr`` = 0.
Writes to read-only registers and reads of TERM_DATA behave the same way while the core is out of reset. Bits outside a
register's fields read 0 and are ignored on write, and the range checks below look only at the field bits.

======  ==========  ======  ======  =====================================================================  ============
Offset  Name        Access  Domain  Fields                                                                 Reset
======  ==========  ======  ======  =====================================================================  ============
0x000   ID          RO      pclk    [31:0] identification                                                  32'h7CC00100
0x004   CTRL        RW      pclk    [0] RX_EN; the receive domain is held in reset while 0                 0
0x008   PHY_CFG     RW      pclk    [3:0] EQ, [5:4] CDR_BW, [6] TERM_EN                                    8, 1, 1
0x010   STATUS      RO      clk     [0] READY, [1] IDLE, [15:8] RELEASED, [31:16] TILES_OUT                0
0x014   SHIFT       RW      clk     [4:0] result shift                                                     0
0x018   TERM_WORDS  RW      clk     [10:0] words per lane, 1 to 1,024                                      1024
0x01C   BAND        RW      clk     [4:0] band limit, 0 to 16                                              10
0x020   PIX_SHIFT   RW      clk     [2:0] pixel shift, pixel = clamp((re <<< 4) >>> PIX_SHIFT)             4
0x030   TERM_ADDR   RW      clk     [13:0] {partition[1:0], word[9:0], quarter[1:0]}                       0
0x034   TERM_DATA   WO      clk     [31:0] quarter written at TERM_ADDR, then TERM_ADDR increments         none
0x040   RX_GOOD     RO      clk     [15:0] tiles accepted into a slot                                      0
0x044   RX_ERRORS   RO      clk     [15:0] aborted frames, [31:16] rejected headers                        0
======  ==========  ======  ======  =====================================================================  ============

Status fields
-------------

==============  ======================================================================================
Field           Meaning
==============  ======================================================================================
READY           the core is out of reset and the post-reset clear of the intensity banks is done
IDLE            no tile anywhere: FIFO, slots, partitions, buffers and pixel output all empty
RELEASED        8-bit wrapping count of frames released since core reset, each frame once: a tile computed or
                discarded, or a frame whose number an accepted header skips
TILES_OUT       16-bit wrapping count of tiles whose last pixel has left
RX_GOOD         16-bit count of tiles accepted into a slot (all 384 payload words, 512 beats broadcast)
RX_ERRORS low   16-bit count of aborted frames: short, long and overflow
RX_ERRORS high  16-bit count of rejected headers (wrong magic, length, FRAME complement or frame number)
==============  ======================================================================================

The counters wrap and are cleared by a core reset only. A read returns the fields of one ``clk`` cycle within the
access, and each field follows the event it counts within 2 ``clk`` cycles. A computed tile counts in RELEASED when the
last of its four ``ctl_done`` pulses reaches the top, a discarded tile when ``rx_unpack`` reads the FIFO entry that ends
it or a receive reset frees its filling slot, and a frame whose number is skipped when ``rx_unpack`` accepts the header
that skips it. An aborted frame counts in RX_ERRORS when ``rx_unpack`` reads the FIFO entry that ends it, and a rejected
header when ``rx_unpack`` reads it. A tile counts in RX_GOOD when its last beat is broadcast and in TILES_OUT when its
last pixel is taken, and IDLE rises within 2 cycles of the last of these events.

Access timing
-------------

ID, CTRL and PHY_CFG complete in the access phase with no wait state. A write to CTRL or PHY_CFG takes effect at the
``pclk`` edge that ends its setup phase, or at the edge that ends the first cycle of its access phase when the access is
first seen there. The ``clk`` registers go through the bridge (a toggle request and acknowledge with held address and
data) and complete with wait states, several ``pclk`` cycles for a ``clk`` register. ``apb_pready`` is low while the APB
logic is in reset, and an access first seen in its access phase (``apb_psel`` and ``apb_penable`` high) is started, so
an access in the first ``pclk`` cycle after ``presetn`` rises completes with wait states.

An access ends with ``apb_pslverr`` = 1 and changes nothing when:

- it writes PHY_CFG while CTRL.RX_EN = 1;
- it writes TERM_WORDS with 0 or a value above 1,024 in [10:0];
- it writes BAND with a value above 16 in [4:0];
- it reaches a ``clk`` register while the core is in reset, or its ``apb_pready`` rises while the core reset is
  asserted, as it does when a core reset interrupts it. Such an access is never reissued, and whether an interrupted
  write took effect is not defined.

Configuration
-------------

SHIFT, TERM_WORDS, BAND and PIX_SHIFT are ``clk`` registers reset only by ``rst_n``. ``tile_sched`` copies them when a
tile starts and the tile uses the copy until its last pixel has left, so a write during traffic applies to the tiles
that start after it. PHY_CFG drives the PHY's ``cfg_*`` pins and can change only while RX_EN = 0, so the receive domain
is in reset whenever they move.

Term loading
------------

Software writes TERM_ADDR once and then TERM_DATA repeatedly. TERM_ADDR increments by 1 after each TERM_DATA write and
wraps over all 14 bits, so TERM_ADDR = 0 followed by 16,384 writes loads words 0 to 1,023 of partitions 0 to 3, four
quarters a word. The quarters of a word must be written in the order 0 to 3. A TERM_DATA write made while any
partition computes waits with ``apb_pready`` low until the partitions are idle, and no tile starts while a term write is
pending. The term banks are not cleared by any reset.

Sender rule
-----------

The sender numbers its frames: FRAME in the header is its count of frames started before this one, modulo 256. It may
start a frame only while (frames started) - RELEASED <= 1, taken as a signed 8-bit number, that is with at most two
frames unreleased, the new one included.

``rx_unpack`` keeps the number N that it expects next, 0 after a core reset and kept through receive resets. It accepts
a header only when its magic, length and complement are right and FRAME is N or N + 1 (modulo 256). FRAME = N + 1 means
that frame N never reached a slot: the link lost it whole, corrupted its header or joined it to the frame before it, or
it overflowed before its header entered the FIFO. Frame N is then released when the header of frame N + 1 is accepted. N
becomes FRAME + 1. Any other header is rejected and releases nothing. A frame whose header was accepted is released
once, when its tile is computed or discarded. So every frame that the sender starts is released once, after any of the
link errors in the table below, and RELEASED never runs ahead of the frames started. The one exception is a payload word
after a gap inside a frame that passes every header check, which a random payload does with a probability of 2^-47.

RELEASED falls behind the frames started only for frames lost at the end of the stream, which no later header has
skipped yet. While (frames started) - RELEASED = 1 the sender starts its next frame as usual, and its header releases
the lost one. With two frames unreleased the sender waits, and STATUS.IDLE = 1 in a read that begins at least 30 ns
after the last word of its last frame reached, or would have reached, the PHY pins means that both were lost. Whenever
the sender reads IDLE = 1 that way, RELEASED equals N and the sender may take RELEASED as its count. It does so in that
case, so that the stream goes on with the number N, and after any reset, once STATUS.READY = 1 and STATUS.IDLE = 1.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Situation
     - Outcome
   * - Two or more gather requests for the same spectrum word
     - One read serves them all in the same cycle.
   * - Gather requests for different words in one bank
     - One word a cycle, in a free order. Both lanes' term streams hold until all four operands are read.
       Results do not depend on the order.
   * - Broadcast write and gather read in one spectrum bank
     - Both proceed. The banks have a write and a read port, and the write goes to the filling slot while
       the gather reads the computing slot.
   * - Both lanes of a partition close a group in the same cycle
     - Both results are sent, each in its lane's order, with the lanes served round robin (see Results under
       ``tcc_part``).
   * - Results for the same f or the same intensity word from several partitions
     - Each is added modulo 2^16 in a free order, back-to-back updates of one word included. The final sum
       does not depend on the order.
   * - The top's result FIFO for a partition nearly full
     - ``res_ready`` falls at 4 free entries, at most 3 more results arrive and none is lost. The
       partition's lanes stall when its own result FIFO fills.
   * - TERM_DATA write while a tile computes
     - The access waits (``apb_pready`` low) until the partitions are idle, and the next tile start waits
       for the write. The tile in flight uses the old terms and every later tile the new ones.
   * - TERM_ADDR write while a tile computes
     - Takes effect at once. It does not touch the term banks.
   * - SHIFT, TERM_WORDS, BAND or PIX_SHIFT written while tiles are in flight
     - The tiles in flight keep their copies. Tiles that start after the write has completed use the new
       value, and a tile that starts while the write is in the bridge may use either value.
   * - APB access while ``presetn`` is low
     - Not started. ``apb_pready`` stays low.
   * - APB access in the first ``pclk`` cycle after ``presetn`` rises
     - Started and completed with wait states.
   * - ``clk``-register access while ``rst_n`` is low, or with ``rst_n`` asserted before its ``apb_pready``
       rises
     - Ends with ``apb_pready`` = 1 and ``apb_pslverr`` = 1 and is not reissued.
   * - ``clk``-register access in the first ``pclk`` cycle after ``rst_n`` rises
     - Waits until the core reset has been released in ``pclk`` and then completes normally.
   * - ``pclk``-register access while ``rst_n`` is low
     - Completes normally with no wait state.
   * - APB access during or after ``rx_rst_n``
     - Not affected.
   * - FIFO full when a word must be written
     - Overflow. The frame is aborted, an abort entry is written when there is room and the rest of the
       frame is dropped until ``rx_valid`` falls. When ``rx_unpack`` reads the abort entry, RX_ERRORS[15:0]
       increments and the frame's tile, if it has one, is discarded and released. A frame that overflowed
       before its header entered the FIFO has no tile and is released when the next accepted header skips
       its number. Every overflowed frame is counted, also when several overflow while an earlier abort
       entry still waits for room, and so is every rejected header, however many arrive while the FIFO is
       full. A receive reset that empties the FIFO before the abort entry is read leaves the frame out of
       RX_ERRORS, and RELEASED then counts it only if its tile had started to fill a slot; the sender takes
       its count back after the reset (Sender rule).
   * - FIFO empty
     - ``rx_unpack`` waits and nothing is lost.
   * - Header reaches ``rx_unpack`` with no free slot
     - ``rx_unpack`` holds the FIFO until a slot is released. If the FIFO fills meanwhile, the next word
       overflows as above.
   * - Short frame (``rx_valid`` low before word 385)
     - Aborted as above and counted in RX_ERRORS[15:0]. A frame that ends after its header leaves no tile and
       is released when the next accepted header skips its number.
   * - Frame split into two bursts (``rx_valid`` low for some cycles inside a frame)
     - The first burst is a short frame, whose tile is discarded and released. The first word of the second
       burst fails the header check, so that burst is a bad header and releases nothing: the frame is
       released once.
   * - Long frame (``rx_valid`` still high after word 385)
     - Aborted as above and counted in RX_ERRORS[15:0]. Two frames with no idle cycle between them make one
       long frame: the first frame's tile is discarded and released, and the second frame is released when
       the next accepted header skips its number.
   * - Bad header (wrong magic, length or complement, or FRAME other than N or N + 1)
     - The frame is dropped until ``rx_valid`` falls and counted in RX_ERRORS[31:16]. It uses no slot and
       releases nothing; a frame whose own header the link corrupted is released when the next accepted
       header skips its number.
   * - Frame lost whole (none of its words reaches the PHY pins)
     - Nothing is counted. The frame is released when the next accepted header skips its number, or, if no
       later frame can start, the sender takes its count back at STATUS.IDLE = 1 (Sender rule).
   * - Header in the middle of a tile
     - The old tile is discarded (RX_ERRORS[15:0] and RELEASED increment) and the header is then taken as
       any other.
   * - Words while the receive domain is in reset
     - Ignored. After the release no header is accepted until ``rx_valid`` has been low for a cycle.
   * - ``pix_ready`` low
     - ``pix_valid`` and the pixel stay until taken and the column engine stalls. Later tiles wait for the
       buffer, and nothing is lost.
