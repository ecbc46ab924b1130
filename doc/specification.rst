=========================
Fuling-TCC specification
=========================

Fuling-TCC renders the partially coherent aerial image of a 32 x 32 mask-transmission tile for the image computer of a
die-to-database reticle inspector. Each tile arrives over a receive PHY as its spectrum, 1,024 complex coefficients
M(k). For every intensity frequency f the design forms the Hopkins sum

    I(f) = sum over f' of TCC(f + f', f') M(f + f') M*(f')

over a term list of 8,192 precomputed transmission cross-coefficients, then inverse-transforms I(f) to 1,024 pixels of
16 bits. It is built in ASAP7 for a 1.0 GHz core clock as one top level, ``fuling_tcc``, around four copies of one
hardened partition, ``tcc_part``. The target throughput is one tile every 1,400 core cycles with all 8,192 terms.

Data flow
=========

A tile arrives as a frame of 385 words of 64 bits at 500 MHz: a header and 384 payload words that carry the 1,024
coefficients at 12 bits per part. ``rx_capture`` registers the words beside the PHY, checks the header and the frame
length and writes the header and the payload into a 64-entry two-clock FIFO with two tag bits per word (frame start,
abort). On the core clock ``rx_unpack`` checks the header's frame number, turns every three words into four 48-bit beats
of two coefficients, and ``broadcast`` writes each beat into the free spectrum slot of all four partitions.

Each partition holds a quarter of the term list, 1,024 term words of two terms. When a tile is complete in every
partition and an intensity buffer is free, ``tile_sched`` starts all four. Each of a partition's two lanes takes one
term a cycle, gathers the operands M(a) and M(b) from the spectrum banks, forms TCC x M(a) x conj(M(b)) and accumulates
until the last term of its group. The group's sum, shifted and saturated to 16 bits, returns to the top as a result for
the output index f = a - b, and ``intensity_acc`` adds it into the tile's intensity buffer by read-modify-write.

When all four partitions have finished and their results are written, the buffer passes to the row engine of ``ifft``,
which transforms the rows inside the band limit, and then to the column engine, which transforms the 32 columns, clears
each word behind its read and streams the pixels to ``pix_out``. Receive of tile N+1, compute of tile N, the row pass of
tile N-1 and the column pass of tile N-2 overlap.

Units
=====

=================  =========  =====================  ==========================================================
Unit               Level      Clock                  Function
=================  =========  =====================  ==========================================================
``rx_capture``     top        ``rx_clk``             capture registers at the PHY, header and length check,
                                                     FIFO write, drop of the rest of a bad frame
``rx_fifo``        top        ``rx_clk``, ``clk``    64 x 64 two-clock SRAM, 64 x 2 tag flops, Gray pointers
``rx_unpack``      top        ``clk``                three words into four beats, slot and beat address,
                                                     frame number check, resynchronization on the start tag,
                                                     discard of an aborted tile
``broadcast``      top        ``clk``                the ``bc_`` bus to the four partitions
``tile_sched``     top        ``clk``                slot and buffer states, tile start and done, copied
                                                     configuration, partition clock enable
``apb_regs``       top        ``pclk``               APB slave, ``pclk`` registers, PHY configuration
``apb_bridge``     top        ``pclk``, ``clk``      request and acknowledge handshake to the ``clk`` registers
                                                     and the term load
``spec_store``     partition  ``clk``                eight 128 x 64 banks holding two tile slots
``term_store``     partition  ``clk``                four 256 x 128 banks holding 1,024 term words
``gather``         partition  ``clk``                four operand requests a cycle, bank arbitration, bank read
                                                     and mux
``lane`` (x 2)     partition  ``clk``                complex triple product and group accumulation
``result_port``    partition  ``clk``                a result FIFO per lane, round robin onto ``res_``
``intensity_acc``  top        ``clk``                a result FIFO per partition, read-modify-write into the
                                                     intensity buffer, clear of all four banks after a core reset
``ifft``           top        ``clk``                row engine at two samples a cycle, column engine at one
                                                     sample a cycle
``pix_out``        top        ``clk``                pixel registers and a four-entry skid buffer at the east edge
=================  =========  =====================  ==========================================================

The partition has one parameter, ``LANES`` = 2, which is never overridden.

Memories
--------

===============  ======================  =====  ==========================================================
Role             Macro                   Count  Use
===============  ======================  =====  ==========================================================
Receive FIFO     ``fakeregfile_64x64``   1      written on ``rx_clk``, read on ``clk``
Spectrum banks   ``fakeregfile_128x64``  32     8 a partition, written by the broadcast, read by the gather
Term banks       ``fakeram_256x128``     16     4 a partition, written over APB while idle, read by the lanes
Intensity banks  ``fakeram_256x64``      4      two banks a tile buffer, one port
===============  ======================  =====  ==========================================================

Every macro sits behind a wrapper (``rx_fifo_ram``, ``spec_bank``, ``term_bank``, ``intensity_bank``). The kit's
macro views are abstract and typical only, so every timing, area and power figure that rests on them is an estimate.

Number formats
==============

A coefficient index is k = 32 v + u, where u is the column frequency and v the row frequency, both modulo 32. The
signed view of an axis value x is x for x < 16 and x - 32 otherwise. Every value below is two's complement unless it is
marked unsigned.

====================  =======  ====================================================================================
Item                  Bits     Layout
====================  =======  ====================================================================================
Spectrum coefficient  24       {im[11:0], re[11:0]}
Spectrum word m       48       m = 16 v + j with j = u >> 1; coefficient u = 2j in [23:0], u = 2j + 1 in [47:24]
Term                  64       [9:0] a, [19:10] b, [35:20] TCC real, [51:36] TCC imaginary, [52] last,
                               [63:53] zero
Term word             128      [63:0] lane 0's term, [127:64] lane 1's term
Result                10 + 32  ``res_index`` = f, ``res_data`` = {imaginary[15:0], real[15:0]}
Intensity word        64       [15:0] re(u even), [31:16] im(u even), [47:32] re(u odd), [63:48] im(u odd)
Pixel                 16       unsigned
====================  =======  ====================================================================================

The spectrum bank of word m is j[2:0] ^ v[2:0], and its row in the bank is {slot, v[4:0], j[3]}. A term word's address
w (0 to 1,023) selects term bank w[9:8] and row w[7:0]. In an intensity buffer (A = banks 0 and 1, B = banks 2 and 3)
the bank is v[0] and the row is {v[4:1], j[3:0]}.

Arithmetic
==========

The model in ``model/tcc_model.py`` and the RTL agree on every bit of the following.

Lane
----

For each term (a, b, T) with A = M(a) and B = M(b):

- pr = Ar Br + Ai Bi and pi = Ai Br - Ar Bi, exact in 25 bits;
- qr = Tr pr - Ti pi and qi = Tr pi + Ti pr, exact in 41 bits;
- acc, 52 bits for each part, is the exact sum of q over the group, starting from zero at the group's first term. A
  group is the run of a lane's terms up to and including one with last = 1. The sum of 1,024 terms cannot overflow.

On the last term of a group the lane emits one result. Its index comes from that term, with each axis subtracted on its
own: u_f = (u_a - u_b) mod 32, v_f = (v_a - v_b) mod 32 and f = 32 v_f + u_f. Subtracting the packed indices instead
would borrow from v whenever u_a < u_b (a = 32, b = 1 gives 31 instead of 63). Each result part is
saturate16(acc >>> SHIFT), an arithmetic right shift (floor) followed by saturation to -32,768 to 32,767.

A lane takes the terms of words 0 to N - 1 in order, with N = ``ctl_term_words`` (1 to 1,024), and both lanes advance
together. Terms after the final last = 1 of a lane are dropped without a result. Generated lists end every lane with
last = 1 on its word N - 1.

Top accumulation
----------------

``intensity_acc`` adds each result into I[f] modulo 2^16, for the real and imaginary parts separately. The sum is then
independent of the order in which partitions and lanes deliver their results. Software chooses SHIFT so that every
result and every complete sum of one f stays within 16 bits, and the modulo sum then equals the exact sum of the shifted
results. A saturated result or a complete sum beyond 16 bits gives a defined but wrong intensity.

Inverse transform
-----------------

Both passes compute the 32-point sum X[n] = sum over k of x[k] e^{+2 pi i n k / 32}, without 1/N, as a radix-2
decimation in time. The input is read in bit-reversed order (x'[i] = x[bitrev5(i)]). Stage s (1 to 5) has h = 2^(s-1),
and for every block start g (a multiple of 2h) and i = 0 to h - 1 it takes p = g + i, q = p + h and the twiddle index
t = 16 i / h. The twiddle W = (wr, wi) is the nearest integer of 16,384 cos(2 pi t / 32) and of 16,384 sin(2 pi t / 32),
which gives (16384, 0) at t = 0, (11585, 11585) at t = 4 and (0, 16384) at t = 8. Then

- yr = (xr wr - xi wi + 8192) >>> 14 and yi = (xr wi + xi wr + 8192) >>> 14 with x = x'[q];
- x'[p] becomes x'[p] + y and x'[q] becomes x'[p] - y, both from the old x'[p].

After stage 5, x' holds X in natural order.

Row pass
  For each in-band row v the pass runs along u and writes its output back to the same row of the buffer, at index x
  in place of u. Every stage output is shifted right by one (floor), so the internal values fit 17 bits, and the final
  values are saturated to 16 bits. The output is the exact sum divided by 32, with an error of a few units from the
  floors and twiddle roundings.

Column pass
  For each x the pass runs along v over all 32 rows, with out-of-band rows read as zero, and has no scaling. Internal
  values are 22 bits and cannot overflow (32 x 46,341 < 2^21). Pixel (x, y) is output n = y of column x, and
  pixel = clamp((re <<< 4) >>> PIX_SHIFT, 0, 65535). The fixed gain of 16 makes up for the row pass's division by 32,
  so that PIX_SHIFT = 4 (its reset value) gives unity gain and the pixels of a bright tile can use the whole 16 bits.

Band
  Row v is in band when min(v, 32 - v) <= BAND (BAND 0 to 16), so BAND = 10 selects 21 rows and BAND = 16 all 32. Rows
  outside the band are not transformed, are read as zero by the column pass whatever the buffer holds, and are cleared
  like the rest.

Pixels leave column by column, n = 32 x + y, x = 0 to 31 outer and y = 0 to 31 inner. For a buffer that holds I(f),
pixel (x, y) is close to Re(sum over f of I(f) e^{+2 pi i (u x + v y) / 32}) x 16 / 32 / 2^PIX_SHIFT. On spectra whose parts
are within +-20,000 the column output stays within 64 of that value (45 is the largest difference in the self-test).

Ranges on the workload
----------------------

The workload case (8,192 terms, eight tiles) runs with SHIFT = 21, BAND = 10 and PIX_SHIFT = 1, the smallest shifts at
which no value saturates. Its peaks are:

=============================================  ================  ============
Value                                          Peak              Limit
=============================================  ================  ============
lane accumulator                               4.2 x 10^10       2^51
result after SHIFT = 21                        20,165            32,767
complete intensity sum I(f) (the DC term)      25,931            32,767
row pass output                                2,209             32,767
column pass real part                          -52 to 4,243      0 to 65,535
pixel                                          33,944            65,535
=============================================  ================  ============

A brighter tile than the workload's brightest (47% clear lines) raises the DC term in proportion, and a fully clear
tile needs SHIFT = 22. The row pass divides by 32, so the column pass values carry about 13 bits, and the gain of 16
before PIX_SHIFT spreads them over the pixel range.
Small negative values of the column pass, down to -52, come from the truncation of the term list to 8,192 terms and are
clamped to 0.

Term list
=========

Format and order
----------------

Each partition holds term words 0 to 1,023, each with one term for lane 0 and one for lane 1. Software loads them over
APB as 32-bit quarters: TERM_ADDR holds {partition[1:0], word[9:0], quarter[1:0]} and each TERM_DATA write stores bits
[32q + 31:32q] of the word and then increments TERM_ADDR. Quarters of one word must arrive in the order 0, 1, 2, 3,
because the partition writes the 128-bit word when quarter 3 arrives. Writing TERM_ADDR = 0 and then 16,384 values loads
all four partitions in order partition 0 to 3, word 0 to 1,023, quarter 0 to 3.

A group is one output index f, and its terms must be contiguous in one lane. Any order inside a group and between
groups gives the same pixels, and a group may be split over lanes and partitions, since the top adds modulo 2^16. The
order only changes the gather stalls and the result traffic. A term with T = 0 can pad a group.

Optical setup
-------------

The workload's term list is made by ``model/optics.py`` for this setup, in units of one frequency bin (1 / 32 of the
inverse pixel pitch):

=============  ====================================================================================================
Item           Value
=============  ====================================================================================================
Pupil          circular, cutoff 7.0 bins, defocus 0.1 wave at the pupil edge (phase 2 pi x 0.1 x rho^2)
Source         conventional, partial coherence sigma = 0.3 (radius 2.1 bins), 221 points of equal weight on a
               0.25-bin grid, weights summing to 1
TCC            TCC(f1, f2) = sum over s of J(s) P(f1 + s) P*(f2 + s)
Selection      the 8,192 pairs with the largest quantized abs(TCC) out of 57,433 non-zero pairs, (f1, f2) and
               (f2, f1) kept or dropped together
Quantization   Tr = round(32767 Re TCC), Ti = round(32767 Im TCC); kept magnitudes lie between 28,022 and 32,767
Term           a = f1 = f + f', b = f2 = f'
=============  ====================================================================================================

The kept pairs reach u_f and v_f of up to 10 in magnitude, so the intensity spectrum fills 21 rows and the
workload runs at BAND = 10. They form 325 groups of 1 to 98 terms, 98 of the terms have a = b, and the operands a and b lie within +-5 bins on each
axis. Keeping Hermitian pairs together keeps the term list Hermitian, so that the image is real apart from rounding.

The wideband case uses a pupil of cutoff 8.3 bins with a central obscuration of 0.8, a source of sigma = 0.1 and a
defocus of 0.05 wave. Its 8,192 largest terms reach v_f = 16 in 811 groups and it runs at BAND = 16.

Assignment and order
--------------------

``model/schedule.py`` builds the lane lists in three steps.

1. Every group f is set beside its mirror group -f, term (a, b) beside term (b, a). The pair of terms forms one term
   word, lane 0 taking group f and lane 1 group -f, so that the four requests of the word touch only the two words of
   M(a) and M(b) and share their reads. Groups that are their own mirror (f = 0 and f with both axes 0 or 16) are paired
   within themselves, choosing partners whose words fall in different banks.
2. These word pairs are placed on the four partitions, those with the most stall cycles first, each into the
   partition with the fewest stalls that still has room. A group that fits nowhere is split over the partitions with
   the most room, and each piece ends with last = 1.
3. Each partition's pieces are laid end to end from word 0, and every lane ends on word 1,023 with last = 1.

Bank hash and conflicts
-----------------------

The gather serves four requests a cycle (two lanes, two operands) from eight banks. Requests for the same spectrum word
share one read. Requests for different words in one bank are served one a cycle while the term stream is held, so a term
word costs (largest number of different words requested from one bank) - 1 extra cycles. A term whose own two operands
fall in one bank but in different words costs one extra cycle whatever it is paired with. On the workload 910 of the
8,192 terms (11.1%) are of that kind. Mirror pairing puts two of them in each such word, which is the least possible.

========================================  ============  =====================
Order of the workload                     Extra cycles  Extra cycles per word
========================================  ============  =====================
groups in f order, lanes cut every 1,024  516 to 659    0.50 to 0.64
mirror pairing, balanced partitions       113 to 114    0.111
========================================  ============  =====================

The wideband list costs 137 to 138 extra cycles per partition in the same order. These figures count stall cycles by
the rule above. They are properties of the term list and the hash and do not rest on the SRAM models.

Cycle budget
============

Receive of tile N+1, compute of tile N, the row pass of tile N-1 and the column pass of tile N-2 overlap, because the
row and column engines each work on their own intensity buffer. For an interval of T cycles each stage must fit in T,
and one intensity buffer's cycle must fit in two intervals.

=================================================  ======  =========  =======
Stage, workload at BAND = 10                       Symbol  Plan       Traced
=================================================  ======  =========  =======
link receive, 385 words at 500 MHz                         770
unpack and broadcast, paced by the link                    about 770
compute, tile start to its last result written     C       1,158      1,211
row pass, its start to the column start            R       366        386
column pass, its start to the buffer's next tile   L       1,074      1,042
one buffer's cycle, C + R + L                              2,598      2,639
interval T                                                 1,299      1,320
=================================================  ======  =========  =======

The conditions are C, R, L <= T and C + R + L <= 2T. The plan took C as 1,024 term words, 114 gather stalls and about
20 cycles of fill and drain (4 of term fetch, 6 in the lane, 4 in the result port and boundary registers and 6 in the
top's read-modify-write), R as 16 cycles a row and 30 of latency, and L as 1,024 pixels and 50 of latency. The traced
figures come from the bench's runs test=workload and test=wideband with seed 1 at commit 0e0d94b, with probes bound
into a copy of the bench and RTL, and repeat exactly from tile to tile (``runs/bench.rst``, Wideband interval). The
link stages were not traced. At BAND = 10 the traced buffer cycle is 2,639 cycles, so the interval is bounded by the
buffer cycle at 1,320 cycles against the target of 1,400. In partition 0 the compute up to ``ctl_done`` takes 1,202
cycles, made of 1,024 term words, 114 gather stalls, 19 waits for room in a result queue and 45 cycles of fill and
last results. The budget for C is 1,300 cycles.

The measured figure is the bench's ``tile_cycles``, 1,320 cycles for the workload in the partition's sign-off run
(``signoff run signoff/tcc_part.toml``, run tcc_part_signoff_3 at commit 0ebb18d, whose RTL is that of 0e0d94b). In
the bench's run at commit 0e0d94b it is the mean of intervals that alternate between 1,435 and 1,204 cycles, because
the two intensity buffers are used in turn.

A wider band adds 16 cycles a row to R. With n in-band rows (2 BAND + 1 below 16, and 32 at BAND = 16) one buffer's
cycle is C + 16 n + 1,092 cycles in the same trace. The row pass takes 16 n + 50 cycles up to the column start. The
column engine frees the buffer 1,041 cycles after its start, with its last 29 pixels still in the pipeline, and the
next tile takes the buffer one cycle later. The column engine itself is busy for 1,071 cycles a tile, so the interval
is T = max(C, 1,071, (C + 16 n + 1,092) / 2).

====  ====  ================  ================
BAND  Rows  T at C = 1,211    T at C = 1,300
====  ====  ================  ================
10    21    1,320             1,364
11    23    1,336             1,380
12    25    1,352             1,396
15    31    1,400             1,444
16    32    1,408             1,452
====  ====  ================  ================

With the workload's list the 1,400-cycle interval therefore holds up to BAND = 15, and at the full budget for C up to
BAND = 12. The wideband case's list gives 1,491 cycles at BAND = 16 (bench ``wideband_tile_cycles``, C = 1,377), not
the 1,399 first estimated from its words and gather stalls alone, because it returns 814 results a tile against the
workload's 326 and the top's read-modify-write takes only one result every second cycle while every waiting result is
in the bank that it is writing. The lanes of partition 0 then wait 183 cycles a tile for room in their result queues,
beyond 138 cycles of gather stalls.

Gather latency
--------------

Term fetch to both operands registered takes at most 4 cycles without contention. The four cycles are the term bank
read, the request decode into the held term, the arbitration that addresses the spectrum banks, and the spectrum bank
read with its 8:1 bank mux into the operand registers, which gets a whole cycle. Each further word read from one bank
adds a cycle (`Bank hash and conflicts`_), and the last term of a group also waits for room in its lane's result queue.

``make check-gather-latency`` (``scripts/gather_latency.sh``) measures the figure on the partition's RTL with the
SRAM wrappers' behavioural models. Its Verilator bench loads 64 term words whose four requests meet no bank conflict,
writes a spectrum into slot 0 and starts one tile with ``res_ready`` held high. For every word it counts the cycles from
the gather's term read to the first cycle in which the word's operands stand in the operand registers with
``operand_valid``, and it checks both lanes' operands against the spectrum. The figure ``gather_latency_cycles`` is the
largest count, and the check fails above ``GATHER_LIMIT`` (4).

At commit ddb0cd0 ``make check-gather-latency`` measured all 64 words with no operand error and gave
``gather_latency_cycles`` 4, which meets the limit. The count is exact for the RTL, and the partition's netlist keeps
it, since sign-off's equivalence and RTL checks and its gate-level bench passed in run tcc_part_signoff_3 at commit
0ebb18d on the same RTL. That each of the four stages fits one cycle at SS rests on the kit's SRAM views, which are
abstract and typical only, so the timing behind the figure is an estimate. In that run the worst setup path, from a
term bank's output to the held term, has +12.2 ps at SS.

Clocks, modes and resets
========================

Clocks
------

==========  =====================  ==============  ==============  ========================================
Clock       Source                 Period (func)   Period (shift)  Domain
==========  =====================  ==============  ==============  ========================================
``clk``     port                   1.0 ns          10 ns           core and partitions
``pclk``    port                   10 ns           ``clk``         APB slave and ``pclk`` registers
``rx_clk``  pin ``u_phy/rx_clk``   2.0 ns          ``clk``         capture and the FIFO write side
==========  =====================  ==============  ==============  ========================================

The three clocks are asynchronous. The crossings are the receive FIFO (Gray pointers through two-flop synchronizers,
data read from the SRAM), the APB bridge (a toggle request and acknowledge with held address and data) and the PHY
configuration, which changes only while the receive domain is held in reset.

Modes
-----

``func`` is the normal mode. In ``shift`` (``test_mode`` = 1, ``scan_en`` = 1) every register is clocked from ``clk`` at
10 ns: the ``pclk`` and ``rx_clk`` domains through the ``clock_mux`` test muxes, and every clock gate through its test
enable. Reset synchronizer outputs are forced inactive while ``test_mode`` = 1. The scan ports ``scan_in[3:0]`` and
``scan_out[3:0]`` exist at both levels. At the top, chain k runs from ``scan_in[k]`` through chain k of ``u_part0`` to
``u_part3`` in turn and then through the top's own flops of chain k, and ``scan_out[k]`` is that chain ANDed with
``test_mode``. ``test_mode`` and ``scan_en`` are constant in ``func``.

Resets
------

Every reset is active low, asserted asynchronously and released through a two-flop reset synchronizer in its own
domain. Registers use synchronous resets, because no ASAP7 scan flop has an asynchronous one, and only the reset
synchronizers use asynchronous flops. Every clock gate is forced open while its domain's reset is in effect. The
partition gate stays open for 4 cycles after it, so that the boundary registers of the partitions see the reset.

============  ==========================================================================================
Reset         Logic held in reset
============  ==========================================================================================
``rst_n``     the whole core: partitions, ``tile_sched``, ``rx_unpack``, ``broadcast``, ``intensity_acc``,
              ``ifft``, ``pix_out``, the ``clk`` registers and counters, the ``clk`` end of the bridge;
              also the receive domain, and the ``pclk`` end of the bridge through a synchronizer in ``pclk``
``presetn``   the APB slave and the ``pclk`` registers (ID, CTRL, PHY_CFG), and the ``clk`` end of the
              bridge through a synchronizer in ``clk``; CTRL.RX_EN returns to 0, so the receive domain
              follows
``rx_rst_n``  the receive domain: ``rx_capture`` and the FIFO write side, and through a synchronizer in
              ``clk`` the FIFO read side and the frame state of ``rx_unpack``
============  ==========================================================================================

The receive-domain reset is ``!rx_rst_n || !RX_EN || core reset``. When it comes from ``presetn`` or a write of
RX_EN = 0, it takes effect at the ``pclk`` edge at which RX_EN falls. The minimum assertion of every reset, alone or
together, is 50 ns. That is five periods of the slowest clock (``pclk`` in ``func``, every clock in ``shift``), which
covers the two-flop release of each synchronizer, the crossing of a reset into the other domain of each crossing and the
four cycles of the partition gate. A shorter reset is not specified. ``rx_clk`` must run whenever the receive domain is
out of reset, and for at least 50 ns within every receive reset (``rx_rst_n``, RX_EN = 0 or core reset) before it ends.

Effect of each reset alone
^^^^^^^^^^^^^^^^^^^^^^^^^^

``rst_n`` alone
  Every tile in flight is lost: frames being received, full slots, computing partitions and both intensity buffers.
  SHIFT, TERM_WORDS, BAND, PIX_SHIFT and TERM_ADDR return to their reset values and RX_GOOD, RX_ERRORS, RELEASED and
  TILES_OUT to zero. After the release ``intensity_acc`` clears all four banks in 256 cycles, and STATUS.READY stays 0
  and no slot is offered until that is done. The term banks keep their contents, since SRAMs are not cleared. ID, CTRL
  and PHY_CFG keep their values. A ``clk``-register access in progress, or made while the core is in reset, ends with
  ``apb_pready`` = 1 and ``apb_pslverr`` = 1 and is not reissued. Whether an interrupted TERM_DATA or configuration
  write took effect is not defined, so software repeats it after the reset.

``presetn`` alone
  The APB slave restarts, CTRL.RX_EN returns to 0 and PHY_CFG to its reset value, which is safe because the receive
  domain is then in reset. A frame being received is lost. If its tile had started to fill a slot, the slot is freed and
  RELEASED increments, while RX_ERRORS does not. Tiles already in a slot, computing or in the transform continue and
  leave with their copied configuration. The ``clk`` registers keep their values. A ``clk``-register write that was
  crossing the bridge when ``presetn`` fell may or may not take effect.

``rx_rst_n`` alone
  The capture stops, the FIFO is emptied, and a tile being received is discarded as above. A receive reset that takes
  effect less than 30 ns after a frame's last word at the PHY pins may keep or discard its tile, and RELEASED increments
  once either way. Everything behind the slots continues. After the release the capture waits for ``rx_valid`` low
  before it accepts a header.

After any reset a sender waits for STATUS.READY = 1 and STATUS.IDLE = 1 and takes RELEASED as its count of frames
started (interface, Sender rule). A receive reset leaves the frame number that ``rx_unpack`` expects as it was.

Ports while the logic behind them is in reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

No port accepts a transfer while the logic behind it is in reset.

===============================  ===============  ==============================================================
Ports                            Reset in effect  State
===============================  ===============  ==============================================================
``pix_valid``, ``pix_last``      core             0; ``pix_data`` has no meaning; ``pix_ready`` is ignored
``apb_pready``, ``apb_pslverr``  APB              0; an access is not started
``apb_*``, ``clk`` registers     core             the access ends with ``apb_pready`` 1 and ``apb_pslverr`` 1
``apb_*``, ``pclk`` registers    core             normal, no wait state
``rx_data``, ``rx_valid``        receive (any)    ignored; no header is accepted until ``rx_valid`` has been low
``cfg_eq`` and the others        APB              reset values of PHY_CFG
``res_valid``, ``ctl_done``      core             0 (partition outputs)
``res_ready``                    core             0 (top output to the partitions)
``scan_out``                     any              0 in RTL
===============================  ===============  ==============================================================

Floorplan and clocking
======================

Sizes
-----

The outlines are derived from the first synthesis and the kit's macro outlines, at the starting utilization of 52% at
both levels. Utilization counts standard cells, taps and macros over the core. At the top it counts the top's own
cells and macros over the core outside the box that holds the partitions and the channels between them. The figures
below are the plan. The flow's settings (``flow/tcc_part/settings.mk``, ``flow/fuling_tcc/settings.mk``) carry the
outline in use, and the measured figures come from the build that uses it.

The first synthesis gave 31,876 partition cells with two lanes and 16,480 with one (``runs/lanes.rst``), and 46,821
top cells, most of them in the two transform engines (run fuling_tcc_place_7). Two lanes are kept, because one lane
would take about 2,100 cycles a tile against the 1,400-cycle target. The planned sizes are therefore 32,000 cells in
the partition and 47,000 at the top, about 175,000 for the design. The limits set ``cells`` to 94,000 at the top,
twice its planned size, as the partition's 44,000 is twice its first estimate of 22,000. Sign-off's ``size`` check
allows 1.5 times that setting, so at the top the die area goal is the tighter bound.

=============================  =================================================================  =================
Partition                      Derivation                                                         Plan
=============================  =================================================================  =================
cells                          31,900 cells after the first synthesis                             4,124 um2
macros                         8 x 8.36 x 33.6 + 4 x 16.72 x 84 = 2,247 + 5,618                   7,865 um2
core needed at 52%             (4,124 + 7,865) / 0.52                                             23,056 um2
die                            3,150 sites of 0.054 um by 524 rows of 0.27 um                     170.1 x 141.48 um
die area                       170.1 x 141.48                                                     24,066 um2
core                           die less 1.08 um on every side                                     167.94 x 139.32 um
core utilization               (4,124 + 7,865) / 23,397, before the tap cells                     51.2%
area goal                      ``die_area_um2`` in ``signoff/tcc_part.limits.toml``               at most 24,500 um2
=============================  =================================================================  =================

The tap cells add a little under one point. On the old outline the same count gave 51.4% and the floorplan stage
measured 52.1% (run tcc_part_place_2). The measured utilization of this outline comes from its placed design.

=============================  =================================================================  =================
Top                            Derivation                                                         Plan
=============================  =================================================================  =================
cells                          47,000 cells after the first synthesis                             6,650 um2
macros                         4 x 16.72 x 42 + 8.36 x 28 + 48 x 96 = 2,809 + 234 + 4,608         7,651 um2
area needed at 52%             (6,650 + 7,651) / 0.52                                             27,502 um2
west column                    27,502 um2 over a column about 296 um tall = 92.9 um               93 um
north and south bands          4.32 um from the array to the die's edge (below)                   2 x 4.32 um
column with the bands          93 - 2 x 352.2 x 2.16 / 301.4 = 88.0 um; 87 um measured (below)     87 um
die width                      87 + 2 x 170.1 + 12 (channel) + 2.16 (east edge)                   441.36 um
die height                     2 x 141.48 + 12 (channel) + 2 x 4.32 (north and south edges)       303.60 um
aspect                         441.36 / 303.60                                                    1.454:1
die area                       441.36 x 303.60                                                    133,997 um2
area goal                      ``die_area_um2`` in ``signoff/fuling_tcc.limits.toml``             at most 137,000 um2
=============================  =================================================================  =================

The column is measured from the die's west edge, so the width has one edge and the height two. The floorplan stage
counts the top's utilization over the whole core outside the partition array, which besides the column holds the
bands north, south and east of the array: 28,449 um2 in all, on which the top's cells, macros and tap cells give
51.1% (run fuling_tcc_place_19). The outline before (93 um column, 2.16 um edges, 447.36 x 299.28 um, 1.495:1)
measured 51.3% on the same count (run fuling_tcc_place_18).

The north and south edges were 2.16 um, which left a band of 0.98 um between a partition and the core's edge. The
partitions obstruct M1 to M6 and the top's M7 runs across them, so a horizontal top wire from the west column to the
vertical channel can pass a partition only in the horizontal channel or in such a band. In the build on that outline
19 nets ran 170 to 183 um in the band north of ``u_part0``, first on M2 and then on M6 with M5 jogs, with no row for
a repeater; they gave every slew miss and the worst setup paths (runs fuling_tcc_finish_7 and fuling_tcc_finish_8,
``runs/fuling_tcc_eco.rst``). Edges of 4.32 um give a band of 3.24 um: 12 rows, four of them outside the partitions'
2 um halos for repeaters, and over 60 M6 tracks. The column gives up the area that the bands add, so that the
starting utilization stays within two points of 52%, and the aspect stays within the 1.45 to 1.55 window of the
floorplan check; a column of 89 um measured 50.0% and one of 87 um 51.1%. The measured utilization, die area and
aspect of this outline come from the placed top.

Partition shape
^^^^^^^^^^^^^^^

The die's width is the west column, two partitions, one channel and the east edge, and its height two partitions,
one channel and the north and south edges, so the partition's shape sets the die's aspect. The first partition
outline, 182.142 x 131.76 um (23,999 um2), gave a die of 96 + 2 x 182.142 + 12 + 2.16 = 474.44 um by
2 x 131.76 + 12 + 4.32 = 279.84 um, 1.70:1 against the target of about 1.5:1. The top's runs from
fuling_tcc_place_2 to fuling_tcc_grt_8 were built on that outline (``runs/fuling_tcc_place.rst``).

The partition is reshaped at the same area. With a partition of width w and height h and a 93 um column, a die of
1.5:1 needs 93 + 2 w + 14.16 = 1.5 (2 h + 16.32), that is w = 1.5 h - 41.34. With w h = 24,000 um2 this gives
h = 141.0 um and w = 170.2 um. On the site and row grid the outline is 3,150 sites by 524 rows, 170.1 x 141.48 um,
0.3% above the old area. The project's floorplan check (``scripts/check_floorplan.tcl``) holds each level's die area
to its goal and the top's aspect between 1.45:1 and 1.55:1 (``FLOOR_ASPECT``). At this area and column width the
window allows partition heights of about 138.5 to 144.2 um.

The width must hold the term banks and the spectrum groups side by side, because the term banks' keep-out reaches
down to 52.3 um above the core's south edge and that of the spectrum groups up to 77.2 um (an 8 um port band, two
banks of 33.6 um and the halo). The gather channel g between the facing columns of a spectrum group is 14 um
(``FLOOR_GATHER_WIDTH``), wide enough for the gather muxes of one group beside the banks' pins.

==================================  ==============================================================  ================
Partition core width                Derivation                                                      Plan
==================================  ==============================================================  ================
term banks and east halo            4 x 16.72 + 2 x 8 (read-register channels) + 2                  84.88 um
spectrum groups and halos           2 x (2 x 8.36 + g) + 4 x 2, g = 14 um                            69.44 um
column between the keep-outs        167.94 - 84.88 - 69.44                                          13.6 um
==================================  ==============================================================  ================

The floorplan stage stops when the spectrum banks come within 10 um of the term banks' keep-out, which bounds g to
16.8 um. The lanes take that column and the width above the spectrum groups, beside the result pins, and the term
loader the space south of the term banks.

Placement
---------

The die is a west column of 93 um and a 2 x 2 array of partitions east of it, with plain channels of 12 um between
the partitions. The channels hold cell rows for repeaters and for two groups of registers: the clock root at the centre
of the array and the pixel output registers with the ``pix_ready`` skid buffer at the east end of the horizontal
channel, beside the ``pix_`` pins.

The PHY (48 x 96 um) is centred on the west edge with a 10 um placement halo and no routing on M1 to M7 over it. With its
halo it takes 58 um of the column's width and 116 um of its height. The capture registers and the FIFO sit just east of
the halo at the mouth of the horizontal channel, with ``rx_unpack``, ``broadcast`` and ``intensity_acc``. North of the
PHY are the APB block (pins on the north edge above the column, with the resets and test ports), the bridge, the term
loader, ``tile_sched`` and tile buffer A, two intensity banks as a facing MY and R0 pair around a pin channel of at least
10 um (2 x 16.72 + 10 = 43.4 um wide, 42 um tall). South of it are tile buffer B and ``ifft``, which reaches the northern
pair through one register stage. Two banks stacked (84 um) would not fit beside the PHY band, and four in a row
(66.9 um plus pin channels) would leave no pin channel in the column.

The partitions are placed R0 (``u_part0``, north-west), MY (``u_part1``, north-east), MX (``u_part2``, south-west) and
R180 (``u_part3``, south-east), so that every partition's port corner (south-east in R0) faces the centre of the array.
The broadcast, term load, control and result wires run along the horizontal channel, about 170 um for every copy.

Inside a partition, in R0, the eight spectrum banks stand at the south-east port corner as two groups of four. Each
group is an MY column and an R0 column two banks high (67.2 um) whose pins face the gather muxes in the channel between
them, because the bank read and its 8:1 mux share one cycle. An 8 um band along the south edge under them holds the
port registers. The four term banks stand side by side along the north edge from the west corner, the corner farthest
from the ports, since their output is registered before the gather. They form two facing MY and R0 pairs around 8 um
channels for their read registers, 82.88 um in all. Macro pins face the logic (R0 or MY) and macros are never turned by
90 degrees.

The partition's pins are in two groups near the port corner, each interface in order:

========  ==================================================================  ====  ================================
Edge      Ports                                                               Pins  Place
========  ==================================================================  ====  ================================
south     ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,        116   within 60 um of the east corner
          ``scan_out``, ``bc_*``, ``tl_*``
east      ``ctl_*``, ``res_*``                                                63    a 30 um span just north of the
                                                                                    spectrum groups
========  ==================================================================  ====  ================================

Pixel output budget
-------------------

The pixel outputs and ``pix_ready`` have 550 ps outside the die. Of the 1,000 ps period, 550 ps and the 30 ps setup
uncertainty leave 420 ps inside, counted from the mean clock arrival, as every port budget is. Launched from ``ifft`` in
the west column, 390 um from the east pins, with the column's clock balanced to the partitions, an output would need 610
to 630 ps. The output registers therefore stand at the east end of the horizontal channel, where clock to output and
the last few micrometres of wire take about 130 ps, leaving about 290 ps. The stream reaches them from ``ifft`` through
one register stage that crosses about 350 um in a full cycle (about 250 ps with repeaters at SS). ``pix_ready`` is
captured at the same registers with the same margin, and the four-entry skid buffer absorbs its round trip. These
delays are estimates until routed timing replaces them.

Partition port budgets
----------------------

Every functional port of ``tcc_part`` is registered at the boundary inside the partition, so a path across the
boundary runs from a register on one side, along a channel, to a register on the other. The 1,000 ps period is split
at the partition pin. The partition keeps 400 ps of an input path and 300 ps of an output path, and the top gets the
remaining 600 ps and 700 ps, which the partition's constraints give as the external delay of each port
(``constraints/tcc_part.func.sdc``).

Both shares count from the mean clock arrival at the partition's registers. The partition's own tree puts its
registers about 300 ps after its clock pin at SS (run tcc_part_cts_3), and the top's tree balances the top's registers
against the partitions' register arrival, so the mean arrival is the same instant at both ends of a boundary path.
Counted from the clock pin, the budgets would give the insertion delay to neither side (design review, row A13).

In ``func``, ``clk`` is the reference and has no budget, and ``test_mode`` and ``scan_en`` are held by case analysis.
In ``shift`` the same external delays apply at the 10 ns period, ``scan_en`` included, because the shift constraints
hold the scan enable at the flops' SE pins rather than at the port.

.. list-table::
   :header-rows: 1
   :widths: 10 20 9 8 11 5 5 5 5 5 5 5 5

   * - Group
     - Ports
     - Kept in the partition
     - External delay
     - Counted from
     - ``u_part0`` R0, SS
     - ``u_part0`` R0, FF
     - ``u_part1`` MY, SS
     - ``u_part1`` MY, FF
     - ``u_part2`` MX, SS
     - ``u_part2`` MX, FF
     - ``u_part3`` R180, SS
     - ``u_part3`` R180, FF
   * - clock and reset
     - ``clk`` (reference, no budget), ``rst_n``
     - in 400 ps (``rst_n``)
     - 600 ps
     - mean ``clk`` arrival at the registers
     - +301.6 / +392.5
     - +587.9 / +216.3
     - +274.1 / +418.1
     - +562.2 / +238.0
     - +299.9 / +394.3
     - +586.7 / +217.6
     - +212.8 / +473.9
     - +531.7 / +263.4
   * - broadcast
     - ``bc_valid``, ``bc_slot``, ``bc_addr``, ``bc_data``
     - in 400 ps
     - 600 ps
     - mean ``clk`` arrival at the registers
     - +337.1 / +243.2
     - +613.9 / +124.0
     - +192.4 / +358.9
     - +498.3 / +199.0
     - +335.3 / +245.2
     - +612.6 / +125.4
     - +191.8 / +359.3
     - +497.9 / +199.2
   * - term load
     - ``tl_valid``, ``tl_addr``, ``tl_data``
     - in 400 ps
     - 600 ps
     - mean ``clk`` arrival at the registers
     - +296.0 / +218.9
     - +609.3 / +112.1
     - +159.5 / +319.0
     - +515.7 / +172.5
     - +293.4 / +221.2
     - +607.2 / +114.0
     - +158.0 / +343.8
     - +515.1 / +198.7
   * - control inputs
     - ``ctl_start``, ``ctl_slot``, ``ctl_term_words``, ``ctl_shift``
     - in 400 ps
     - 600 ps
     - mean ``clk`` arrival at the registers
     - +161.5 / +369.8
     - +464.1 / +230.5
     - +158.3 / +373.1
     - +461.8 / +233.2
     - +8.8 / +461.2
     - +343.7 / +297.5
     - +7.0 / +463.2
     - +342.5 / +298.8
   * - done
     - ``ctl_done``
     - out 300 ps
     - 700 ps
     - mean ``clk`` arrival at the registers
     - +110.8 / +572.6
     - +430.0 / +344.2
     - +119.0 / +565.7
     - +436.3 / +342.6
     - +324.3 / +375.5
     - +588.3 / +214.5
     - +278.6 / +413.1
     - +554.9 / +239.0
   * - results
     - ``res_valid``, ``res_index``, ``res_data``
     - out 300 ps
     - 700 ps
     - mean ``clk`` arrival at the registers
     - +155.6 / +358.6
     - +436.2 / +223.4
     - +114.4 / +377.0
     - +415.6 / +235.5
     - +177.5 / +359.3
     - +447.1 / +223.5
     - +146.7 / +366.9
     - +419.3 / +227.8
   * - result permission
     - ``res_ready``
     - in 400 ps
     - 600 ps
     - mean ``clk`` arrival at the registers
     - +106.2 / +569.0
     - +475.3 / +306.2
     - +200.9 / +482.6
     - +515.7 / +266.7
     - +407.3 / +302.9
     - +658.0 / +150.0
     - +142.9 / +533.0
     - +462.7 / +301.4
   * - scan
     - ``scan_in``, ``scan_out``
     - in 400 ps, out 300 ps
     - 600 ps, 700 ps
     - mean ``clk`` arrival at the registers
     - +92.2 / +123.0
     - +282.5 / +82.7
     - +536.9 / +194.7
     - +715.3 / +112.0
     - +543.1 / +191.8
     - +715.3 / +109.1
     - +396.4 / +191.8
     - +606.1 / +109.1

Each slack cell gives the worst setup and the worst hold slack in ps (setup / hold) at that corner, in ``func``, of the
paths through the group's pins of that copy, as flat timing of both levels reads them with every copy in its placed
orientation and the partition's extracted SPEF on each copy (``make check-flat-timing``, run fuling_tcc_flat_16 on the
final files of runs tcc_part_finish_5 and fuling_tcc_finish_23, the top of the RTL of 77b062d on the 441.36 x 303.60
um outline after its last repair round, flow files of aae730e). The cells are written from that run's logs by
``scripts/budget_table.py``. Every group meets its budget in every copy at both corners. The scan inputs of
``u_part0``, which missed by 176.4 ps while the top's scan input pins stood above the west column (run
fuling_tcc_flat_5), meet since those pins stand above the partition's scan pins (commit a8b825e). The least margin is
+7.0 ps of setup (``u_part3`` control at SS), and the least hold +82.7 ps (``u_part0`` scan at FF). The last round
makes the partitions' clock earlier through the threshold of 8 of the 15 stages of their delay line, which moves the
mean clock arrival over both levels, the budgets' reference here, earlier, and leaves the partitions' inputs from the
top with less setup margin.
The partition's timing views take an input's setup at 100 ps of input slew and its hold at 10 ps, and carry
``max_transition`` 100 ps on each data input.
The partition and the top are built with the abstract, typical-only SRAM views and the project's PHY views, so these
figures are estimates.

