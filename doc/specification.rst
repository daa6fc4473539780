=========================
Cancale-GCU Specification
=========================

1 Design
========

Cancale-GCU corrects keystone and curved-screen geometry in a laser projector
controller. It works memory to memory. It reads the source frame as tiles of
16 x 4 texels of 30-bit RGB and writes the corrected picture as stripes 32
pixels wide on a 120-bit pixel stream. It is built in IHP SG13G2 for a core
clock of 140 MHz (7.14 ns) at the slow corner (1.08 V, 125 C).

The block has two levels. The top, ``cancale_gcu``, contains the register port,
the patch store, row setup, the miss arbiter and the merge. The lane partition,
``gcu_lane``, is hardened once and placed four times as ``u_lane0`` to
``u_lane3``. Lane k produces every output pixel whose stripe column is k modulo
4, so each beat of the pixel stream carries one pixel of each lane. The ports,
registers and their timing are given in Cancale-GCU Interface.

1.1 Data flow
-------------

Host software fits bicubic patches to camera-measured screen points, writes
their coefficients into the patch store through the register port, sets the
frame and stripe registers and writes START. Row setup loads the stripe's
patch, steps it down the stripe one row at a time and sends each lane the seeds
of its next row. Each lane steps the source coordinate (u, v) and the local
scale along its eight pixels of the row, works out the box footprint of each
pixel (at most 4 x 4 texels), finds the tiles that the footprint touches and
reads the footprint from its tile cache one 2 x 2 quad a cycle. Twelve
multipliers weight the texels of a quad, and the sums are rounded into a 30-bit
pixel. The merge takes one pixel from each lane for each beat of the stream.

All four lanes cache the same tiles in the same slots. Tile misses from the
lanes go to the miss arbiter, which keeps the master slot map, issues tile
requests on the north port and broadcasts every fill beat to all four lanes.

2 Units
=======

2.1 Top units
-------------

The top units and their first cell estimates are listed below. Together they
make the 13,000 cells planned for the top.

==================== ================================================== =======
Unit                 Function                                           Cells
==================== ================================================== =======
``gcu_reg_port``     Register port, clock-domain bridge, registers,      2,000
                     shadow registers
``gcu_patch_store``  Four patch SRAMs, register access and row setup       500
                     reads
``gcu_row_setup``    Forward differencing of the patch down the stripe,  5,500
                     lane seeds
``gcu_miss_arbiter`` Master slot map, miss service, tile requests, fill  2,500
                     broadcast
``gcu_merge``        Four lane FIFOs into the 120-bit stream             2,500
==================== ================================================== =======

2.2 Lane units
--------------

The lane units are listed below. Together they make the 19,000 cells planned
for a lane.

===================== ================================================= =======
Unit                  Function                                          Cells
===================== ================================================= =======
``gcu_lane_stepper``  Seed FIFO, forward differencer for u, v and the    2,000
                      local scale along the row
``gcu_footprint_seq`` Footprint extent and weights, pixel queue, quad    3,000
                      walk
``gcu_tile_cache``    Slot map replica, readable flags, lookahead and    5,000
                      read check, miss link, four two-port banks
``gcu_filter``        Quad mux, twelve channel-by-weight multipliers,    7,500
                      accumulation, rounding
``gcu_lane_out``      Output FIFO and pixel credits to the merge         1,500
===================== ================================================= =======

The weight width ``WEIGHT_BITS`` moves the lane size most. A 10 x 9 multiplier
maps to about 440 cells, so the twelve multipliers take about 5,300 of the
filter's cells and each weight bit moves the lane by about 600 cells.
``WEIGHT_BITS`` may be set from 7 to 10. The axis weight keeps
floor((``WEIGHT_BITS`` - 1) / 2) fraction bits, so 8 builds the same hardware
as 7 and 10 the same as 9. ``WEIGHT_BITS`` is set to 7, the setting nearest
the planned 19,000 cells in the lane counts of the first synthesis below.

============== ============ ============
WEIGHT_BITS    Lane cells   Filter cells
============== ============ ============
7 and 8        23,051       6,109
9 and 10       24,918       7,669
============== ============ ============

These counts are of a flat synthesis with the slow library and assertions
removed, without scan flops or buffer removal.

The pixel queue is the largest uncertainty in the lane estimate. At 40 to 50
bits an entry, its 64 entries need 2,500 to 3,200 flops, which is more than the
footprint sequencer's share. The outline follows from the measured cell
area, not from this estimate (section 10).

2.3 Top pipelines
-----------------

``gcu_reg_port`` has a register side on ``reg_clk`` and a core side on ``clk``.
The register side registers ``reg_req`` and captures ``reg_we``, ``reg_addr``
and ``reg_wdata`` in holding registers, which carry no reset, and then raises
its request flag. The core side takes the flag through a two-flop synchronizer
(``gcu_sync``), performs the access and raises its acknowledge flag with the
read data in a holding register. The register side takes that flag through its
own synchronizer and drives ``reg_ack`` and ``reg_rdata`` from registers. The
registers of the register map (except the patch words) and the shadow registers
are core-domain registers. The shadows are loaded at START and drive row setup
and the lanes' ``cfg_`` ports. A START while PATCH_H or STRIPE_H is 0 loads no
shadow and sets RUN_ERR instead.

``gcu_patch_store`` contains the four patch SRAMs behind ``gcu_sram_1p``. Row
setup reads one word from all four SRAMs in one cycle. A register access goes
to one SRAM. Each pair of SRAMs has its read data registered in its own pin
channel, and the data reaches row setup one cycle later.

``gcu_row_setup`` holds the forward-difference state of u and v in rings of
2 x 16 words. Each coordinate keeps its even and odd y terms in two rings of
eight words, so a row step takes 8 cycles through two adders a coordinate.
Carries only move up, so bits 40 to 43 of the 44-bit words of section 4.3
reach no seed, and the rings keep 40 bits. The seed engine loads the row,
forms the step-4 differences of lane 0 in two cycles and then takes two cycles
for each lane. It can start a new row every 10 cycles, and each lane's five
beats leave on consecutive cycles from the lane's own output register. Each
seed link runs on credits, one for each entry of the lane's seed FIFO, and the
engine stalls while a beat that is due has no credit. Row setup is clock
gated.

The next patch is prepared in a table of its own (2 x 16 words) while the
rings send rows. A patch is loaded in four SRAM reads two cycles apart. The
table then jumps to the stripe's X offset, and at START also to its Y offset,
in one pass each. A jump of n X shifts or n row steps gives the state that
section 4.3 reaches step by step::

    w[t] += C(n,1) w[t+1] + C(n,2) w[t+2] + C(n,3) w[t+3]   for t = 0..2

along i with n = 32 X_OFFSET, or along j with n = Y_OFFSET, mod 2^40. The
three sums of a line are formed two coefficient bits a cycle, MSB first, for
u and v together. They are kept in carry-save form, and one more cycle adds
them to the line's own words. The four lines of a coordinate follow one
another. The coefficients C(n,k) are formed by shift-and-add from START, for
the X span and then the Y span.

A patch's last row is sent without waiting for the next patch. The table
takes the place of the row step in the rings (8 cycles) as soon as the next
patch is ready. A patch row change therefore costs no cycle when the next
patch is ready. Otherwise the rows after the change wait for it, which
happens only when a patch sends fewer rows (10 cycles each) than the next
patch's load and X jump take cycles, at most 102. At START this is the case
when the stripe begins on the last rows of its first patch.

The cycle counts below are not part of the bit-exact contract. K is the bit
length of the largest of C(n,1), C(n,2) and C(n,3), which is at most 31, and
a jump takes P = ceil(K / 2) cycles a line for the sums, at most 16.

=============================== ===========================
Operation                       Cycles
=============================== ===========================
Row, seeds of all four lanes    10
Patch load into the table       10
Coefficients from START         28 (X span), 56 (both)
X jump                          4 P + 28, n = 32 X_OFFSET
Y jump at START                 4 P + 28, n = Y_OFFSET
Table into the rings            8
Patch row change                0 with the next patch ready
=============================== ===========================

From START the first row starts after the load, the X jump (not before the
X coefficients), the Y jump (not before the Y coefficients) and the move into
the rings: 20 cycles with both offsets 0, and at most about 225.

``gcu_miss_arbiter`` is split between the north spur and the band. The spur
holds the fill input register at its mouth and the tile request output
register under their pins; the per-lane miss FIFOs, the master map, the eviction timer and
the request FIFO sit in the band below the spur's mouth (section 10.4).
The broadcast register at the band centre drives the ``map_`` and ``fill_``
links of all four lanes with one latency. The four lanes' ``miss_busy``
vectors are ORed on arrival into one busy input register, so that the slot
summaries that choose an eviction start at a register output.

``gcu_merge`` holds one FIFO of ``PIX_FIFO_DEPTH`` entries for each lane and
returns a pulse on the lane's ``pix_credit`` for every entry popped. It forms a
beat when all four FIFOs hold a pixel and its output register is free or being
accepted, counts beats and rows for ``pix_last`` and drives the stream from a
register at the east end of the band. It tells the arbiter which lane is the
head lane (section 5.3).

2.4 Lane pipeline
-----------------

The lane pipeline runs in the order below. Every lane input is captured by a
register at the lane edge, and every lane output is driven from a register, so
each boundary path is one top wire between two registers.

==== ======================== ================================= ==================
Step Stage                    Work                              Ends in
==== ======================== ================================= ==================
1    Seed FIFO                ``SEED_FIFO_DEPTH`` beats         FIFO
2    Stepper                  u, v, SX, SY of one pixel a cycle State registers
3    Footprint                Extent and tiles                  Register
4    Lookahead lookup         Replica compare, hints            Register
5    Pixel queue              ``QUEUE_DEPTH`` lane pixels       Queue
6    Read check               Compare, pin, demand misses       Register
7    Quad walk                Bank addresses, one quad a cycle  Address registers
8    Bank read                SRAM port A, 5.3 ns at slow       Read data register
9    Quad mux                 Texel or BORDER per bank          Register, two
10   Multiply                 12 channel x weight products      Product register
11   Accumulate               Three channel sums                Accumulators
12   Round, saturate          Output pixel                      Output FIFO
13   Output                   ``pix_valid``, ``pix_data``       Output register
==== ======================== ================================= ==================

