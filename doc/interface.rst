=====================
Cancale-GCU Interface
=====================

1 Ports
=======

1.1 Top ports
-------------

``cancale_gcu`` has the ports listed below, grouped by interface and die edge.
Every signal is active high except the two resets.

================== ==== ===== ========= ========= ==============================================
Port               Dir  Width Edge      Clock     Function
================== ==== ===== ========= ========= ==============================================
``clk``            in   1     SW corner           Core clock
``rst_n``          in   1     SW corner async     Core reset, active low
``reg_clk``        in   1     west                Register port clock, asynchronous to ``clk``
``reg_rst_n``      in   1     west      async     Register port reset, active low
``fill_valid``     in   1     north     clk       Fill beat present
``fill_id``        in   3     north     clk       Request id of the beat
``fill_data``      in   128   north     clk       Four texels of a 2 x 2 quad
``tile_req_valid`` out  1     north     clk       Tile request present
``tile_req_ready`` in   1     north     clk       Memory accepts the request
``tile_req_id``    out  3     north     clk       Request id, counts modulo 8
``tile_req_tile``  out  16    north     clk       Tile row [15:7], tile column [6:0]
``pix_valid``      out  1     east      clk       Pixel beat present
``pix_ready``      in   1     east      clk       Sink accepts the beat
``pix_last``       out  1     east      clk       Last beat of the stripe
``pix_data``       out  120   east      clk       Pixel 4n + k in bits [30k+29:30k]
``reg_req``        in   1     west      reg_clk   Access request
``reg_we``         in   1     west      reg_clk   1 for a write
``reg_addr``       in   16    west      reg_clk   Word address
``reg_wdata``      in   32    west      reg_clk   Write data
``reg_ack``        out  1     west      reg_clk   Access done
``reg_rdata``      out  32    west      reg_clk   Read data, valid while ``reg_ack`` is high
``scan_en``        in   1     south               Scan shift enable
``test_mode``      in   1     south               Test mode, resets bypass their synchronizers
``scan_in``        in   20    south     chain     Scan chain inputs (section 7)
``scan_out``       out  20    south     chain     Scan chain outputs, tied low until stitching
================== ==== ===== ========= ========= ==============================================

1.2 Clocks and port timing
--------------------------

The clocks are listed below. Setup is timed at the slow corner (1.08 V, 125 C)
and hold at the slow and fast corners. The setup uncertainty is 0.21 ns and the
hold uncertainty 0.05 ns on every clock.

=========== ============= ============== ========================================
Clock       ``func``      ``shift``      Notes
=========== ============= ============== ========================================
``clk``     7.14 ns       40 ns          140 MHz core clock
``reg_clk`` 40 ns         40 ns          Asynchronous to ``clk``
=========== ============= ============== ========================================

Port delays are referenced to the clock pin of the port's clock, and so include
the insertion delay of the clock tree. They are listed below for ``func``. Every
input is driven by an ``sg13g2_buf_4`` and every output drives 30 fF.

=============================================== ========= ============== ===============
Ports                                           Clock     Input min/max  Output min/max
=============================================== ========= ============== ===============
``fill_valid``, ``fill_id``, ``fill_data``      clk       0 / 3.2 ns
``tile_req_ready``                              clk       0 / 3.2 ns
``tile_req_valid``, ``tile_req_id``,            clk                      0 / 3.2 ns
``tile_req_tile``
``pix_ready``                                   clk       0 / 2.9 ns
``pix_valid``, ``pix_last``, ``pix_data``       clk                      0 / 2.9 ns
``reg_req``, ``reg_we``, ``reg_addr``,          reg_clk   0 / 20 ns
``reg_wdata``
``reg_ack``, ``reg_rdata``                      reg_clk                  0 / 20 ns
=============================================== ========= ============== ===============

``rst_n`` and ``reg_rst_n`` are asynchronous. Each is timed from its pin to its
reset synchronizer within one period of its own clock, with no hold check.
``scan_en`` and ``test_mode`` are held at 0 in ``func``. The scan ports carry
nothing in ``func`` and are only bounded to 7.14 ns there, ``scan_in[19]`` and
``scan_out[19]`` against ``reg_clk`` and the others against ``clk``.

In ``shift`` every signal port is given 0 to 16 ns against its clock, and the
scan ports are timed against both clocks. ``scan_en`` and ``test_mode`` are
held at 1, and ``rst_n`` and ``reg_rst_n`` are held high (section 8).

2 Register port
===============

2.1 Handshake
-------------