On the old outline the partition alone met these budgets at sign-off, with +32.8 ps of setup at ``ctl_done`` at SS
and its port registers within 21.3 ps of the mean arrival (run tcc_part_signoff_2). The top's tree put the four
partition clock pins at 413.4 to 413.8 ps at SS (run fuling_tcc_cts_12).

Clock tree
----------

``clk`` enters on the north edge at the vertical channel, runs down that channel to a root at the centre of the array
and feeds four branches there: the west column along the horizontal channel, the pixel output registers at its east end,
and, through one clock gate, four equal stubs to the partitions' clock pins at their port corners. The gate stops all
four partitions between swaths, upstream of them, and their insertion delays match by symmetry. The top's registers are
balanced against the partitions' latency from their timing views. Partition port budgets count from the mean clock
arrival at the registers, not from the partition clock pin (`Partition port budgets`_). Lane and gather
registers have their own gates inside the partition, and ``ifft`` and the top datapath have theirs.

The partition gate is enabled while the core reset (``rst_n``) is in effect, while a tile computes (from the cycle in
which ``tile_sched`` starts it until all done pulses are seen), while a received word waits at the receive FIFO's output
or a beat is held in ``rx_unpack`` or ``broadcast``, while a term-load write is pending in the bridge, and for 4 cycles
after each of these. The last two begin at least one cycle ahead of every broadcast beat and term-load word. The enable
is registered, so the edge that ends a cycle reaches the partitions exactly when one of these reasons stood in one of
the five cycles before that cycle. After the edge that ends the last cycle with a reason the partitions therefore get 5
more clock edges, and the next edge is the one that ends the first cycle after the next reason begins. Between swaths,
with no frame arriving and no term write pending, the partition clock is stopped. Inside a partition the gather's gate
is open from the cycle in which it starts a tile until the cycle in which the tile's last operands stand registered, and
each lane's gate from the cycle in which a term's operands stand at its input for 4 more cycles, or 5 for the last term
of a group. Both are also open in reset and are closed at every other time. Their enables are not registered, so the
edge that ends each cycle in which such a gate is open passes and no other does.