The read data register sits beside the SRAM in the bank pair's pin channel,
because the read leaves little of the period (section 7.2). The quad mux output
is registered twice to split its fan-out to the twelve multipliers. The
lookahead lookup and the filter stages (9 to 12) are clock gated.

2.5 Constants
-------------

The constants below are defined once in ``gcu_pkg`` and used by the RTL, the
reference model and the testbench.

=================== ======= =====================================================
Name                Value   Meaning
=================== ======= =====================================================
``WEIGHT_BITS``     7       Texel weight width, 7 to 10 allowed
``AXIS_BITS``       3       floor((WEIGHT_BITS - 1) / 2), axis weight fraction A
``SLOTS``           16      Tile cache slots
``RESERVE_SLOTS``   4       Slots held for the head lane's demand misses
``QUEUE_DEPTH``     64      Lane pixel queue entries
``SEED_FIFO_DEPTH`` 8       Lane seed FIFO beats, row setup credits per lane
``MISS_FIFO_DEPTH`` 4       Arbiter miss FIFO entries, lane miss credits
``PIX_FIFO_DEPTH``  8       Merge FIFO entries, lane pixel credits
``MAX_REQUESTS``    4       Tile requests allocated or outstanding
``FILL_LATENCY``    5       Cycles from the fill port to the farthest bank write
``FILL_WAKE``       RTL     Cycles from beat 15 at the lane fill input register
                            to readable (section 5.1)
``EVICT_WAIT``      RTL     Eviction wait in cycles (section 5.4)
``INTERNAL_BITS``   44      Row setup word width
``SEED_BITS``       32      Seed word width
``SCALE_MAX``       48      Largest box size in 1/16 texel
=================== ======= =====================================================

``FILL_WAKE`` and ``EVICT_WAIT`` follow from the RTL stage counts and are set in
``gcu_pkg`` with them. Each must meet the condition given in its section.

3 Memories
==========

The block holds twenty SRAMs of the IHP SG13G2 library, listed below.

=========== ==================================== ===== ================ ================================
Use         Macro                                Count Size (um)        Organisation
=========== ==================================== ===== ================ ================================
Patch store ``RM_IHPSG13_1P_256x48_c2_bm_bist``  4     596.48 x 118.78  SRAM j, word 4p + i: U [23:0],
                                                                        V [47:24] of term (i, j)
Lane banks  ``RM_IHPSG13_2P_256x32_c2_bm_bist``  16    702.83 x 136.97  Four a lane, bank n holds texel
                                                                        parity n, word 16 slot + quad
=========== ==================================== ===== ================ ================================

Every SRAM sits behind a wrapper (``gcu_sram_1p`` or ``gcu_sram_2p``). The
wrappers tie ``A_DLY`` and ``B_DLY`` to 1 and hold every BIST input inactive.
They also hold the memory, write and read enables off while ``scan_en`` is high,
so a scan shift cannot write the patch store. Patch field writes use the SRAM
bit mask, so a U write leaves V unchanged and no read-modify-write is needed.

The lane banks use port A for quad reads and port B for fill writes. Each fill
beat writes one word into each of the four banks of every lane (section 4.8),
and the four texels of a quad lie in four different banks, so a quad reads in
one cycle.

4 Arithmetic
============

This section is the bit-exact contract. The reference model implements exactly
these steps, and the testbench compares every pixel with the model.

4.1 Notation
------------

``>>>`` is an arithmetic shift right (it rounds towards minus infinity), and
``>>`` is a shift right of a value that is not negative. Every width is two's
complement, and "mod 2^N" means the value wraps to N bits. C(n, k) is the
binomial coefficient. "Old values" means that every update of a step reads the
values from before the step.

4.2 Patches
-----------

The patch grid is 8 x 8. Patch p = 8 PATCH_ROW + PATCH_COL (0 to 63). Patch SRAM
j, word 4p + i, holds term (i, j) of patch p as two signed 24-bit coefficients
F_ij, the U coefficient in bits [23:0] and the V coefficient in bits [47:24].
The coordinate w (u or v, in texels) is a polynomial in Newton
forward-difference form, with x and y local to the patch (x = column - patch
left, y = row - patch top, integers from 0)::

    w(x, y) = sum over i, j = 0..3 of A_ij * C(x, i) * C(y, j)
    A_ij    = F_ij << s_ij,   s_ij = 16 - 4 * min(i + j, 4)

A_ij is in units of 2^-28 texel. F_ij is sign-extended to 44 bits before the
shift, and all row setup arithmetic is mod 2^44 (``INTERNAL_BITS``). A patch
column is a whole number of stripes wide, so a stripe never crosses a patch
column, and X_OFFSET gives the stripe's position in its patch in stripes of 32
columns.

4.3 Row setup
-------------

Row setup keeps N[i][j] (i, j = 0 to 3, 44 bits) for u and for v. Index i is
the x term and j the y term. Every update below is on old values and mod 2^44.

Load patch p::

    N[i][j] = A_ij                      for all i, j, for u and v

X shift, applied X_OFFSET times after a load (one step of 32 columns)::

    N[0][j] += 32 * N[1][j] + 496 * N[2][j] + 4960 * N[3][j]
    N[1][j] += 32 * N[2][j] + 496 * N[3][j]
    N[2][j] += 32 * N[3][j]             for j = 0..3

Row step (y to y + 1)::

    N[i][0] += N[i][1]
    N[i][1] += N[i][2]
    N[i][2] += N[i][3]                  for i = 0..3

At START row setup loads patch (PATCH_ROW, PATCH_COL), applies the X shift and
then Y_OFFSET row steps, and sets its row counter to Y_OFFSET. For each stripe
row r = 0 to STRIPE_H - 1 it emits the lane seeds of the current state, applies
one row step and counts the row. When the counter reaches PATCH_H, PATCH_ROW is
incremented, the next patch is loaded and X shifted, and the counter restarts at
0 (no Y offset). The stripe must start with Y_OFFSET < PATCH_H and must end
before it would pass patch row 7.

4.4 Lane seeds
--------------

For lane k = 0 to 3 the seeds are formed from the current row, for u and for v,
with all arithmetic mod 2^44::

    S_i = N[i][0]                       (i = 0..3)
    apply E k times, E:  S0 += S1;  S1 += S2;  S2 += S3   (old values)
    D0 = S0
    D1 = 4 * S1 + 6 * S2 + 4 * S3
    D2 = 16 * S2 + 48 * S3
    D3 = 64 * S3

The vertical scale seed uses v only::

    T_i = N[i][1] of v,  apply E k times,  SY = T0