The register port uses a four-phase request and acknowledge on ``reg_clk``.
Both sides sample on the rising edge. An access runs in four phases:

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a write,
   ``reg_wdata``. It holds them stable until it sees ``reg_ack`` high.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the data while ``reg_ack`` is high. At other times
   ``reg_rdata`` is not specified.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may raise ``reg_req`` again only
   after it sees ``reg_ack`` low.

The port serves one access at a time. The request crosses into the ``clk``
domain and the acknowledge back through two-flop synchronizers, so the
latency is not fixed. It is normally a few ``reg_clk`` cycles, and a patch
access can wait further for row setup (section 9). An access whose ``reg_ack``
the host has seen high is complete. The host may withdraw a request (lower
``reg_req`` before ``reg_ack`` rises) at any time. A withdrawn write may or may
not be performed, and the next request is served once the block has closed the
withdrawn one, which for a patch access can wait for row setup. A withdrawn
access ends without ``reg_ack``, so the first ``reg_ack`` after a withdrawal
belongs to the next request.

2.2 Register map
----------------

``reg_addr`` is a word address and the data is 32 bits wide. The registers are
listed below. Bits not listed read 0 and ignore writes. Addresses not listed
(0x0009 to 0x0FFF and 0x2000 to 0xFFFF) read 0 and ignore writes, and so do
patch addresses with f = 2 or 3. Reset values are those after a core reset.

========== ============== ======= ============== ====== ===== =========================================
Address    Register       Bits    Field          Access Reset Function
========== ============== ======= ============== ====== ===== =========================================
0x0000     CONTROL        [0]     START          W      0     Writing 1 starts a stripe, reads 0
0x0001     STATUS         [0]     BUSY           R      0     A stripe is running
0x0001     STATUS         [1]     RUN_ERR        R/W1C  0     Sticky, a START, settings or patch write
                                                              came while BUSY, or a START was refused
0x0001     STATUS         [2]     FILL_ERR       R/W1C  0     Sticky, an unexpected fill beat arrived
0x0001     STATUS         [3]     CORE_READY     R      1     Core out of reset, as seen by the
                                                              register side
0x0002     FRAME          [11:0]  FRAME_W        RW     0     Frame width in texels
0x0002     FRAME          [27:16] FRAME_H        RW     0     Frame height in texels
0x0003     BORDER         [29:0]  BORDER         RW     0     Border texel {R, G, B}
0x0004     PATCH_H        [10:0]  PATCH_H        RW     0     Rows per patch row
0x0005     STRIPE_POS     [2:0]   PATCH_COL      RW     0     Patch column of the stripe
0x0005     STRIPE_POS     [6:4]   PATCH_ROW      RW     0     Patch row of the stripe's first row
0x0005     STRIPE_POS     [13:8]  X_OFFSET       RW     0     Stripes of 32 columns into the patch
0x0006     STRIPE_Y       [10:0]  Y_OFFSET       RW     0     Rows into the first patch
0x0007     STRIPE_H       [10:0]  STRIPE_H       RW     0     Rows in the stripe
0x0008     BEATS          [31:0]  BEATS          R      0     Fill beats accepted since the last START
PATCH      PATCH          [23:0]  U or V field   RW     none  One field of a patch SRAM word
========== ============== ======= ============== ====== ===== =========================================

A patch address is 0x1000 + (j << 10) + (a << 2) + f, for patch SRAM j (0 to 3)
and word a (0 to 255). Field f = 0 is the U field, bits [23:0] of the SRAM
word, and f = 1 is the V field, bits [47:24]. The register holds the field in
bits [23:0]. Bits [31:24] read 0 and are ignored on a write. A field write
leaves the other field of the word unchanged. The patch SRAMs are not reset, so
a word that has not been written since power-up reads an unknown value, and the
patch store keeps its contents through either reset. The layout of the
coefficients is given in Cancale-GCU Specification, section 4.2.

Writing 1 to RUN_ERR or FILL_ERR clears it, and writing 0 leaves it. BUSY and
CORE_READY ignore writes. An access is served only while the core is out of
reset, so a completed read of STATUS always returns CORE_READY = 1.

2.3 Stripes
-----------

A write of 1 to START while BUSY is 0 copies the settings (0x0002 to 0x0007)
into shadow registers, clears BEATS, sets BUSY and starts a stripe. BUSY is set
before ``reg_ack`` of the START write rises. A START while PATCH_H or STRIPE_H
is 0 is refused. It sets RUN_ERR and leaves BUSY, BEATS and the shadows
unchanged. The stripe uses only the shadows, so a settings write between
stripes takes effect at the next START. A write of 0 to CONTROL has no effect.
BUSY falls at a core reset. Otherwise it falls once the beat with
``pix_last`` has been accepted, row setup is idle, the miss arbiter holds no
miss, hint or tile request, waiting or outstanding, and no eviction is in
progress. A hint of the lookahead can leave a request outstanding after the
last beat, so BUSY can stay high until its fill has arrived.
BEATS counts the fill beats matched to a request (section 3.2) and wraps at
2^32.