``rx_clk`` comes from the PHY pin and drives a short, balanced branch to the capture registers beside the halo. Data
changes 60 to 240 ps after ``rx_clk``, so setup is timed at 240 ps and hold at 60 ps at both corners. After the 5% early
derate 57 ps remain for hold, which is met with delay cells on the data, since setup has more than 1.7 ns to spare. The
capture has no timing exception.

Power
=====

Partitions route and strap power on M1 to M6 with their supply pins on M6. The top routes signals up to M7, straps M7
over the partitions down to their M6 pins, and meshes M8 and M9. Bumps sit on a 40 um pitch over the die, VDD and VSS
alternating, and those over the PHY carry VDDPHY and VSS. VDDPHY is the PHY's own supply at core voltage, never joined
to VDD, and VSS is shared. The PHY's supply pins are on M8, above the routing keep-out.

Static IR drop is limited to 3% on each rail, shared as 2.2% at the top and 0.8% inside the partition, because the
drops of the two levels add. The top's analysis feeds each rail at its bump positions. The partition's analysis feeds
its supply only where the top's M7 straps cross its M6 pins, as it is fed in place, since a drop measured with the
whole M6 pins as ideal sources is a lower bound. The project's own check then adds the top's drop at each partition
to that partition's own drop and holds the sum to 3% on VDD and on VSS. Both analyses use these macro powers:

========================  =======  =====  =====
Macro                     Power    Count  Total
========================  =======  =====  =====
``fakeregfile_128x64``    1.5 mW   32     48 mW
``fakeram_256x128``       3 mW     16     48 mW
``fakeram_256x64``        2 mW     4      8 mW
``fakeregfile_64x64``     1 mW     1      1 mW
``rx_phy`` (VDDPHY)       15 mW    1      15 mW
========================  =======  =====  =====

Idle power
----------

Between swaths no tile is in flight and ``rx_clk`` keeps running. Standard-cell power in that state must be at most
15% of its value at full load. It is met by the partition gate upstream of all four partitions, the gates of ``ifft``
and the top datapath, and the small size of the receive domain. The workload run prints the windows that the power
analysis uses (``busy_from_ns``, ``busy_to_ns``, ``idle_from_ns``, ``idle_to_ns``).

``make check-idle-power`` (``scripts/idle_power.py``) gives the figure. A gate-level simulation of the whole top over
the workload is too slow, so the activity comes from the RTL. Verilator runs the bench's workload (``+test=workload``)
once to read the two windows and once more for each window with a SAIF dump over that window. The busy window spans
six tiles in steady state and the idle window a swath gap of 3,000 ns with ``rx_clk`` running and no tile in flight.
Each flop of the netlists takes the toggle rate and duty of the register that it was synthesized from, found by its
instance name, and each clock gate output, macro output and input port takes the activity of its RTL net. OpenSTA
propagates the rest. The top and each of the four partition copies are analysed with their own activity, a copy's
gated clock as an ungated clock with the same number of edges in the window. Standard-cell power is each session's
total less its macros, and ``idle_power_pct`` is the idle sum over the busy sum. The check fails when fewer than 90%
of the flops find their register or when the figure is above 15%. Glitches are not counted, and flops whose names
synthesis merged take the activity that OpenSTA propagates to them.