Each seed word is the 44-bit value ``>>> 8``, truncated to 32 bits (Q12.20,
two's complement). A lane's seed message for one row is five beats of 64 bits,
in this order:

====== ============== ==============
Beat   [63:32]        [31:0]
====== ============== ==============
0      U_D1           U_D0
1      U_D3           U_D2
2      V_D1           V_D0
3      V_D3           V_D2
4      0              SY
====== ============== ==============

4.5 Lane stepper
----------------

For each row the lane takes its eight seed words and produces eight pixels, m =
0 to 7, at stripe column 4m + k. Pixel m uses the state after m steps. A step
is, for u and for v, on old values and mod 2^32::

    D0 += D1;  D1 += D2;  D2 += D3

For each pixel::

    u  = U_D0,  v = V_D0                       (Q12.20 texels)
    SX = clamp(|U_D1| >> 18, 1, 48)
    SY = clamp(|SY seed| >> 16, 1, 48)         (one value for the lane's row)

The absolute value of a 32-bit signed word is taken as a 32-bit unsigned value.
S is the box size in 1/16 texel, and the clamp at 48 (``SCALE_MAX``, 3.0
texels) keeps a box within four texels on each axis.

4.6 Footprint and weights
-------------------------

The footprint is found for each axis, shown here for x with u and SX. The y axis
uses v and SY in the same way. P, a and b are computed without wrap (17 bits
suffice), and x0 and x1 fit in 13 signed bits::

    P  = u >>> 16                              (1/16 texel)
    a  = P - (SX >> 1)                         (box start, inclusive)
    b  = a + SX                                (box end, exclusive)
    x0 = a >>> 4
    x1 = (b - 1) >>> 4
    nx = x1 - x0 + 1                           (1..4)
    o_t = min(b, 16 * (x0 + t + 1)) - max(a, 16 * (x0 + t))   for t < nx
    o_t = 0                                                   for t >= nx

The weights use a reciprocal table of 13-bit entries and A = ``AXIS_BITS``::

    R(S) = floor((4096 + floor(S / 2)) / S)    (S = 1..48)
    w_t  = (o_t * R(S) + 2^(11 - A)) >> (12 - A)   for t < nx, else 0
    k*   = the lowest t < nx with the largest w_t
    w_k* = 2^A - (sum of w_t over t < nx, t != k*)

The texel weight is W(tx, ty) = wx[tx] * wy[ty], from 0 to 2^(2A). The weights
of a footprint sum to exactly 2^(2A).

4.7 Frame edges
---------------

Texel (x, y) is in the frame when 0 <= x < FRAME_W and 0 <= y < FRAME_H. A
texel outside the frame reads as BORDER. A footprint wholly outside the frame
(x1 < 0, x0 >= FRAME_W, y1 < 0 or y0 >= FRAME_H) gives BORDER on all three
channels without a lookup. Only tiles that hold at least one in-frame texel of
the footprint are looked up, so no miss is sent for a tile outside the frame.

4.8 Tiles and banks
-------------------

For an in-frame texel (x, y) the tile is found as follows::

    tx = x >> 4      (7 bits)
    ty = y >> 2      (9 bits)
    tile id = {ty[8:0], tx[6:0]}

A footprint touches at most 2 x 2 tiles. Texel (x, y) of a tile in slot s is
held in bank (x & 1) + 2 * (y & 1) at this word::

    16 * s + 8 * ((y >> 1) & 1) + ((x >> 1) & 7)

Fill beat b of slot s writes word 16 s + b of all four banks, with bits
[32n + 31 : 32n] of the beat into bank n.

4.9 Quad walk and filter
------------------------

The quads (qx, qy) are walked with qy outer and qx inner, for qx < ceil(nx / 2)
and qy < ceil(ny / 2). Quad (qx, qy) has its texel origin at (x0 + 2 qx,
y0 + 2 qy), and its texel (dx, dy), with dx and dy in {0, 1}, is footprint
texel tx = 2 qx + dx, ty = 2 qy + dy with weight wx[tx] * wy[ty] (0 where
tx >= nx or ty >= ny). Each texel of a quad lies in a different bank. For each
channel c (R, G, B)::

    acc_c = sum over footprint texels of W * channel_c
    out_c = min(1023, (acc_c + 2^(2A - 1)) >> (2A))

The lane's pixel is {R[9:0], G[9:0], B[9:0]}, the same layout as a texel
without its two top bits. A lane retires one pixel a cycle at one quad and one
pixel every four cycles at four quads.

4.10 Merge
----------

Stripe row by stripe row, beat n = 0 to 7 carries stripe columns 4n to 4n + 3,
the pixel of lane k in bits [30k + 29 : 30k]. A stripe is STRIPE_H x 8 beats,
and ``pix_last`` marks its last beat.

5 Slot map and fill protocol
============================

This protocol decides which tile each slot holds, when a slot can be read and
when it can be reused. It is a main job of the block and is model-checked
(section 11).

5.1 Slots, map and messages
---------------------------

There are 16 slots, and all four lanes hold the same tile in the same slot. The
miss arbiter keeps the master map, with a state, a tile id and an age for each
slot. The states are listed below.

========== ============================================ ====================================
State      Meaning                                      Left for
========== ============================================ ====================================
FREE       No tile                                      ALLOC, when a miss takes the slot
ALLOC      Allocated, request not yet accepted          PENDING, when the request is accepted
PENDING    Request accepted, not all 16 beats received  VALID, after beat 15
VALID      Tile held                                    EVICTING, when an eviction starts
EVICTING   Unmapped, waiting ``EVICT_WAIT`` cycles      FREE if no lane pins the slot, else
                                                        VALID with MAP
========== ============================================ ====================================

After a core reset and at START every slot is FREE. Each lane keeps a replica
with, for each slot, a mapped bit, a tile id and a readable flag. The arbiter
sends at most one map update a cycle. The broadcast register delivers it to all
lanes with one fixed latency. The updates are listed below.

========== ========== ====================================== ======================================
Update     ``map_op`` Sent when                              Lane replica
========== ========== ====================================== ======================================
PEND(s,t)  0          A miss takes slot s for tile t         Maps t in s, clears readable[s]
MAP(s,t)   1          An eviction of s is cancelled          Maps t in s, readable unchanged
UNMAP(s)   2          An eviction of s starts                Unmaps s, readable unchanged
FLUSH      3          START, before any seed                 Unmaps every slot, clears every
                                                             readable flag
========== ========== ====================================== ======================================

The map link never carries "valid". A lane sets readable[s] ``FILL_WAKE``
cycles after it sees beat 15 of slot s at its fill input register, which is the
only event that sets the flag. ``FILL_WAKE`` is chosen so that no bank is read
at an address in the cycle it is written. A PEND reaches every lane before the
first beat of its tile is written, because the beat has to pass the tile request port, the
memory and the fill path first.

5.2 Lookahead and read check
----------------------------

The lane looks up each pixel twice, once ahead and once when it is read. Only
the read check pins slots.

The lookahead lookup compares the in-frame tiles of each new pixel with the
replica. For a tile that is not mapped it sends a hint (``miss_demand`` = 0)
when it holds a miss credit. Without a credit, or for a tile that it has hinted
recently, it sends nothing. The lookahead never waits on a miss and stops only
when the pixel queue is full. Losing a hint never loses a pixel.

The read check works on the oldest queued pixel. Each cycle it compares every
one of the pixel's tiles (at most four) that is not yet pinned with the
replica, and the compare sees this cycle's map update, so a slot whose UNMAP
arrives in the cycle counts as a miss. A tile found mapped is pinned. Its slot
is recorded for the pixel and shown, through a register, in ``miss_busy``. A
tile not found gets one demand miss (``miss_demand`` = 1) for each absence,
which waits for a miss credit, and it is compared again every cycle until it is
found. The pixel goes on to the quad walk when all its tiles are pinned and
readable and it holds an output credit, so a started footprint always finishes
in at most four cycles. Its pins are released when its last quad has been
read. ``miss_busy`` is the OR of the pins of the pixel in the read check and of
the pixels still being read, so a lane that waits pins at most four slots.

A pixel whose footprint is wholly outside the frame skips the lookups and the
read and goes to the output in order with BORDER.

5.3 Miss service
----------------

Each lane has a miss FIFO of ``MISS_FIFO_DEPTH`` entries in the arbiter, and a
pulse on ``miss_credit`` returns a credit for each entry popped. The head lane
is the lane whose pixel the merge needs next, the lowest-numbered lane whose
merge FIFO is empty (lane 0 when none is empty). The arbiter also keeps a hint
queue of eight tiles, in which lane hints wait until a slot may be taken for
them. It picks one miss a cycle, in this order:

1. Demand misses of the head lane.
2. Demand misses of the other lanes, round robin.
3. The oldest entry of the hint queue, when the slot counts allow a hint to
   take a slot.
4. Hints at the heads of the lane FIFOs, round robin.

A picked miss is compared with the master map and the hint queue in the next
cycle and served in the cycle after that. A lane with a miss in either of
these two stages is not picked, and neither is the hint queue. A demand miss
that has to wait is not picked again until the map, the requests or the head
lane change. Each miss is handled by the state of its tile in the master map,
as listed below.

============================ ======================= =============== =================
Tile in the master map       Demand miss             Lane hint       Hint queue entry
============================ ======================= =============== =================
ALLOC, PENDING or VALID      Merged (popped)         Merged (popped) Merged (removed)
EVICTING                     Waits for the decision  Dropped         Waits
Absent, a slot may be taken  Takes a FREE slot       Queued          Takes a FREE slot
Absent, no slot may be taken Waits                   Queued          Waits
============================ ======================= =============== =================

A lane hint leaves its FIFO in the cycle it is served, so hint credits return
at once and a hint never holds up a demand miss of its lane. It is dropped
instead of queued when its tile is already in the hint queue or the queue is
full. A slot taken for a demand miss removes its tile from the hint queue.

A demand miss of the head lane may take any FREE slot. Another demand miss may
take a FREE slot only while more than ``RESERVE_SLOTS`` slots are FREE or
evictable, where evictable means VALID and pinned by no lane. A hint queue
entry may take a FREE slot only while more than ``RESERVE_SLOTS`` slots are
FREE or settled. A released slot is evictable and has been pinned since it
was taken, and it is settled once its age (section 5.4) reaches 12, that is
96 cycles after its last pin. While the fill path is short of work, with no
request waiting and at most two outstanding, every released slot counts as
settled. Prefetched tiles that no pixel has read yet therefore never make
room for more hints, and neither does a tile that one lane has just read
while a lane behind it may still need it, unless the fill bus would
otherwise run dry. Taking a slot also needs room in the request FIFO. A miss that
takes slot s sets it to ALLOC, sends PEND(s, t) and pushes {s, t} into the
request FIFO.

The service stage uses the slot counts and the lowest FREE slot as registered
in the cycle before. No slot is therefore taken in the cycle after another is
taken, nor in a cycle with an eviction decision, which also keeps the map link
to one update a cycle.

5.4 Eviction
------------

The arbiter keeps one slot FREE ahead of the misses. Whenever no slot is FREE
and no eviction is in progress, it evicts a victim chosen as follows:

1. The released slot with the oldest age.
2. When no slot is released, the slot with the oldest age that has not been
   pinned since it was taken, but only while a demand miss that may take a
   slot waits for a FREE one.

A released slot is evicted at once only when it is settled or while the
fill path is short of work (section 5.3). Otherwise it waits, like a slot of
rule 2, for a demand miss that may take a slot and finds none FREE. The age
of a slot is the time since it was last filled or last pinned by any lane,
in steps of eight cycles counted from START, and ties go to the lowest slot.
The victim is
chosen over two cycles and checked again when the eviction starts. The slot
becomes EVICTING, UNMAP is sent, and the arbiter waits ``EVICT_WAIT`` cycles.
If no lane's ``miss_busy`` then shows the slot, it becomes FREE. Otherwise MAP
restores it, it returns to VALID, and any demand miss waiting for its tile is
merged.

``EVICT_WAIT`` must cover the map latency to the lanes, the read check's
compare-to-pin stage and the return of ``miss_busy`` to the arbiter, with a
margin of at least one cycle. A pin taken before the UNMAP reaches the lane is
then always seen, and no pin can be taken after it. The cycles after an
eviction starts in cycle c are listed below.

======= ==========================================================================
Cycle   Event
======= ==========================================================================
c       The eviction starts and UNMAP is loaded into the map output register
c + 1   UNMAP is at the lane's ``map_`` pins, the last cycle in which a pin of the
        slot can be taken
c + 2   The lane edge register holds UNMAP and ``miss_busy`` shows every pin taken
        up to c + 1
c + 3   The arbiter's busy input register holds that ``miss_busy``
c + 4   Decision (``EVICT_WAIT`` = 4, one cycle of margin)
======= ==========================================================================

5.5 Requests and fills
----------------------

The request FIFO holds each allocated tile from allocation until its last beat,
at most ``MAX_REQUESTS`` entries. The oldest entry not yet accepted is offered
on the tile request port, and its slot becomes PENDING when it is accepted.
``tile_req_id`` counts modulo 8. A fill beat belongs to the oldest outstanding
request when its ``fill_id`` matches that request's id. Its slot and its beat
index (0 to 15 in arrival order) go to the lanes through the broadcast
register, and after beat 15 the slot becomes VALID. The handling of beats that
match no request is given in Cancale-GCU Interface.

At START the master map becomes all FREE and the request FIFO is empty, because
every allocated tile is needed by a pixel of the stripe, and that pixel holds
the stripe open until the tile's fill is complete. FLUSH is then sent before
the first seed, so no tile of the previous stripe is read.

5.6 Lookahead bound
-------------------

The lookahead runs up to ``QUEUE_DEPTH`` (64) pixels ahead of the read check in
each lane, which is eight stripe rows. At a step of 0.7 a tile row of 4 texels
spans about 5.7 output rows, so the lookahead keeps the next tile row in view
and its misses go out while the current tile row is still being read. The
lookahead is also bounded by slots. Its misses are hints, each needs a credit,
and a hint takes a slot only while more than ``RESERVE_SLOTS`` slots are FREE
or released (section 5.3). Hints that cannot take a slot yet wait in the hint
queue, oldest first. The lookahead sees only the rows that row setup has sent,
at most one row every 10 cycles, so no tile is requested before the first row
that needs it has been sent.

5.7 Freedom from deadlock
-------------------------

The pixel that the merge needs next (the head pixel) is either already on its
way to the merge or it is the read-check pixel of the head lane, because a lane
keeps its pixels in order and a pixel past the read check holds an output
credit and reaches the output without waiting again. Each other lane pins at most four slots while it waits, so at
most 12 slots are pinned by pixels other than the head pixel. An ALLOC or
PENDING slot completes, because the memory answers every accepted request and
fills have no back-pressure. At least four slots therefore become FREE or
evictable, and only the head lane's demand misses may take the last four. The
head pixel needs at most four tiles, so it always gets them, the merge moves
on, and the head passes to another lane.

6 Throughput and latency
========================

6.1 Fill latency
----------------

A fill beat is written in the farthest lane's bank five cycles after it is
sampled at the port (``FILL_LATENCY``). The five registers on the way are the
fill input register in the north spur, the broadcast register at the band
centre, the lane input register, the bank write register in the bank pair's
pin channel, and the SRAM write itself.

6.2 Fill beats
--------------

The fill bus, not the lanes, limits the throughput. A stripe row of 32 pixels
at step s spans 32 s + 2 source columns, which is about 2 s + 1.2 tiles of 16
once tile alignment is counted, and advances s / 4 tile rows. A sideways drift
of D texels a row adds D / 32 beats a pixel. The fill cost is therefore::

    beats per pixel = (2s + 1.2) * s / 8 + D / 32

This is 0.25 at s = 0.7 and 0.72 at s = 1.4 with D = 0.7. The workload stripe
(32 x 480 pixels, s rising evenly from 0.7 to 1.4 down the stripe) averages
E[s] = 1.05 and E[s^2] = 1.143, which gives 480 x 4 x (2 E[s^2] + 1.2 E[s]) =
6,810 beats for the tiles plus 480 D = 336 for the drift, about 7,150 beats.
At 2.0 pixels a cycle the 15,360 pixels take 7,680 cycles, so the fill bus must
be busy for 93% of the stripe. The edge stripe (D = 1.4) needs about 7,480
beats, or 97%.

The design therefore keeps a request queued whenever a fill ends, from the
first miss of the stripe to its last. With a memory latency of 20 cycles and 16
beats a tile, three requests in flight keep the bus busy, and the design allows
four.

Row setup adds cycles only at START. The lanes see only rows already sent
(section 5.6), so the first tile request waits for the first row, which
starts 20 cycles after START with both offsets 0 and at most about 225 cycles
after it with both at their largest (section 2.3). When the stripe starts on
the last rows of its first patch, the rows after them also wait for the
second patch's load and X jump, at most 102 cycles more. Later patch row
changes cost nothing, because the next patch is prepared while the rows of
the patch before it are sent. Together these are at most about 4.3% of the
7,680 cycles. The slowest position measured (section 6.4) has both offsets
near their largest and starts on its first patch's last row. Its first tile
request comes 255 cycles after START, against 147 for the edge stripe at
its first position and 53 for the aligned stripe.

Slot ages count from START, so a stripe's cycles do not depend on the cycle
at which START arrives.

6.3 Lane rate and two-port banks
--------------------------------

The workload averages about 1.26 quads a pixel. The four lanes together retire
four pixels a cycle at one quad, or about 3.2 at 1.26, so they are not the
limit. At 2.0 pixels a cycle each lane needs about 0.6 quad reads a cycle, and
every lane writes every fill beat, about 0.93 writes a cycle. The sum is above
one access a cycle, so a single-port bank cannot serve it and the banks are
two-port.

6.4 Measurement
---------------

The workload frame is 1920 x 1080 under vertical keystone. Output row y of a
stripe, counted from the stripe's first row wherever the stripe lies in the
frame, has a step of s(y) = 0.7 (1 + y / 480) source texels per output pixel
on both axes, 0.7 at the stripe's first row and 1.4 at its last. Output
column X maps to u = 560 + s(y) (X - 960), so the keystone axis is column 960,
and v = 12 + the sum of s over the rows above, so the stripe's first row reads
source row 12. The drift is D = 0.7 (X - 960) / 480 texels a row. The two
stripes measured are listed below.

======== ============ ================== ==================
Stripe   First column Columns from axis  Drift D
======== ============ ================== ==================
Workload 1440         480 to 511         0.700 to 0.745
Edge     1888         928 to 959         1.353 to 1.398
======== ============ ================== ==================

Each stripe is 32 x 480 pixels. It is measured at the positions below in the
8 x 8 patch grid, with the patches fitted to the same map at each position.
Where the stripe lies far from a patch's origin, the terms are rounded from
the highest order down, each taking up the rounding of the higher ones at the
centre of the stripe's part of that patch. The first row is the stripe's first
row in the frame. The two positions at X_OFFSET 63 have their patch grid's
corner 128 columns left of the frame, so the stripe's first column is 1888
there too.

======== ======= =========== ========= ======== ========= ======== =========
Stripe   PATCH_H Patch width PATCH_ROW Y_OFFSET PATCH_COL X_OFFSET First row
======== ======= =========== ========= ======== ========= ======== =========
Workload 480     480         0         0        3         0        0
Workload 135     256         0         0        5         5        0
Workload 135     256         3         75       5         5        480
Workload 135     256         3         120      5         5        525
Workload 135     512         0         0        2         13       0
Edge     480     480         0         0        3         14       0
Edge     2047    2048        0         1567     0         63       0
Edge     2047    2048        0         2046     0         63       0
Edge     135     480         0         134      3         14       134
Edge     135     480         3         120      3         14       525
======== ======= =========== ========= ======== ========= ======== =========

The bench memory answers each accepted request with 16 back-to-back beats
starting 20 cycles after acceptance and holds up to four requests. Each
position is timed from START to the last beat. The target of at least 2.0
pixels a cycle, fills included, applies at every position and at every START
time, the edge stripe included. The edge stripe at its first position and at
PATCH_ROW 3 with 480 x 135 patches is also started at eight successive
``clk`` phases. The workload run prints the cycles, rate, first tile request
and fill bus occupancy of each stripe, and the lowest rate as
``FIGURE pixels_per_cycle X``.

7 Clocks and timing
===================

7.1 Clock tree
--------------

The clock enters at the southwest corner. A trunk of ``sg13g2_buf_16``
buffers, one every 400 um, runs up the west channel into the band and along
it to the centre between the four lane clock pins. Three kinds of branch
leave the trunk's end. The register root feeds the top's own register tree,
which the tree builder grows. Each lane clock pin gets a branch that ends in
a buffer beside the pin. The tile request and pixel stream output
registers get branches of their own (section 7.3). The trunk's nets, lane
branches included, are routed at three times the minimum spacing on Metal2
to Metal5, so that the signal wires that share the band with them add little
coupling capacitance to their stages and the lane pins' arrival does not
depend on what is routed beside them.

The register root takes delay buffers until the top's registers arrive with
the lanes' flip-flops, that is at the lane pin's arrival plus the mean
insertion that the routed lane's slow timing view gives. A lane branch takes
them when its lane is early. Clock gates with more than 64 registers are
split by position, each group on a copy of the gate, and in the lane so are
gates whose registers spread over more than 400 um. After the tree is built,
every leaf net of ``clk`` whose registers arrive more than 30 ps ahead of the
90th percentile of all leaf means gets a buffer beside its registers, and the
buffer's size is stepped until the net lies nearest that target. This is done
at both levels right after the tree is built. The register root and the lane
branches are balanced next, then the early port branches (section 7.3) and
the SRAM taps are added, and none of those is balanced with the leaves.

The tree stage works on placement estimates, which miss the routed clock by
a different amount on each kind of branch (Run Record: Estimate
Correlation, section 5). The clock is therefore trimmed again on the routed
database, in a stage of its own between routing and the ECO round. Each
round extracts the design, reads the mean arrival of every leaf net at the
slow corner and moves it towards its target in the following ways:

- A branch whose every leaf is early takes slower drivers from its top
  down, each as far as the least early leaf below it allows.
- A leaf's driver is stepped along ``sg13g2_buf_16`` to
  ``sg13g2_dlygate4sd3_1`` to the size that brings it nearest its target,
  with no register clock slower than 0.18 ns at the slow corner and no cell
  wider than the one placed there.
- A leaf still early takes the delay cell (``sg13g2_buf_1``,
  ``sg13g2_buf_2`` or one of the ``sg13g2_dlygate4sd`` cells) ahead of its
  driver that comes nearest to what it needs, where that brings it closer
  by more than the tolerance.
- A delay or balance buffer of the tree stage is taken out of a late branch
  where its stage is worth at least half the lateness of the branch's
  latest leaf.

Only the changed nets, and those of the cells beside a changed cell, are
routed again. Five rounds are run. Every flip-flop hangs on a leaf: the
tree stage hangs no SRAM tap on a net that clocks flip-flops, and gives
flip-flops on a net that also drives tree cells a leaf buffer of their
own. The ECO stage after it keeps the clock as trimmed: it sizes no
sequential cell and routes a clock net again only where a cell on it
changed. The targets are listed below.

=============================== ==============================================
Sinks                           Target at the slow corner
=============================== ==============================================
Lane flip-flops                 90th percentile of the routed leaf means
Lane bank SRAM taps             0.4 ns ahead of the lane flip-flops
Top flip-flops                  lane clock pins' mean plus the lane's mean
                                insertion from its slow view
Tile request output registers   2.95 ns (section 7.3)
Pixel stream output registers   3.03 ns (section 7.3)
Patch SRAM taps                 0.35 ns ahead of the top flip-flops
=============================== ==============================================

The insertion at the slow corner is planned as listed below.

============================================= ========== =========================
Segment                                       Budget     Measured
============================================= ========== =========================
Clock pin to the trunk's end                  1.7 ns     about 1.7 ns (a)
Trunk's end to a lane clock pin               0.3 ns     2.00 ns at the pin (a)
Lane clock pin to its flip-flops' mean        1.6 ns     1.70 ns (b)
Insertion to a lane flip-flop                 3.6 ns     3.08 to 3.58 ns (c)
============================================= ========== =========================

(a) Top clock tree stage of the release run, placement estimates. (b) The
release run's routed lane, from its slow timing view. (c) Flat timing of the
release run, slow corner, mean of early and late arrival. The latest sink is
at 3.758 ns. The release run is recorded in Run Record: make signoff,
section 1.

The requirements allow 0.6 ns of skew across both levels, counted over every
flip-flop and SRAM clock pin. The window is shared as listed below, with
every part measured from the mean flip-flop arrival. The measured column
gives the clock ECO stage's last round in the lane trial of commit c0719d5
and in the top trial of commit 5a97bb7 on release 1.3's lane views (Run
Record: Lane Clock Tree and Routing, section 14, and Run Record: Top Clock
Tree and Routing, section 10.11), slow corner. Its window is from flat
timing of the lane trial with the top trimmed again on that lane's views.

=============================================== =================== ======================
Part                                            Budget              Measured (trials)
=============================================== =================== ======================
Lane flip-flops about the lane's mean           -0.075 to +0.075 ns -0.118 to +0.111 ns
Lane clock pins against each other              +0.05 ns            0.017 ns
Top registers against the lanes' mean           -0.05 to +0.05 ns   -0.116 to +0.109 ns
SRAM clock taps, bank and patch (section 7.2)   -0.40 ns            -0.436 to -0.372 ns
Tile request output registers (section 7.3)     -0.475 ns at most   -0.318 to -0.307 ns
Window, earliest to latest sink                 0.60 ns             0.727 ns
=============================================== =================== ======================

The window runs from the tile request registers at the mean less 0.475 ns to
the latest lane flip-flop at the mean plus 0.125 ns. The parts measured in
the trials span -0.436 to +0.111 ns about the mean, 0.547 ns. Timed
together, the output port branches set the early end and the latest lane
flip-flops the late end. In the make signoff run of commit 9bed783 (Run
Record: make signoff, section 1.11) flat timing reads 0.589 ns, from a pixel
stream register (2.805 ns) to a ``u_lane3`` tile queue register (3.394 ns),
with the lane clock pins at 1.511 to 1.525 ns and the lane's own flip-flops
spreading 0.197 ns.

7.2 SRAM clocks
---------------

SRAM clock pins are moved onto the register tree after the tree is built and
are clocked about 0.4 ns early. A bank read of 5.3 ns at the slow corner leaves
only about 1.2 ns of the period for the wire to the read data register and its
setup, and the early clock adds 0.4 ns to that. It also takes 0.4 ns off the
SRAMs' input hold times (up to 1.03 ns at the slow corner
for write data, 0.85 ns for the address). Delay cells in the pin channels meet
the rest. With the clock trimmed on the routed database, the bank read path
keeps +1.198 ns of slack with the taps 0.4 ns ahead (lane trial of commit
c0719d5). The bank write register sits beside the SRAM, so the setup that
the write path loses to the early clock is not critical.