The settings must be in the ranges below. A stripe started outside them is not
specified, except for the refused START above.

- FRAME_W and FRAME_H are 1 to 2048. A value of 0 is read as 2048.
- PATCH_H and STRIPE_H are 1 to 2047.
- Y_OFFSET is less than PATCH_H.
- The patch rows that the stripe passes through stay within 0 to 7.

3 Tile requests and fills
=========================

3.1 Tile requests
-----------------

The tile request port is valid/ready on ``clk``. A request is accepted at a
rising edge where ``tile_req_valid`` and ``tile_req_ready`` are both high. Once
raised, ``tile_req_valid`` stays high, with ``tile_req_id`` and
``tile_req_tile`` stable, until the request is accepted. ``tile_req_ready`` may
be held low for any time.

``tile_req_tile`` is {ty[8:0], tx[6:0]} with tx = x >> 4 and ty = y >> 2 for
the texels (x, y) of the tile. A request is never made for a tile outside the
frame, so tx <= (FRAME_W - 1) >> 4 and ty <= (FRAME_H - 1) >> 2. A tile is
never requested while an earlier request for it is outstanding.

``tile_req_id`` is 0 for the first request after a core reset and counts up by
one, modulo 8, for each accepted request. START does not restart it. A request
is outstanding from its acceptance until its 16th beat, and at most four
requests are outstanding.

3.2 Fills
---------

The memory answers every accepted request with 16 beats. Tiles return in
request order, all 16 beats of one request before any beat of the next, and
each beat carries the request's id on ``fill_id``. A beat is a rising edge of
``clk`` with ``fill_valid`` high. There is no back-pressure. Beats may come
back to back or with idle cycles between them, and the first beat of a request
may come at the edge after the one that accepted the request. The memory side
is expected to be reset with the core.

A beat matches when its ``fill_id`` is the id of the oldest outstanding
request. The beats of a request are numbered b = 0 to 15 in arrival order. Beat
b carries the quad at tile columns 2 (b mod 8) and 2 (b mod 8) + 1 and tile rows
2 (b div 8) and 2 (b div 8) + 1, laid out as below.