===========  ========================================================================================================
Input        Use in the check
===========  ========================================================================================================
netlists     the final databases of both levels, ``final.odb`` (the default; a placed database has no clock tree,
             and a run on the placed ones read 0.76%, run fuling_tcc_idle_3)
activity     the bench's workload run at RTL, one SAIF dump a window
windows      busy 988,444 to 996,361 ns and idle 997,720 to 1,000,720 ns in run tcc_part_signoff_3 at commit 0ebb18d
corner       typical, with the kit's TT Liberty, the SRAMs' typical-only views, the PHY's TT view and at the top the
             partition's typical view
wires        placement estimates (``estimate_parasitics -placement``), also on the final databases
===========  ========================================================================================================

On the final netlists of both levels, the top with its clock tree on the 441.36 x 303.60 um outline (runs
tcc_part_finish_5 and fuling_tcc_finish_23, RTL of 77b062d, flow files of aae730e), ``make check-idle-power`` gives
3.319 mW between swaths against 245.644 mW at full load, 1.35%, within the 15% target (run fuling_tcc_idle_12,
``runs/checks_impl.rst``); the build of b60e1f4 read 1.33% (fuling_tcc_idle_10). Every figure of this check is an
estimate, because its activity comes from the RTL and its corner rests on the kit's typical-only SRAM views. The partition gives SIGNOFF PASS at that build (tcc_part_signoff_9), and so does the top
(fuling_tcc_signoff_21, 29 checks).

