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

6 Edge stripe at far positions and START phases
===============================================

The workload run now also takes the edge stripe at four more positions
(Specification, section 6.4), one with both offsets near their largest
(``edge_far``), the same starting on the last row of patch row 0
(``edge_far_last``), one starting on the last row of a 480 x 135 patch
(``edge_grid135``) and one at PATCH_ROW 3 (``edge_grid135_y120``), and it
starts ``edge`` and ``edge_grid135_y120`` at each of eight ``clk`` phases.
On the RTL of commit 957c049 the run failed::

    FIGURE pixels_per_cycle 1.9478
    BENCH FAIL workload positions: pixels a cycle below the target of 2.0:
      edge_far (1.9478), edge_far_last (1.9682), edge_grid135 (1.9700),
      edge_grid135_y120 phase 0 (1.9485), edge_grid135_y120 phase 1 (1.9660)

Two causes showed. Row setup sent no row before the first patch had been
loaded and jumped to both offsets, and a patch's last row waited for the next
patch, so a stripe starting on that row waited for two preparations
(``edge_far_last``: first tile request 524 cycles after START). And the
arbiter fetched tiles again at some START phases only. A monitor in a scratch
copy of the arbiter printed every eviction of ``edge_grid135_y120`` at a bad
phase. All 443 victims were released slots (rule 1 of section 5.4), none a
never-pinned one. The tiles fetched again had been read by a leading lane and
were evicted 24 to 63 cycles after that pin to make room for lane hints,
while the head lane, about a row behind, had still to read them::

    DBG 76707 ALLOC slot 5 tile 3bf1 demand 0 hintq 1 lane 1 head 0
    DBG 76884 EVICT slot 5 tile 3bf1 used 1 starved 0 age 4 free 0
    DBG 76914 ALLOC slot 12 tile 3bf1 demand 1 hintq 0 lane 0 head 1

Choosing the youngest never-pinned slot for rule 2 changed no cycle of the
four new cases, since rule 2 never acted there, and it was dropped. Commit 5222cac
sends a patch's last row without waiting and forms the jump sums two
coefficient bits a cycle (section 2.3). Commit 0ea6c2b lets a released slot
make room for a hint, and be evicted without a waiting demand miss, only
once it is settled (age 12, 96 cycles after its last pin) or while the fill
path is short of work, and clears the age divider at START (section 5.3).

The runs are listed below (pixels a cycle, first tile request after START in
cycles, and requests for the 445 tiles of the edge stripe). A phase range
gives the lowest stripe.

======================== ================== ================== ==================
Stripe                   957c049            5222cac            0ea6c2b
======================== ================== ================== ==================
``edge``, 8 phases       2.0426  190  446   2.0543  147  446   2.0637  147  445
``edge_far``             1.9478  363  454   2.0398  250  445   2.0355  251  445
``edge_far_last``        1.9682  524  445   2.0144  255  445   2.0105  255  445
``edge_grid135``         1.9700  420  447   2.0039  214  447   2.0253  215  445
``edge_grid135_y120``,   1.9485  290  456   1.9672  215  456   2.0453  215  445
8 phases
Aligned stripe           2.1649  53   425   2.1649  53   425   2.1649  53   425
======================== ================== ================== ==================

Every pixel matched the reference model in every run. On 0ea6c2b the eight
starts of each swept case give the same cycles, and no tile of any stripe is
fetched again. The 256 x 135 and 512 x 135 positions read 2.1189 to 2.1390
(2.0995 to 2.1283 before), and ``lane_skew`` (``test=constant_step``) takes
1,635 cycles with 84 requests for its 84 tiles, against 4,376 cycles and
158 requests.

The settling age and the fill path limit were tried on the bench, each
variant built from a copy of the RTL. Settling alone (no fill path
exception) removed every refetch but starved the fill bus, at 1.9052
(age 8) and 1.5051 (age 16) on ``edge``. With the exception at one request
outstanding the lowest stripe read 1.9853 (age 4) and 1.9629 (age 8); at
three, ``edge`` fetched 5 tiles again. Ages 6, 8 and 12 at two outstanding
passed at 2.0105 to 2.0107, and age 12 gave the same cycles with the
divider left running freely, so it was kept. The lowest stripe,
``edge_far_last``, is 2.0105, which leaves 40 cycles of the 7,680 that
2.0 allows.
