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
``WEIGHT_BITS`` was planned at 9 and may be set from 7 to 10. The axis weight
keeps floor((``WEIGHT_BITS`` - 1) / 2) fraction bits, so 8 builds the same
hardware as 7 and 10 the same as 9. The first synthesis gave the lane counts
below, and ``WEIGHT_BITS`` is set to 7, the setting nearest the planned 19,000
cells.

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
footprint sequencer's share. The first synthesis decides whether the lane
estimate holds, and the outline follows from the measured figure (section 10).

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

``gcu_row_setup`` holds the forward-difference state of u and v (2 x 16 words
of 44 bits). Each coordinate keeps its even and odd y terms in two rings of
eight words, so a row step takes 8 cycles through two adders a coordinate. A
patch is loaded in four SRAM reads two cycles apart. The X shift runs both
rings of one coordinate through two pipelines at once, u and then v, and
takes 16 cycles a step. The seed engine loads the row, forms the step-4
differences of lane 0 in two cycles and then takes two cycles for each lane.
It can start a new row every 10 cycles, and each lane's five beats leave on
consecutive cycles from the lane's own output register. Each seed link runs
on credits, one for each entry of the lane's seed FIFO, and the engine stalls
while a beat that is due has no credit. Row setup is clock gated.

The cycle counts below are not part of the bit-exact contract.

=============================== ===========================
Operation                       Cycles
=============================== ===========================
Row, seeds of all four lanes    10
Patch load without X shift      10
X shift                         16 X_OFFSET + 3
Y offset at START               8 Y_OFFSET
=============================== ===========================

The lookahead stops while a patch is loaded and shifted.

``gcu_miss_arbiter`` is split between the north spur and the band. The spur
holds the fill input register at its mouth and the tile request output
register under their pins; the per-lane miss FIFOs, the master map, the eviction timer and
the request FIFO sit in the band below the spur's mouth (section 10.4).
The broadcast register at the band centre drives the ``map_`` and ``fill_``
links of all four lanes with one latency. Each lane's ``miss_busy`` vector is
registered on arrival.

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
FREE or released. A released slot is evictable and has been pinned since it
was taken, so prefetched tiles that no pixel has read yet never make room for
more hints. Taking a slot also needs room in the request FIFO. A miss that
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

The age of a slot is the time since it was last filled or last pinned by any
lane, in steps of eight cycles, and ties go to the lowest slot. The victim is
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

The workload frame is 1920 x 1080 under vertical keystone, with a step of 0.7
source texels per output pixel on both axes at the stripe's first row and 1.4
at its last. The measured stripe lies 480 output pixels from the keystone axis,
so its drift (D = 0.7) is the frame's average. The edge stripe (D = 1.4) is
reported and not bound. The bench memory answers each accepted request with 16
back-to-back beats starting 20 cycles after acceptance and holds up to four
requests. The workload run prints ``FIGURE pixels_per_cycle X`` (pixels from
START to the last beat, over those cycles) and the fill bus occupancy. The
target is at least 2.0 pixels a cycle, fills included.

7 Clocks and timing
===================

7.1 Clock tree
--------------

The clock enters at the southwest corner and runs up the west channel and along
the band to the die centre as a buffered trunk on a non-default rule. From the
centre, branches feed the four lanes' clock pins and the band's west, east and
north arms. The insertion budget at the slow corner is listed below, against a
limit of 5.1 ns to any flop or SRAM and a skew limit of 0.6 ns across both
levels.

============================================= ==========
Segment                                       Budget
============================================= ==========
Clock pin to die centre                       1.0 ns
Die centre to a lane clock pin                0.3 ns
Inside a lane, with one clock gate level      1.7 ns
Total insertion to a lane flop                about 3.0 ns
============================================= ==========

The top's registers are balanced to the lanes' registers within the skew limit,
using the insertion that the lane's timing view gives.

7.2 SRAM clocks
---------------

SRAM clock pins are moved onto the register tree after the tree is built and
are clocked about 0.4 ns early. A bank read of 5.3 ns at the slow corner leaves
only about 1.2 ns of the period for the wire to the read data register and its
setup, and the early clock adds 0.4 ns to that. It also takes 0.4 ns off the
SRAMs' input hold times (up to 1.03 ns at the slow corner
for write data, 0.85 ns for the address). Delay cells in the pin channels meet
the rest. The bank write register sits beside the SRAM, so the setup that the
write path loses to the early clock is not critical.

7.3 Port margins
----------------

Port delays are referenced to the clock pin, so the insertion delay comes out
of each I/O budget. The north and east output registers are therefore clocked
at the early side of the window allowed for port registers, about 0.3 ns before
the mean, which leaves 2.7 ns of insertion. The output margins are worked out
below with 0.5 ns from clock to output and 0.1 ns to the pin.