Reference model and test vectors
================================

``model/`` holds the bit-accurate model (``tcc_model.py``), the optical term generator (``optics.py``), the assignment
and ordering of terms (``schedule.py``), the mask tiles (``tiles.py``) and the case generator (``make_cases.py``).
``python3 model/make_cases.py`` writes ``tests/cases/`` and ``python3 model/make_cases.py --check`` regenerates into a
scratch folder and exits with 1 when any file differs. ``python3 -m unittest discover -s model`` runs the self-tests.

Mask tiles are 32 x 32 transmissions t[y, x] with clear = 1, chrome = 0 and an attenuated phase-shift background of
-0.245. Their spectra are the discrete Fourier transform scaled by 2047 / 1024 (a fully clear tile reaches 2,047),
rounded to 12 bits per part. The tiles are lines, contacts, corners and rectangles, binary and attenuated, from fixed
seeds.

Each case folder holds the files below. Every hex file starts with the line ``// generated by model/make_cases.py``
and has one value a line; ``// tile N`` lines separate the tiles and are comments to ``$readmemh``.

===========================  ===================================================================================
File                         Content
===========================  ===================================================================================
``params.txt``               ``NAME value`` lines: SHIFT, TERM_WORDS, BAND, PIX_SHIFT, TILES and RESULTS_P<p>_L<l>
                             (results a lane gives per tile); ``#`` lines are notes