7.3 Port margins
----------------

Port delays are referenced to the clock pin, so the insertion delay to a
port register comes out of that port's budget. The insertion that an output
port can stand at the slow corner follows from the period less the output
delay and the setup uncertainty, divided by the 5% late derate that the
launch clock, the register and the wire all take, less the register's clock
to output delay (0.45 ns, ``sg13g2_sdfrbpq_1`` at a light load) and the port
buffer and wire to the pin (0.15 ns). The derivation is listed below.

================ ======== ========================================== ==========
Output           Delay    Insertion the port can stand               Limit
================ ======== ========================================== ==========
Tile request     3.2 ns   (7.14 - 3.2 - 0.21) / 1.05 - 0.45 - 0.15   2.95 ns
Pixel stream     2.9 ns   (7.14 - 2.9 - 0.21) / 1.05 - 0.45 - 0.15   3.24 ns
================ ======== ========================================== ==========

The output port registers of both interfaces take branches of their own from
the trunk's end, with delay buffers at each branch's start until their
registers arrive at their planned arrival, and the clock ECO stage trims
them there on the routed clock (section 7.1). The 20 tile request registers,
in rows under their pins at the spur's north end, hang on three leaf
buffers and are planned at 2.95 ns, at the late arrival with the SDC's
driving cell on the clock port, as setup reads it. Flat timing's skew takes
the mean of early and late arrival, about 0.135 ns below the late arrival
at these registers. The 122 pixel stream registers hang on 16 leaf buffers
under two buffers between, and are planned at 3.03 ns.

