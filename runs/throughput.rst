===========================================
Run Record: Workload Throughput of the RTL
===========================================

1 Runs
======

The workload run of the top-level bench (``test=workload``, the 32 x 480
keystone stripe) was repeated after each change below, with
``signoff run signoff/cancale_gcu.toml --only design,bench``. Every pixel of
every run matched the reference model. The figures are listed below.

============================ ========== ======== ======== ======== ==========
Design                       Pixels per Cycles   Fill bus Requests Fetched
                             cycle                                 again
============================ ========== ======== ======== ======== ==========
First integration            1.02       14,993   0.597    559      134
Arbiter victim rule, hints   1.85       8,317    0.818    425      0
Row setup at 10 cycles a row 2.17       7,086    0.960    425      0
============================ ========== ======== ======== ======== ==========

The edge stripe (then ``test=edge``, reported only) went from 0.99 to 1.70
and then to 2.03 pixels per cycle over the same changes. Section 5 gives the
runs at six positions in the patch grid that followed.

2 First integration
===================

The bench printed the lines below. The fill bus idled for 40% of the stripe,
and 134 of 559 requests fetched a tile that had been in the cache::

    workload: fill bus occupancy 0.597 (8944 beats in 14993 cycles)
    workload: tile requests 559 against 425 model tiles
    FIGURE pixels_per_cycle 1.0245

A monitor in a scratch copy of the design counted the cause of every idle
cycle. Victims were chosen by age counted from the fill, so prefetched tiles
that no pixel had read yet were evicted first (119 of 530 freed slots had
never been pinned, and they account for all the tiles fetched again). Hints
that found no FREE slot were dropped (1,203 on the workload), and the tile came
back later as a demand miss that waited the whole memory latency.

The arbiter now evicts released slots first and never-pinned slots only while
a demand miss waits, and hints wait in an eight-entry queue and take a slot
only while more than the reserve is FREE or released.

3 Row setup rate
================

After that change the last fill ended at cycle 8,253, against a bound of 8,215
set by row setup alone. Row setup sent one row of seeds every 16 cycles, which
is exactly 2.0 pixels per cycle, and the lookahead can prefetch only rows that
have been sent. Row setup now sends a row every 10 cycles, and the fill bus is
busy 96% of the stripe.

4 Not checked
=============

The figures come from RTL simulation. Gate-level simulation of the workload
was not run.

5 Row setup at START and at patch row changes
=============================================

The workload run now measures the workload stripe at six positions in the
patch grid, the edge stripe among them, and binds each at 2.0 pixels a cycle
(Cancale-GCU Specification, section 6.4). On the RTL of commit e30b7fa three
positions failed. Their first tile request came 8 Y_OFFSET + 16 X_OFFSET + 3
cycles after the aligned stripe's, because row setup sent no row while it
applied the X shifts and Y_OFFSET row steps at START, and it loaded and
shifted the next patch at each patch row change with no row sent::

    grid135_y75: 15360 pixels in 7888 cycles ... 1.9473 pixels a cycle
    grid135_y75: first tile request 727 cycles after the START request
    grid135_y120: 15360 pixels in 8279 cycles ... 1.8553 pixels a cycle
    grid135_wide: 15360 pixels in 7723 cycles ... 1.9889 pixels a cycle
    BENCH FAIL workload positions: pixels a cycle below the target of 2.0

Row setup now prepares the next patch in a table of its own while the rings
send rows, and reaches the X and Y offsets by one binomial jump each
(Specification, section 2.3). A first version formed a line's three sums one
after another (commit ffcb222 and its successor before 480ba28); it passed
every position, but the edge stripe's X jump of 14 stripes took 40 cycles
more than the shifts had, and it read 2.0105. Commit 480ba28 forms the three
sums together. The runs are listed below (``signoff run
signoff/cancale_gcu.toml --only design,bench``, pixels a cycle, with the
first tile request after START in cycles).

================ ======= ======== ======= ======== =========
Position         e30b7fa First    480ba28 First    Fill bus
                         request          request  (480ba28)
================ ======= ======== ======= ======== =========
Aligned          2.1677  44       2.1649  53       0.958
256 x 135, Y 0   2.1154  126      2.1283  175      0.942
256 x 135, Y 75  1.9473  727      2.1015  267      0.930
256 x 135, Y 120 1.8553  1,086    2.0995  274      0.929
512 x 135, Y 0   1.9889  254      2.1236  191      0.940
Edge             2.0208  271      2.0562  191      0.953
================ ======= ======== ======= ======== =========

Every pixel matched the reference model in every run, with 425 tile requests
on each workload position. The aligned stripe loses 9 cycles to the move of
the first patch from the table into the rings. The coverage and mutants
groups passed at both levels on commit 480ba28 (top: no surviving mutant in
row setup).