``terms.hex``                TERM_DATA values, 8 hex digits: for partition p = 0 to 3, words 0 to N - 1, quarters
                             0 to 3 (4 N values a partition, written from TERM_ADDR = p << 12)
``frames.hex``               per tile 385 frame words of 16 hex digits, header tag = tile number; the bench's
                             sender writes FRAME and its complement into header bits [31:16]
``pixels.hex``               per tile 1,024 pixels of 4 hex digits in stream order n = 32 x + y
``results_p<p>_l<l>.hex``    per tile the lane's results in output order, 11 hex digits =
                             {f[9:0], imaginary[15:0], real[15:0]}
``intensity.hex``            per tile the 512 intensity words (16 hex digits) in word order m = 16 v + j, after all
                             results are added
``rowpass.hex``              the same after the row pass, rows outside the band as accumulated
===========================  ===================================================================================

================  =====  ==========  ====  =====  =========  ===================================================
Case              Tiles  TERM_WORDS  BAND  SHIFT  PIX_SHIFT  Content
================  =====  ==========  ====  =====  =========  ===================================================
``workload``      8      1,024       10    21     1          8,192 terms of the optical setup above
``small``         3      64          10    21     0          512 largest terms of the same setup
``wideband``      4      1,024       16    17     0          8,192 terms of the wideband setup
``short_groups``  3      256         8     14     0          random one- and two-term groups, u_f and v_f
                                                             within +-12, so rows 9 to 12 are out of band
``index``         2      16          12    16     0          directed terms with u_a < u_b and v_a < v_b, sums
                                                             that wrap modulo 2^16, saturated results, results
                                                             in rows 13, 16 and 19 outside the band
================  =====  ==========  ====  =====  =========  ===================================================

The index case uses random full-scale spectra rather than mask tiles. On its tile 0, f = (5, 2) receives about
30,000, 10,000 and -20,000 from three lanes (about 20,000 in any order), f = (7, 1) receives about 30,000 twice (about
-5,536 after wrapping), and f = (4, 4) receives one result with its real part saturated to 32,767 and one with its
imaginary part saturated to -32,768.