The derivation above assumes 0.45 ns of clock to output and 0.15 ns to the
pin. Routed, a pixel stream register takes 0.69 ns on 68 fF and 0.28 ns of
port buffer, and with the pixel branch at 3.14 ns sign-off read the pixel
outputs at up to -0.109 ns, while the inputs of both groups kept 0.37 ns of
setup slack or more (Run Record: Top Clock Tree and Routing, section
10.13). The pixel branch is therefore planned at 3.03 ns. The tile request
branch is planned at its limit, as late as its outputs allow, to stay
inside the skew window below, and the ECO stage keeps the repair buffers
that the tile request registers drive. The pixel stream registers also
take the pixel ready input, whose 0 ns minimum delay needs hold delay equal
to their fast-corner insertion, so the early clock shortens that padding as
well.

The output port registers must also stay inside the skew window, which holds
them no earlier than the mean flip-flop arrival less 0.475 ns. For the tile
request registers both conditions hold together only while that mean is at
most 2.95 + 0.475 = 3.425 ns (Cancale-GCU Design Review, R24). With the
trunk's nets routed at three times the minimum spacing (section 7.1), the
top's register target in the make signoff run of commit 9bed783 is 3.329 ns in
the flow's terms, and with the branch at 2.95 ns both conditions hold in that
run. The tile request outputs pass by 0.00868 ns at sign-off, and flat timing
reads a skew of 0.589 ns (Run Record: make signoff, section 1.11).

The sign-off configuration lists the 20 tile request registers as a timing
offset, registers clocked apart for pin timing, so sign-off's port register
check does not hold them within 0.5 ns of the mean arrival. The flat timing
check measures the skew window of the requirements over them.

Input minimum delays are 0 ns at the pin, so every fill input needs about
1.8 ns of delay at the fast corner, the insertion of the fill input register
there plus the hold uncertainty. This is seven or eight delay cells, added by
hold repair in the spur. Fill setup keeps about 0.9 ns with them.

7.4 Lane port budgets
---------------------

Every lane port has a maximum and a minimum delay in each timed mode, the
same for all four placements, counted from the mean clock arrival at the
lane's registers. In each mode the period less the setup uncertainty and the
skew is shared between the levels, so the uncertainty and skew are counted
once. The split in both modes is listed below.

============================================ =========== ===========
Quantity                                     func        shift
============================================ =========== ===========
Period                                       7.14 ns     40.0 ns
Less 0.21 ns uncertainty and 0.6 ns skew     6.33 ns     39.19 ns
Top share (55%)                              3.48 ns     21.55 ns
Lane share (45%)                             2.85 ns     17.64 ns
Lane maximum input and output delay          4.08 ns     22.15 ns
Lane minimum delay, at its clock pin         0 ns        0 ns
============================================ =========== ===========

The lane maximum delay is the top share plus the skew, set against the lane's
clock with its 0.21 ns uncertainty, which leaves the lane its share. The lane
pads its own inputs for hold against the 0 ns minimum, so one abstract serves
every placement. The lane budget table holds one row for each port in each
mode, and the flow's own mode takes the func rows.

Each port is checked in each mode as listed below. A judged top share means
that the flat timing check holds the top's part of every boundary path of the
four lanes to the row.

===================== ========================== ==========================
Ports                 func                       shift
===================== ========================== ==========================
Functional data       Top share judged           Top share judged
``rst_n``             Top share judged           Held at 1 by the top
``scan_in``           Top share judged           Top share judged
``scan_out``          Lane share only            Top share judged
``scan_en``           Held at 0, no path         Held at 1, no path
``test_mode``         Held at 0, no path         Held at 1, no path
===================== ========================== ==========================

In shift the functional ports carry nothing, because every flip-flop takes
its scan input while ``scan_en`` is high and the SRAM enables are held off.
The library's data pin checks do not depend on the scan enable, so these
paths are still timed, against the shift share. In the lane's own shift
timing ``rst_n`` reaches the flip-flops' resets straight from the port and is
timed as data. In the assembled block the top holds it at 1.

A chain head carries nothing in func, since it reaches only scan data pins
whose scan enable ``scan_en`` holds at 0. Its func row keeps the functional
budget. The library's scan data checks do not depend on the scan enable, its
hold path is the same one that shift times, and its capture side is a lane
register, so the split holds as for data ports.

A chain tail carries nothing in func either. The chain's last flip-flop
drives the lane's ``scan_out`` pin through a buffer, and at the top the pin
reaches only the block's ``scan_out`` port, which no logic reads in func. The
top bounds that path to one period from the clock source to its port, so the
insertion to the lane's registers (about 3.6 ns, section 7.1) falls in the
top's part instead of cancelling against a capture register. Within the
4.08 ns maximum the top would then keep about 0.5 ns for its wires and
buffers at the insertion budget, and less at a longer insertion. The func row
therefore constrains the lane to its 2.85 ns share and the top's part is not
judged. The flat timing check traces the top side of every lane ``scan_out``
pin instead and fails when it reaches anything but a top-level port. The
path is judged in full in shift.

8 Resets and modes
==================

8.1 Reset structure
-------------------

Each reset is synchronized in its own domain by ``gcu_reset_sync``. It asserts
asynchronously and releases after two flops of its own clock. Each reset resets
only the registers of its own domain. The other domain sees the sending flag of
the reset side fall through its normal two-flop synchronizer, and after a reset
each side keeps its port closed until it has seen the other side's flag low.