================ ============ ===================================== =========
Output           Delay        Budget                                Margin
================ ============ ===================================== =========
Tile request     3.2 ns       7.14 - 3.2 - 0.21 - (2.7 + 0.5 + 0.1) 0.43 ns
Pixel stream     2.9 ns       7.14 - 2.9 - 0.21 - (2.7 + 0.5 + 0.1) 0.73 ns
================ ============ ===================================== =========

Input minimum delays are 0 ns at the pin, so every fill input needs about
1.8 ns of delay at the fast corner, the insertion of the fill input register
there plus the hold uncertainty. This is seven or eight delay cells, added by
hold repair in the spur. Fill setup keeps about 0.9 ns with them.

7.4 Lane port budgets
---------------------

Every lane port has a maximum and a minimum delay, the same for all four
placements. The period less the setup uncertainty and the skew is shared
between the levels, so the uncertainty and skew are counted once. The split is
listed below.

================================================ ===========
Quantity                                         Value
================================================ ===========
Period less 0.21 ns uncertainty and 0.6 ns skew  6.33 ns
Top share (55%)                                  3.48 ns
Lane share (45%)                                 2.85 ns
Lane maximum input and output delay              4.08 ns
Lane input minimum delay, at its clock pin       0 ns
================================================ ===========

The lane maximum delay is the top share plus the skew, set against the lane's
clock with its 0.21 ns uncertainty, which leaves the lane its 2.85 ns. The lane
pads its own inputs for hold against the 0 ns minimum, so one abstract serves
every placement.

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
serving. A write interrupted this way may or may not have been performed.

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

The floorplan follows the data flow. A horizontal top band crosses the die
between two rows of lanes, and every lane's pin edge faces the band. A north
spur of the top runs from the band to the north edge between the two northern
lanes and carries the fill and tile request ports. The southern lanes are 40 um
apart, and that gap is a plain channel. The regions of the first outline are
listed below, with the die origin at the southwest corner.

================ ========== ============================= ==================================
Region           Placement  Lower left, size (um)         Contents
================ ========== ============================= ==================================
``u_lane0`` NW   MX         (0, 1395), 1160 x 1045        Pin edge south, inner end east
``u_lane1`` NE   R180       (1280, 1395), 1160 x 1045     Pin edge south, inner end west
``u_lane2`` SW   R0         (40, 0), 1160 x 1045          Pin edge north, inner end east
``u_lane3`` SE   MY         (1240, 0), 1160 x 1045        Pin edge north, inner end west
Band             top        (0, 1045), 2440 x 350         Register port and patch SRAMs 0, 1
                                                          (west), row setup and broadcast
                                                          (centre), merge and SRAMs 2, 3
                                                          (east)
North spur       top        (1160, 1395), 120 x 1045      Fill and tile request registers,
                                                          miss arbiter
West channel     top        (0, 0), 40 x 1045             Clock trunk from the corner
South channel    top        (1200, 0), 40 x 1045          Scan ports and chain wiring
East channel     top        (2400, 0), 40 x 1045          Routing only
================ ========== ============================= ==================================

The die is about 2,440 um on each side (2 x 1,160 + 120 across the north row,
40 + 1,160 + 40 + 1,160 + 40 across the south row and 2 x 1,045 + 350 up), so
it lies in the 1:1 to 1.25:1 range whichever side is read first. The outline
is fixed at RTL freeze from the measured cell area.

10.2 Lane outline
-----------------

The lane is drawn with its pin edge north and its inner end east. Its area is
derived from 19,000 cells at an average cell area of about 19 um^2. That figure
is an estimate until the first synthesis measures it. It assumes one cell in
seven is a scan flop (63.5 um^2) and the rest average about 10.5 um^2, as the
slow library maps adders and multipliers, with some buffering on top. The
derivation is listed below.

============================================================ ==================
Item                                                         Area (um^2)
============================================================ ==================
Lane cells, 19,000 x 19                                      361,000
Placement area at 53%                                        681,130
Bank with a 20 um halo, 742.83 x 176.97                      131,460
Four banks with halos                                        525,830
Lane area                                                    1,206,960
============================================================ ==================

The die is square when 2W + 120 = 2H + 350, so W = H + 115, and W x H =
1,206,960 um^2 gives H = 1,043 um and W = 1,158 um. The outline is rounded up to
1,160 x 1,045 um, which puts the starting utilization at 52.6%.

10.3 Bank column
----------------