=============== =================== ==================
Bits            Texel (column, row) Word layout
=============== =================== ==================
[31:0]          (even, even)        {2'b0, R, G, B}
[63:32]         (odd, even)         {2'b0, R, G, B}
[95:64]         (even, odd)         {2'b0, R, G, B}
[127:96]        (odd, odd)          {2'b0, R, G, B}
=============== =================== ==================

Each channel is 10 bits, R in [29:20], G in [19:10] and B in [9:0] of the
texel word. The two top bits are ignored.

4 Pixel stream
==============

The pixel stream is valid/ready on ``clk``. A beat is accepted at a rising
edge where ``pix_valid`` and ``pix_ready`` are both high. While ``pix_valid``
is high and the beat is not accepted, ``pix_data`` and ``pix_last`` stay
stable and ``pix_valid`` stays high, except at a core reset (section 6).
``pix_ready`` may be held low for any time, and ``pix_valid`` may be low
between beats.

A stripe is STRIPE_H rows of 8 beats, in row order. Beat n of a row carries
stripe columns 4n to 4n + 3, the pixel of column 4n + k in bits
[30k + 29 : 30k] as {R[9:0], G[9:0], B[9:0]}. ``pix_last`` is high on the last
beat of the stripe only. After it, ``pix_valid`` stays low until the next
START. The pixel values are given in Cancale-GCU Specification, section 4.

5 Lane ports
============

5.1 Ports
---------

The ports of ``gcu_lane`` are listed below. All are on ``clk``.

=================== ==== ===== =====================================================
Port                Dir  Width Function
=================== ==== ===== =====================================================
``clk``             in   1     Core clock
``rst_n``           in   1     Registered core reset from the top, active low
``scan_en``         in   1     Scan shift enable
``test_mode``       in   1     Test mode
``scan_in``         in   4     Scan chain inputs
``scan_out``        out  4     Scan chain outputs, tied low until stitching
``cfg_frame_w``     in   12    FRAME_W shadow
``cfg_frame_h``     in   12    FRAME_H shadow
``cfg_border``      in   30    BORDER shadow
``seed_valid``      in   1     Seed beat present
``seed_data``       in   64    Seed beat
``seed_credit``     out  1     One pulse for each seed FIFO entry freed
``miss_valid``      out  1     Miss present
``miss_demand``     out  1     1 for a demand miss, 0 for a hint
``miss_tile``       out  16    Missing tile id
``miss_credit``     in   1     One pulse for each entry popped from the lane's
                               miss FIFO in the arbiter
``miss_busy``       out  16    Bit s high while the lane pins slot s
``map_valid``       in   1     Map update present
``map_op``          in   2     0 PEND, 1 MAP, 2 UNMAP, 3 FLUSH
``map_slot``        in   4     Slot of the update
``map_tile``        in   16    Tile of a PEND or MAP
``fill_valid``      in   1     Fill beat present
``fill_slot``       in   4     Slot of the beat
``fill_beat``       in   4     Beat index 0 to 15
``fill_data``       in   128   Fill beat, laid out as at the top fill port
``pix_valid``       out  1     Pixel present
``pix_data``        out  30    Pixel {R, G, B}
``pix_credit``      in   1     One pulse for each entry popped from the lane's
                               merge FIFO
=================== ==== ===== =====================================================

5.2 Links
---------

Every lane input is captured by a register at the lane edge, and every lane
output is driven from a register. A valid signal marks one item in each cycle
that it is high. The links that carry data into FIFOs run on credits. The
sender starts with one credit for each FIFO entry, spends one for each item
and gets one back for each credit pulse. It never sends without a credit.

- ``cfg_`` ports are static while a stripe runs.
- ``seed_`` carries five beats per lane per row, as given in Cancale-GCU
  Specification, section 4.4. Row setup holds ``SEED_FIFO_DEPTH`` credits for
  each lane.
- ``miss_`` carries one miss per item. The lane holds ``MISS_FIFO_DEPTH``
  credits. ``miss_busy`` is valid in every cycle.
- ``map_`` carries at most one update a cycle, and ``fill_`` at most one beat a
  cycle, with the same latency to every lane.
- ``pix_`` carries the lane's pixels in order. The lane holds
  ``PIX_FIFO_DEPTH`` credits.

The meaning of the map updates and the miss rules are given in Cancale-GCU
Specification, section 5, and the port timing budget in its section 7.4.

6 Resets
========

Each reset asserts asynchronously and releases after two rising edges of its
own clock. Each must be held low for at least two cycles of its own clock. A
reset of one domain resets only that domain, and no port accepts a transfer
while the logic behind it is in reset. The effect of each reset alone is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``rst_n`` (core reset)
     - ``reg_rst_n`` (register port reset)
   * - ``reg_ack``
     - Low from the third ``reg_clk`` edge after ``rst_n`` falls, also while
       ``reg_req`` is still high. It rises again only for an access served
       after the core is out of reset.
     - Low at once
   * - Access in progress
     - Held, and served in full after the core leaves reset
     - The core finishes or drops it. A write may or may not be performed,
       and a read is lost.
   * - Registers 0x0000 to 0x0008
     - Reset values (section 2.2)
     - Kept
   * - Patch SRAMs
     - Kept
     - Kept
   * - Stripe
     - Stopped, and the stream ends without ``pix_last``
     - Continues
   * - ``pix_valid``
     - Low at once
     - Not affected
   * - ``tile_req_valid``
     - Low at once. Outstanding requests are forgotten and the next id is 0.
     - Not affected
   * - Fill beats
     - Ignored while in reset
     - Not affected

``reg_ack`` is high for at least one ``reg_clk`` cycle, so the host sees every
acknowledge. An access whose ``reg_ack`` has risen is never performed again
after a core reset alone, even when the reset lowers ``reg_ack`` before the
host lowers ``reg_req``. The host then lowers ``reg_req`` as usual. An access
that a core reset interrupts before ``reg_ack`` rises is performed after the
reset, and it may have been performed before the reset as well. A request
still held high through a register port reset, alone or with a core reset, is
served again after it, even one acknowledged before the reset. A read of a
register tells the host whether an interrupted write took effect (STATUS.BUSY
for a START).

An access can start in the first cycle after a reset ends:

- After ``rst_n`` rises, the access is held and served once the register side
  sees the core out of reset. It sees the registers at their reset values, so
  a START held through a core reset is refused (section 2.3).
- After ``reg_rst_n`` rises, the access is served once the register side is
  out of reset and has seen the core's acknowledge flag low. The core's
  registers keep the values they had before the reset.

7 Scan chains
=============

There are 20 scan chains, listed below. No chain mixes clock domains.

================================ ====================== ===========
``scan_in`` / ``scan_out`` bits  Chains                 Clock
================================ ====================== ===========
[3:0]                            ``u_lane0``, four      ``clk``
[7:4]                            ``u_lane1``, four      ``clk``
[11:8]                           ``u_lane2``, four      ``clk``
[15:12]                          ``u_lane3``, four      ``clk``
[18:16]                          Top, three             ``clk``
[19]                             Top, one               ``reg_clk``
================================ ====================== ===========

Chains shift on the rising edge of their clock with ``scan_en`` and
``test_mode`` high. The chain lengths are set at stitching.

8 Modes
=======

In ``func`` both ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1,
both clocks run at 40 ns, and ``rst_n`` and ``reg_rst_n`` are held high,
because a register held in reset does not shift. ``test_mode`` may change only
while ``rst_n`` and ``reg_rst_n`` are both low. A change at any other time
leaves the design in an unspecified state until both resets have been asserted.
In ``test_mode`` the resets act straight from their ports. While ``scan_en`` is
high the SRAM enables are held off, so the patch store and the lane banks keep
their contents through a shift.

9 Requests that meet
====================

The outcome wherever two requests can meet on one address or resource is
listed below. Where the order is free, either outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A register access and a row setup read on one patch SRAM
     - Row setup reads first. The access waits and ``reg_ack`` rises later.
       Neither result changes.
   * - Two register accesses
     - The port serves one access at a time, in the host's order.
   * - Two register writes to one field
     - The later write wins.
   * - A write of 1 to RUN_ERR or FILL_ERR in the cycle the block sets that
       bit
     - The set wins, and the bit reads 1.
   * - START while BUSY
     - Ignored, and RUN_ERR is set. The running stripe is not affected.
   * - START while BUSY is 0 and PATCH_H or STRIPE_H is 0
     - Ignored, and RUN_ERR is set. BUSY stays 0.
   * - A settings write (0x0002 to 0x0007) or a patch write (f = 0 or 1)
       while BUSY
     - Ignored, and RUN_ERR is set.
   * - A read, or a write to STATUS, while BUSY
     - Served. A patch read may wait as in the first row.
   * - A write to a reserved address (unlisted, or a patch address with
       f = 2 or 3) or a read-only field
     - Ignored at any time, without RUN_ERR.
   * - A write straight after the START write
     - BUSY is already 1, so a settings or patch write is ignored and sets
       RUN_ERR.
   * - A STATUS read in the cycle the stripe ends
     - Either value of BUSY. The order is free.
   * - A BEATS read while beats arrive
     - The count at one cycle of the access. The order is free.
   * - A fill write and a bank read of one word
     - They never meet. A slot is read only after its readable flag is set,
       ``FILL_WAKE`` cycles after its last beat. A read and a write of
       different words proceed together on the bank's two ports.
   * - Two or more lanes miss one tile
     - One request. The other misses are merged.
   * - A miss for a tile that is allocated, pending or valid
     - Merged, with no request.
   * - A demand miss for a tile whose slot is being evicted
     - Held until the eviction is decided, then merged (eviction cancelled) or
       given a new slot.
   * - A lane hint for a tile being evicted, already in the hint queue, or
       with the queue full
     - Dropped.
   * - Another lane hint for an absent tile
     - Queued in the hint queue until a slot may be taken.
   * - A lane pins a slot in the cycle its UNMAP arrives
     - Counted as a miss, with no pin.
   * - A lane pins a slot after its eviction starts and before the UNMAP
       arrives
     - If the pin is still held when the eviction wait ends, the eviction is
       cancelled and MAP restores the slot. Otherwise the slot becomes free
       after the pixel has been read.
   * - A fill beat whose ``fill_id`` is not that of the oldest outstanding
       request, or with no request outstanding
     - Dropped, FILL_ERR is set, and BEATS does not count it.
   * - A fill beat during a core reset
     - Ignored, with no flag.
   * - A tile request while ``tile_req_ready`` is low
     - Held, stable.
   * - ``pix_ready`` held low
     - The beat is held. The lanes stop through their credits, misses and
       fills go on, and no pixel or fill beat is lost.
   * - START after a stripe
     - FLUSH is sent before the first seed, so no tile of the previous stripe
       is read, even at the same tile ids.
   * - A core reset during a stripe
     - The stream ends without ``pix_last`` and BUSY reads 0.
   * - A register access during a core reset
     - ``reg_ack`` stays low. The access is served in full after the core
       leaves reset, unless the host withdraws ``reg_req``.
   * - A register access during a register port reset
     - The core keeps running. A write may or may not be performed.
   * - ``test_mode`` changes with either reset high
     - Not allowed. The state is unspecified until both resets are asserted.
   * - ``scan_en`` high
     - The SRAM enables are held off.