The lanes get a registered reset. A top register, clocked by ``clk`` and fed by
the synchronized core reset, drives each lane's ``rst_n``. The lane captures it
in its edge register like every lane input and uses it as the asynchronous
reset of its flops, so all four lanes leave reset in the same cycle. Every clock
gate has its enable forced on while its reset is asserted, so every gated
register sees the reset.

In ``test_mode`` every reset that reaches a flop comes straight from the
``rst_n`` or ``reg_rst_n`` port, so scan controls the resets. The reset
synchronizers are bypassed, and so are the top register that drives the lanes'
``rst_n`` and the lane's reset edge register, because those are scan flops
whose shifted values would otherwise reset lane flops during a shift.

8.2 Core reset alone
--------------------

``rst_n`` resets every ``clk`` register: row setup, the miss arbiter, the merge,
the lanes, the core side of the register port, the register map registers and
the shadows. A running stripe stops and its stream ends without ``pix_last``.
The master map, the request FIFO and the request ids return to their reset
state, so no request is outstanding when the reset ends. The SRAMs are not
reset, and the patch store keeps its contents. The register side keeps running.
It holds ``reg_ack`` low while it sees the core in reset, and it serves a
waiting access in full once the core is out of reset.

The core side leaves reset closed and opens once it has seen the request flag
low, so an access that it served before the reset is not served again. When
the request flag is still high four cycles after the reset, the core side
raises a blocked flag. The register side withdraws its request on that flag
and raises it again once it sees the core open, so a request held through a
core reset of any length is served after it. The register side does not
withdraw on its own view of the core reset, because that view comes late and
could withdraw an access that the core has already served after a short
reset.

Once the register side has raised ``reg_ack``, it keeps the access marked as
served until the host lowers ``reg_req``. ``reg_ack`` can then fall early when
the register side sees a core reset, and the access is never sent to the core
again.

8.3 Register port reset alone
-----------------------------

``reg_rst_n`` resets only the register side of ``gcu_reg_port``. The core keeps
running, a stripe in progress continues, and the registers keep their values.
The core side sees the request flag fall and ends the access that it was
serving. A write interrupted this way may or may not have been performed. The
reset also clears the register side's record of a served access, so a request
that the host still holds high is sent to the core again once the register
side has seen the core's acknowledge flag low, even one already acknowledged.

8.4 Modes
---------

The two timed modes, ``func`` and ``shift``, and the rule for changing
``test_mode`` are given in Cancale-GCU Interface, section 8.

9 Scan and clock gating
=======================