The four banks are stacked in a column at the outer (west) end in two facing
pairs. The lower bank of a pair is flipped so that both pin edges face a shared
pin channel of 70 um, which holds the pair's read data, address and write
registers and the delay cells for the SRAMs' input hold. During placement the
channel is fenced for the cells wired to its pair's banks, because other logic
placed there can leave only by the channel's east end. A pair with its outer
halos is 20 + 137 + 70 + 137 + 20 = 384 um high, so the two pairs take 768 um
of the 1,168 um core height, and the rest above them is logic. The column
is 743 um wide with its halos, which leaves 417 um between it and the inner end
for the filter and the rest of the lane. The registers in a pin channel lie
within about 300 um of the bank pins that they serve.

All lane pins sit on the inner 600 um of the pin edge, which faces free band
area, in one pin order for all four placements. The lane has 359 pins (289
inputs and 70 outputs). The ``fill_``, ``miss_`` and ``map_`` pins are nearest
the inner end, and the ``clk`` pin is at the outer end of the pin zone, near the
middle of the edge.

Each port's register (an input's first register, an output's last) is set in
the 12 rows under the pin edge at its pin's x, and held there through
placement. The lane's inputs need hold delay cells, since its input minimum
delay is 0 ns at the clock pin; with the register beside its pin, each delay
cell drives a short wire.

10.4 Band and spur
------------------

Each end of the band holds a facing pair of patch SRAMs (596.48 x 118.78 um)
with a pin channel of about 90 um between them, 2 x 118.78 + 90 = 328 um, so
the pair is about 600 um wide and 330 um high. With 10 um above and below, the
band is 350 um high. The pairs keep the lanes' pin zones near the die centre
facing logic rather than SRAM backs. The west pin channel (about 54,000 um^2)
holds about 1,560 cells at 55%, enough for the register side of the register
port, its synchronizers and the patch store registers of the west pair. The core
side of the register port sits east of the pair, beside row setup at the centre.

As built, the band is 529.20 um high, since the measured top cells need it
(README, section RTL freeze and outline). Each SRAM of a pair
stands against a lane row, one channel width (39.84 um) in from the die
edge, so that the pair spans the band and its pin channel is the band
between them, 291.64 um high. With the pair centred and a 90 um channel,
the cells placed in the 100 um of rows beyond each SRAM had their wires
cross it, where only TopMetal1 runs upright, and global routing failed
there (Run Record: Top Clock Tree and Routing, sections 6 and 7). The
40 um column between each pair and the die edge carries the clock trunk
up the west side into the band.

The spur was planned for the miss arbiter (2,500 cells, 47,500 um^2) and the
delay cells of the fill inputs (132 inputs at about 7.5 cells of 16 um^2,
16,000 um^2). At 55% that is 115,500 um^2, which over the 1,045 um of the
northern lanes gives 111 um, so the spur is 120 um wide; it spans the
southern row's three channels, so that both rows of lanes are equally wide.
The synthesized arbiter has 8,361 cells and 135,700 um^2, about the whole
spur, and placed there it left the spur's mouth congested at global route
(Run Record: Top Clock Tree and Routing). The spur therefore holds only the
tile request registers, in rows at its north end under their pins, and the
fill input registers, in rows at its mouth, so that only the port wires run
its length; every other cell is kept out until global placement is done,
and buffers, repair and hold cells may then use it. The rest of the arbiter
sits in the band below the spur's mouth.

The top needs 13,000 x 19 = 247,000 um^2 of cells, or 449,000 um^2 at 55%. The
band outside its SRAM pairs, with the two pin channels and the spur, offers
about 667,000 um^2, so the band height is set by the patch SRAMs rather than by the
logic, and each top unit is placed in its own region at the starting
utilization of 55%.

10.5 Pins
---------

Fill and tile request pins are on the north edge of the spur, the pixel stream
is on the east edge of the band, the register port is on the west edge of the
band and the scan pins are on the south edge in the south channel. The clock
pin is at the southwest corner, beside the controller's clock generator, at the
foot of the west channel. ``rst_n``, ``reg_clk`` and ``reg_rst_n`` are on the
west edge of the band with the register port.

10.6 Power grid and routing
---------------------------

The lanes route on Metal1 to Metal5 and carry their grid on Metal5 and
TopMetal1, with their supply pins on TopMetal1. The top routes on Metal1 to
TopMetal1, never over a lane, and carries its grid on Metal5, TopMetal1 and
TopMetal2. TopMetal2 straps join the lanes' TopMetal1 pins, and Metal5 straps
cross every SRAM's Metal4 supply pins. The static IR drop limit of 3% per rail
is shared out as 1.5% in the lane and 1.5% in the top, because the drops of the
two levels add.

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