Every register is scanned. Each lane has four chains, stitched by location, on
``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` of lane k. The top has four
chains of its own, three on ``clk`` (bits 16 to 18) and one on ``reg_clk`` (bit
19), which makes 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``. No chain
mixes clock domains or ends on the first stage of a synchronizer. The shift
mode is timed at 40 ns on both clocks. The scan ports are declared in the RTL
with ``scan_out`` tied low until stitching.

Clock gates are ``sg13g2_slgcp_1`` behind ``gcu_clock_gate``, with ``scan_en``
on the test enable so that gated registers shift. They are placed in the RTL on
the lane's filter and lookup stages and on row setup.

10 Floorplan
============

10.1 Die and regions
--------------------

The floorplan follows the data flow. The four lanes stand in two rows on the
south and north edges, and the pin edges of the lanes face a band of top logic
that crosses the die between the rows. A north spur of the top runs from the
band to the north edge between the northern lanes and carries the fill and tile
request ports. In the southern row the lanes stand one channel width from each
other and from the die edges, which leaves three plain channels in that row.
Each lane is mirrored or rotated so that its inner end points at the spur or at
the middle channel.

The regions are listed below, with the die origin at the southwest corner. The
coordinates are those that the floorplan scripts derive from the lane and patch
SRAM masters and the level's settings, read back from the top floorplan
database built after commit e9d3444.

================ ========= ==================== =================== ==================================
Region           Placement Lower left (um)      Size (um)           Contents
================ ========= ==================== =================== ==================================
``u_lane0`` NW   MX        (0, 1,859.76)        1,316.64 x 1,190.70 Pin edge south, inner end east
``u_lane1`` NE   R180      (1,436.16, 1,859.76) 1,316.64 x 1,190.70 Pin edge south, inner end west
``u_lane2`` SW   R0        (39.84, 0)           1,316.64 x 1,190.70 Pin edge north, inner end east
``u_lane3`` SE   MY        (1,396.32, 0)        1,316.64 x 1,190.70 Pin edge north, inner end west
Band             top       (0, 1,190.70)        2,752.80 x 669.06   Patch SRAM pairs at both ends and
                                                                    the top logic
North spur       top       (1,316.64, 1,859.76) 119.52 x 1,190.70   North pins and their port
                                                                    registers
West channel     top       (0, 0)               39.84 x 1,190.70    Clock trunk, ``clk`` and ``rst_n``
Middle channel   top       (1,356.48, 0)        39.84 x 1,190.70    Scan pins and chain wiring
East channel     top       (2,712.96, 0)        39.84 x 1,190.70    Routing only
================ ========= ==================== =================== ==================================

A channel is the largest whole number of sites (0.48 um) within the 40 um
limit on plain channels, which is 83 sites or 39.84 um. The spur is three
channels wide, so both rows of lanes take the same width and the die is 2 x
1,316.64 + 119.52 = 2,752.80 um wide. The die height is the two lane rows and
the band, 2 x 1,190.70 + 669.06 = 3,050.46 um or 807 rows of 3.78 um. The
aspect ratio is 1.108, inside the range of 1:1 to 1.25:1. Each level's outline
is held in its ``die_size``, the lane's as fixed at RTL freeze and the top's
as derived in section 10.4. The top floorplan stage stops when the frozen
width differs from the width that the lanes need, or when the frozen band
cannot hold the patch SRAM pairs or would hold the top cells at more than 70%
of the band and spur rows.

Soft blockages cover the three channels from the south edge of the die to y =
1,185.70 um, the floor of the band less the 5 um halo. They keep logic out of
the channels and let clock tree and repair buffers in, and they stay in place
through every stage.

The floorplan check (``make check-place``) holds the placed database of each
level to the rules below. Every rule that fails makes the check fail.

=========================================== ===========================================
Rule                                        Limit
=========================================== ===========================================
Top outline                                 Aspect ratio at most 1.25
Each channel of the southern row            Wider than 0 um, at most 40 um
Spur                                        At least 100 um wide
Lane rows                                   On the north and south edges, each row
                                            aligned
Lane and patch SRAM orientations            As in sections 10.1 and 10.4, fixed
Each patch SRAM                             Inside the band, against a lane row, at
                                            most 40 um from the die edge
Pin channel of each patch SRAM pair         At least 90 um
Top pins                                    On the edge and within the span of their
                                            interface (section 10.5)
Top routing keep-outs over each lane        TopMetal1, and Metal1 to Metal5 outside the
                                            pin strip
Top supply shapes over a lane               TopMetal2 straps and vias only
Top cells over a lane                       None
Top signal routing                          Up to TopMetal1
Band and spur utilization after placement   At most 65% (55% at the start and 10 points
                                            for repair)
Lane banks                                  MX, R0, MX, R0, flush with the core's west
                                            edge
Lane bank pin channels                      60 to 130 um
=========================================== ===========================================

10.2 Lane outline
-----------------

The lane is drawn with its pin edge north, its inner end east and its bank
column at the west end. Its core area is the area that the bank column blocks
plus the standard cell area at the starting utilization of 53%. The core keeps
the aspect ratio of the first outline (1,045 / 1,160 = 0.901), which was chosen
so that the first die came out square. The width is rounded up to whole sites
and the height to whole rows. With the outline frozen, the stage takes the core
from ``die_size`` less the margins, and the derivation below gives the same
core. The cell area was measured by the lane floorplan stage built after commit
e9d3444, on 27,837 cells once the 2,190 synthesis buffers had been removed.

============================================================== =======================
Item                                                           Value
============================================================== =======================
Standard cell area, scan flip-flops included                   568,738 um^2
Placement area at 53%                                          1,073,091 um^2
Bank column, (702.83 + 10) x (4 x 136.97 + 7 x 10)             440,443 um^2
Core area                                                      1,513,534 um^2
Core width, (1,513,534 / 0.901)^0.5 rounded up to whole sites  1,296.48 um
Core height, rounded up to whole rows of 3.78 um               1,168.02 um
Core margin across and up (21 sites, 3 rows)                   10.08 um, 11.34 um
Die                                                            1,316.64 x 1,190.70 um
============================================================== =======================

The bank column blocks the four banks with the halos that fall inside the core:
one on the east side, and seven across the height of the column (two in each
pin channel, two between the pairs and one on top). The west and south halos
lie in the core margin. The rows of the lane hold 1,069,442 um^2, and the lane
starts at 53.2%. The lane floorplan stage stops when the core is too low to
hold the bank column and two halos.

10.3 Bank column
----------------

The four banks (``RM_IHPSG13_2P_256x32_c2_bm_bist``, 702.83 x 136.97 um) are
stacked in a column flush with the west and south edges of the core, in two
facing pairs, with a halo of 10 um. The lower bank of each pair is mirrored so
that both pin edges face the pair's pin channel, which is 70 um high. The pairs
stand 20 um apart, which is two halos, so that no row lies between them. The
bank places are listed below, from the lane floorplan stage built after commit
e9d3444.

============= =========== ================ ======================
Bank          Orientation Lower left (um)  Pin edge
============= =========== ================ ======================
``g_bank[0]`` MX          (10.08, 11.34)   North, y = 148.31 um
``g_bank[1]`` R0          (10.08, 218.31)  South, y = 218.31 um
``g_bank[2]`` MX          (10.08, 375.28)  North, y = 512.25 um
``g_bank[3]`` R0          (10.08, 582.25)  South, y = 582.25 um
============= =========== ================ ======================

The column is 4 x 136.97 + 2 x 70 + 20 = 707.88 um high and, with its east
halo, 712.83 um wide. The logic has 583.65 um of width east of the column (from
x = 722.91 um) and 450.14 um of full-width rows above it (from y = 729.22 um).
The bank pins spread over nearly the whole bank edge, from x = 12.40 to 710.59
um.

Each pin channel is an exclusive fence for the cells wired straight to the
banks of its pair. Left open, a channel fills with logic unrelated to the
banks, whose nets can leave only by the channel's east end (up to about 1.3 mm
in channels 110 um high, Run Record: Lane Clock Tree and Routing, section
2.1). A cell joins a fence when it is on a signal net of that pair's banks
which is not a clock and has at most 12 pins, and it serves no bank of the
other pair. The fence covers the whole rows between the halos and runs from
the core's west edge to 20 um past the banks' east halo. The fences are listed
below, from the lane floorplan stage built after commit e9d3444.

================== ================================ ==== ===== ===========================
Fence              Box (um)                         Rows Cells Cell area
================== ================================ ==== ===== ===========================
``bank_channel_0`` (10.08, 158.76) (742.91, 207.90) 13   135   8,464 of 36,011 um^2 (24%)
``bank_channel_1`` (10.08, 525.42) (742.91, 570.78) 12   135   8,464 of 33,241 um^2 (25%)
================== ================================ ==== ===== ===========================

During placement, legalization first adds to a fence every cell whose centre
repair has left inside it or within 25 um above or below it (in the banks'
halos), because the legalizer would otherwise push the cell out. The fences are
released at the start of the clock tree stage, so that clock, repair and
antenna cells can enter the channels.

Nets with more than 12 pins, such as the write address that all four banks
share, are not fenced. Driven by one buffer for both channels, the shared write
address reaches the bank pins with 1.26 ns of slew at the slow corner, against
their limit of 0.595 ns (Run Record: Lane Clock Tree and Routing, section 8).
At the clock tree stage, after the SRAM clock taps and before timing repair,
each net that reaches bank pins in both channels gets a ``sg13g2_buf_4`` in
each channel, beside the pins that it drives there. The trial of Run Record:
Lane Clock Tree and Routing, section 9, inserted 18 such buffers on 9 nets.

10.4 Band and spur
------------------

The band is 669.06 um high, from y = 1,190.70 to 1,859.76 um. It must hold a
facing pair of patch SRAMs (``RM_IHPSG13_1P_256x48_c2_bm_bist``, 596.48 x
118.78 um, with a halo of 5 um) at each end with a pin channel of at least 90
um, and it must hold the top cells at the starting utilization of 55% together
with the spur. The cells set the height. The derivation is listed below. The
cell area was measured by the top floorplan stage of the make signoff of
commit 28eb47c, once the synthesis buffers had been removed.

======================================================================= =============
Item                                                                    Value
======================================================================= =============
Top standard cell area                                                  891,502 um^2
Placement area at 55%                                                   1,620,913 um^2
Less the spur's rows, (119.52 - 2 x 5) x (1,190.70 - 5)                 129,858 um^2
Plus the rows lost to the patch SRAMs, 4 x (596.48 + 5) x (118.78 + 10) 309,834 um^2
Band for the cells, over the die width plus a halo at each lane row     664.20 um
Band for the SRAM pairs, 2 x 118.78 + 90 + 4 x 5                        347.56 um
Band, the larger rounded up to whole rows (176 rows)                    665.28 um
======================================================================= =============

The estimate counts each patch SRAM with the halos of its three inner sides. As
built, the band and spur hold 1,646,454 um^2 of rows, of which the top's cells
take 54.1% at the start and 58.3% after placement repair (floorplan check of
the same run).

The die area goal is the 8,012,300 um^2 of the outline fixed at RTL freeze
(2,752.80 x 2,910.60 um, band 529.20 um), which cannot hold row setup's next
patch table and two-bit jumps (section 2.3). With the next patch table alone
the top started at 67.8% of that outline's band and spur rows, and its global
route ended with 39,579 overflow (Run Record: Top Placement, First Pass,
section 5). The band therefore follows the derivation. ``die_size`` in the
top's configuration holds the band of 669.06 um (177 rows) that the
derivation gave for the 894,878 um^2 of cells of commit fd5b117, one row more
than the table above gives. The die is 139.86 um higher than the frozen
outline, 8,397,306 um^2, 4.8% over the goal; with the band of the table it
would be 3,046.68 um high and 8,386,901 um^2, 4.7% over. The miss is listed as
pending with the figure of the layout.

One facing pair of patch SRAMs stands at each end of the band. Each SRAM stands
against a lane row, so that the pair spans the band and its pin channel is the
band between the two SRAMs, 669.06 - 2 x 118.78 = 431.50 um high. The lower
SRAM of a pair is mirrored so that both pin edges face the channel, and the
eastern pair mirrors the western one. The places are listed below, from the top
floorplan stage of the top trial of commit 0ea6c2b.

============= =========== ==================== ========================
Patch SRAM    Orientation Lower left (um)      Pin edge
============= =========== ==================== ========================
``g_sram[0]`` R0          (39.84, 1,740.98)    South, y = 1,740.98 um
``g_sram[1]`` MX          (39.84, 1,190.70)    North, y = 1,309.48 um
``g_sram[2]`` MY          (2,116.48, 1,740.98) South, y = 1,740.98 um
``g_sram[3]`` R180        (2,116.48, 1,190.70) North, y = 1,309.48 um
============= =========== ==================== ========================

Rows between an SRAM and a lane row hold cells whose wires cross the SRAM,
where only TopMetal1 runs upright. With each pair centred in the band and a 90
um channel, global routing left 1,323 congested gcells over the SRAMs, and
none with the SRAMs against the lane rows (Run Record: Top Clock Tree and
Routing, sections 6 and 7). The 90 um channel is the least that the band must
give. Each pair stands one channel width (39.84 um) in from the die edge. On
the west side that column carries the clock trunk, which runs from the clock
pin up x = 26.16 um to the height of the die centre (y = 1,455.30 um) and then
east through the western pin channel to the centre of the four lane clock pins
(x = 1,376.40 um). Beside the SRAMs the band rows run from x = 641.76 to
2,111.04 um, and between the pin edges of a pair they span the die.

The 48 read data registers of each patch SRAM are set in the rows just outside
its pin-edge halo, each at the x of the ``A_DOUT`` pin that feeds it. A read
data register is the flip-flop whose data input a read output reaches, directly
or through at most three cells of the enable logic. The read outputs spread
over 575 um of the SRAM's edge (x = 50.59 to 625.57 um in the western pair).
Working west to east, each register takes the first of the four rows nearest
the pins that is still free at its pin, or else the row whose free space starts
nearest to it. The rows that the 192 registers take are listed below, from the
top floorplan stage built after commit e9d3444, where every register lies
within 0.5 um of its pin's x.

=============================== =======================
Patch SRAMs                     Register rows (y, um)
=============================== =======================
``g_sram[1]``, ``g_sram[3]``    1,315.44 and 1,319.22
``g_sram[0]``, ``g_sram[2]``    1,697.22 and 1,701.00
=============================== =======================

Left to the placer, the read data registers are pulled towards row setup. In
the make signoff run of commit 8ae079f the read outputs of patch SRAM 3 drove
up to 93.9 fF against the 64 fF limit of the SRAM, and its read data missed
setup by 0.300 ns (Run Record: Top Clock Tree and Routing, section 8.1). The
registers are held in place through global placement and released with the
spur, as described below.

The four patch SRAMs share their address, write data and mask nets, and the two
pairs stand 2,076.64 um apart. In the make signoff run of commit 8ae079f the
write data reached patch SRAM 0 with 0.970 ns of slew, against the 0.595 ns
limit of its pins (Run Record: Top Clock Tree and Routing, section 8.1). At the
clock tree stage, after the SRAM clock taps and before timing repair, every
signal net that reaches more than one patch SRAM gets one ``sg13g2_buf_4`` for
each SRAM, at the mean position of that SRAM's pins on the net. In the top
floorplan database 34 signal nets reach all four SRAMs (8 address, 24 write
data and 2 mask nets). In the top of the release run, with the registers held
and these drivers, the patch SRAM read paths and every SRAM read output and
data input pin pass, and one read enable (``A_REN`` of patch SRAM 3) is over
its slew limit at 0.628 ns (Run Record: Top Clock Tree and Routing, section
9.1).

The spur is the only way from the north pins to the band. During global
placement the north port registers are set in rows and fixed, and a hard
blockage over the spur less its halos, from (1,321.64, 1,864.76) to (1,431.16,
3,050.46) um, keeps every other cell out. Each group of registers lies in its
pins' order from west to east, six registers to a row. The groups are listed
below, from the top floorplan stage built after commit e9d3444.

===================== ==================================== ========= ==== =======================
Group                 Ports                                Registers Rows Rows (y, um)
===================== ==================================== ========= ==== =======================
Tile request outputs  ``tile_req_valid``, ``tile_req_id``, 20        4    3,001.32 to 3,012.66,
                      ``tile_req_tile``                                   from the north end down
Fill inputs           ``fill_valid``, ``fill_id``,         132       22   1,840.86 to 1,920.24,
                      ``fill_data``                                       from the mouth up
===================== ==================================== ========= ==== =======================

The registers and the blockage are released once global placement is done, so
that port buffers, repair cells and the hold delay cells of the fill inputs can
use the spur. Hold at the fill inputs is repaired in the flow. The rows of
the fill input registers hold room for only about 44 of the 900 to 1,100
delay cells, so most are placed in the spur rows north of the registers. The rest
of the miss arbiter has no region and is placed in the band. The arrangement
rests on the global routing trials listed below, with the congested gcells
that each left (Run Record: Top Clock Tree and Routing, section 5.2).

============================================ ========= ======================================
Spur during global placement                 Congested Result
============================================ ========= ======================================
Open                                         3,993     The arbiter filled the spur
                                                       (135,706 um^2 of cells)
Exclusive fence for the registers alone      \-        The placer stopped (GPL-0305)
Blockage, every register at the north end    2,660     Port and register wires ran the
                                                       spur's length
Blockage, fill inputs at the mouth           498       None in the spur or over a lane
============================================ ========= ======================================

With this arrangement the global routing trials left 65 to 67 congested gcells
at the north end of the spur, on fill input nets under their pins and each over
by one track, and the make signoff run of commit 8ae079f left 60 (Run Record:
Top Clock Tree and Routing, sections 7 and 8.1).

The macro halo at the top is 5 um. The first and last rows of the die are
removed, because the pins on the north and south edges would block the vias of
their rails. Once the rows are cut at the blocks, every piece left inside the
halo of a block is cut again, because where a patch SRAM stands against a lane
row the first cut leaves rows that reach into the lane, whose supply rail
shorts the lane's Metal1 obstruction (Run Record: Top Clock Tree and Routing,
section 8). The top floorplan stage stops if any row still overlaps a block.

10.5 Pins
---------

The top pins are on the edges that the requirements give: fill and tile request
north, the pixel stream east, the register port west, scan south and the clock
at the southwest corner, beside the controller's clock generator. Each group is
spread evenly over its span at the nearest track, and neighbours alternate
between the two layers of the edge. The spans are the spur, the two patch SRAM
pin channels and the middle channel, each less the 5 um halo at both ends. The
pins are listed below, from the top floorplan stage built after commit e9d3444.

===================== =========================== ===== ======================== ============== ====
Interface             Ports                       Edge  Span (um)                Layers         Pins
===================== =========================== ===== ======================== ============== ====
Fill and tile request ``fill_*``, ``tile_req_*``  North x = 1,321.64 to 1,431.16 Metal2, Metal4 153
Pixel stream          ``pix_*``                   East  y = 1,314.48 to 1,705.74 Metal3, Metal5 123
Register port         ``reg_*``                   West  y = 1,314.48 to 1,705.74 Metal3, Metal5 85
Scan                  ``scan_en``, ``test_mode``, South x = 1,361.48 to 1,391.32 Metal2, Metal4 42
                      ``scan_in``, ``scan_out``
Clock and core reset  ``clk``, ``rst_n``          South x = 20.16 and 22.08      Metal4, Metal2 2
===================== =========================== ===== ======================== ============== ====

The north and south spans are the tightest, at 0.72 and 0.71 um a pin, which
puts pins of one layer about 1.4 um (three tracks) apart. ``reg_clk`` and
``reg_rst_n`` belong to the register port. ``clk`` stands at the centre of the
west channel, rounded to a track, and ``rst_n`` four tracks east of it. The
floorplan check accepts a pin anywhere on its edge within the spur, between the
two SRAMs of its pair, between the southern lanes or, for ``clk`` and
``rst_n``, within the west channel.

The lane has 359 pins (289 inputs and 70 outputs) on Metal2 along its north
edge, in one pin order for all four placements. The committed order gives each
pin's distance from the inner end, from 10.08 to 588.96 um, inside a pin zone
of 600 um, and the pins of a group are three tracks (1.44 um) apart. From the
inner end the groups are ``fill_``, ``map_``, ``miss_``, ``seed_``, ``pix_``,
``cfg_``, ``rst_n``, ``clk``, ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out``, so the broadcast links lie nearest the spur and the middle
channel, and ``clk`` is 551.52 um from the inner end. The zone keeps the lane
pins clear of the band's ends, and in the top each zone ends at least 91 um
short of the nearest patch SRAM. The pin edge and zone of each placement are
listed below. The zones were read from the top floorplan database built after
commit e9d3444, and the northern pin edges from that of the top trial of
commit 0ea6c2b, in which the lanes stand at the same x.

=========== ============== ===================== ===============
Lane        Pin edge (y)   Pin zone (x, um)      ``clk`` (x, um)
=========== ============== ===================== ===============
``u_lane0`` 1,859.76       727.68 to 1,306.56    765.12
``u_lane1`` 1,859.76       1,446.24 to 2,025.12  1,987.68
``u_lane2`` 1,190.70       767.52 to 1,346.40    804.96
``u_lane3`` 1,190.70       1,406.40 to 1,985.28  1,947.84
=========== ============== ===================== ===============

The register of each lane port (the first register of an input, the last of an
output) is set in the 12 rows under the pin edge (y = 1,134.00 to 1,179.36 um)
at its pin's x, and held there until the clock tree stage. The lane floorplan
stage built after commit e9d3444 placed 346 such registers, each within 8.4 um
of its pin's x. Left free, the placer pulls the fill data registers towards
the banks, and the hold delay cells of the inputs then drive up to 273 fF of
wire (Run Record: Lane Clock Tree and Routing, section 6). The input minimum
delay of the lane is 0 ns at its clock pin, so each input needs hold delay
cells, and with the register beside its pin each delay cell drives a short
wire.

10.6 Power grid and routing
---------------------------

The lanes route on Metal1 to Metal5 and carry their grid on Metal5 and
TopMetal1, with their supply pins on TopMetal1. The top routes on Metal1 to
TopMetal1, never over a lane, and carries its grid on Metal5, TopMetal1 and
TopMetal2, whose straps are the top's supply pins. The straps of each level are
listed below, as its grid script sets them. A pitch is that of one VDD and VSS
pair.

=============== ========== ========== ========== ==================================
Level           Layer      Width (um) Pitch (um) Where
=============== ========== ========== ========== ==================================
``gcu_lane``    Metal1     0.44       Row        Every row
``gcu_lane``    TopMetal1  2.2        75.6       Whole lane
``gcu_lane``    Metal5     2.2        25.2       Over the banks, across their
                                                 Metal4 supply pins
``cancale_gcu`` Metal1     0.44       Row        Band, spur and channels
``cancale_gcu`` TopMetal1  2.2        50.24      Band, spur and channels
``cancale_gcu`` TopMetal2  12.0       50.0       Whole die
``cancale_gcu`` Metal5     2.2        20.0       Over the patch SRAMs, across their
                                                 Metal4 supply pins
=============== ========== ========== ========== ==================================

The top's TopMetal1 pitch divides the period of the southern row (a lane and a
channel, 1,356.48 um) into 27. Its offset of 7.36 um puts one strap of each net
a quarter pitch (12.56 um) either side of each channel's centre, at x = 7.36
and 32.48 um in the west channel. Over the lanes the top's TopMetal2 straps
only drop vias onto the lanes' TopMetal1 straps.

The Metal1 to Metal5 tracks are made on the cell grid (0.48 um across, 0.42 um
up) at both levels, because the platform's tracks miss the cells' pins.
TopMetal1 has a LEF pitch of 2.28 um, less than its width and spacing (1.64 +
1.64 um), so wires on neighbouring tracks would break spacing and the global
router would count 1.44 times the real capacity. TopMetal1 tracks are
therefore made every 3.28 um, and TopMetal2 tracks every 4.0 um.

The top blocks its signal routing over each lane on TopMetal1, and on Metal1 to
Metal5 except for a strip along the pin edge as deep as the lane's pins plus
0.5 um (1.5 um). Supply vias to the lanes' TopMetal1 pins stay allowed. Over
each patch SRAM Metal4 is blocked for signals beyond a 2 um strip along its pin
edge. The SRAM holds Metal4 supply pins 2.8 um wide every 11.2 um with
obstructions between them, and no Metal4 track crosses it free. The global
router counts only the obstructions and would send Metal4 wires over the
SRAMs, which the detailed router then shorts to the supply pins (Run Record:
Top Clock Tree and Routing, section 6). Metal5 and TopMetal1 cross the SRAMs.

Global routing reserves half of the Metal2 capacity, 40% of Metal3 and 10% of
Metal4, Metal5 and, at the top, TopMetal1. With 20% reserved on Metal2 and
Metal3, the detailed router found 27,000 violations in the lane after its first
pass.

The static IR drop limit of 3% per rail is shared out as 1.5% in the lane and
1.5% in the top, because the drops of the two levels add.

11 Protocol models
==================

The slot map and fill protocol is model-checked in Murphi with rumur (``make
model``, outside CI), at the smallest size at which requests collide. Together
the models check ownership (no slot holding a pinned or pending tile is reused and
no tile is mapped in two slots), data (a read returns the tile that was looked
up and never reads a slot before its last beat is written), order (fills
arrive in request order and pixels leave in order) and deadlock (every state
can progress and no miss is lost). Each counterexample becomes a bench test.

11.1 Message model
------------------

The message model holds the master map, the request FIFO, the miss FIFOs with
their credits and the lane replicas, and exchanges misses, map updates, tile
requests and fill beats. A message that a state does not expect is an error.

11.2 Read pipeline model
------------------------

The read pipeline model follows the lane's lookup and read pipeline cycle by
cycle with its tables and the RTL's stage counts, the readable flags with
``FILL_WAKE``, the eviction wait, the merge and the output buffering. It has at
least five slots, so that one four-tile footprint and the reserve fit. It
includes only the stalls and bypasses that this specification states.

11.3 Model results
------------------

Both models were run by ``make model`` (rumur 2025.02.02, two threads) and
pass. Their sizes and results are given in the table below.

================ ================================================= ========== ======
Model            Size                                              States     Time
================ ================================================= ========== ======
slot messages    2 lanes, 2 slots, 3 tiles, one-tile footprints    1,891,326  99 s
lane pipeline    2 lanes, 5 slots, reserve 4, four-tile footprints 1,579,579  108 s
                 in lane 0, 3 fixed stripes
================ ================================================= ========== ======

Every check of each model was seen to fail on a planted fault (16 fault runs).
The models settled the following points, which the sections above follow.

* ``EVICT_WAIT`` must be at least 4, because the read check sees an UNMAP in
  the cycle it arrives. Without that bypass it would have to be 5.
* ``FILL_WAKE`` must be at least 1 and at most ``EVICT_WAIT`` + 2.
* Deadlock freedom needs SLOTS >= 4 x LANES, because the reserve limits
  allocations and not pins. The design meets it exactly (16 slots, 4 lanes).
  The reserve is not needed for deadlock freedom; it keeps the head lane from
  waiting on evictions, and the workload's pixel rate is its test.
* A hint queued behind other lanes' demand misses can allocate a tile after
  the stripe's last pixel has left. BUSY therefore falls only when the last
  beat has left the merge, every miss FIFO and the hint queue are empty and no
  request is waiting or outstanding, so START never meets an outstanding
  request.

The models leave out the following. Both use two lanes. The pipeline model
runs three fixed stripes, does not throttle ``pix_ready``, and has a queue of
one pixel and two beats a tile. The message model has one-tile footprints, and
each lane may lag the arbiter by one message.
