=======================================
Run Record: Lane Clock Tree and Routing
=======================================

1 Runs
======

The lane was taken from placement to GDS with ``make final views
LEVEL=gcu_lane`` (8 threads) three times on the day recorded here. The
first attempt is the one described in the earlier version of this record:
routing left 16 violations and 12 antenna nets after 37 minutes, and the ECO
stage stopped on pin access. The two later runs are the ones below. The
figures in section 4 are from the last of them, at commit 23546cf.

2 Causes found
==============

2.1 Logic in the pin channels
-----------------------------

The placer had filled the 110 um pin channels between facing banks with
logic unrelated to the banks. Those nets could leave only by the channel's
east mouth, so some ran about 1.3 mm, and the detailed router's remaining
shorts were on Metal5 over bank 3, where such nets crossed the bank's
supply straps. The channels are now 70 um, and each is an exclusive fence
that takes only the cells wired to its pair's signal pins (135 cells, about
8,500 um2 in each). The fences are dropped once placement is done, so that
clock, repair and antenna cells can go in. Detailed routing then took 9 to
13 minutes with no violation left, against 37 minutes and 16 violations.

2.2 SRAM clocks behind a clock gate
-----------------------------------

The clock tree stage hung each SRAM clock pin on the tree net whose arrival
best matched the early target. In the first attempt it chose the filter's
gated branch for bank 2, which would have stopped that bank's clock whenever
the filter's gate was off. Taps now come only from nets reached from the
clock pin through buffers. The banks are clocked 0.16 to 0.39 ns ahead of the
registers' mean.

2.3 Optimistic routed timing
----------------------------

Sign-off's first run of the routed lane found -0.448 ns of setup and 41
slew misses at the SRAM address pins, where the flow had reported +0.82 ns
and none. Two faults in the flow caused this:

- The ECO stage extracted parasitics but never read them back, so the timer
  kept none. It now writes the SPEF and reads it for each corner.
- The platform's RC script sets every cut layer to 2 ohm, a tenth of the
  technology LEF's 20 ohm (22 for contacts). Sign-off extracts with the
  LEF's values. The flow now restores them after the RC script.

With both fixed, the ECO stage read -0.123 ns of setup and 32 slew misses
before its repair, close to sign-off's figures.

2.4 The ECO stage
-----------------

Reusing the routed wires failed twice: the router rejected its own slanted
access wires at off-grid pins (DRT-1010), and found pins of untouched cells
without access (DRT-1231). The stage now repairs design rules, setup and
hold on the extracted parasitics, takes every signal wire off, routes again
from the guides, then repairs antennas on the routed wires and routes the
touched nets, up to three rounds. It writes the database and DEF before
extraction, which drops the router's patches.

3 Settings
==========

The routing settings are those of ``flow/gcu_lane/config.tcl``: Metal2 to
Metal5, global-route adjustments of 0.5 on Metal2, 0.4 on Metal3 and 0.1
above, hold repaired on global-route parasitics with a 0.1 ns margin, and an
antenna diode beside the first gate of every input port.

4 Results
=========

The table below gives the lane after each stage of the last run. Setup and
hold are at the slow corner; the ECO and final rows use extracted
parasitics.

================ ========== ========== ========== ========== =======================
Stage            Setup WNS  Setup TNS  Hold WNS   Time       Other
================ ========== ========== ========== ========== =======================
place            +0.039     0.000      -0.657     79 s       57.0% of rows
cts              +0.015     0.000      +0.094     60 s       registers at 2.26 ns
global route     -0.439     -3.215     +0.098     \-         no overflow
route            \-         \-         \-         790 s      0 violations
eco (before)     -0.123     -0.291     +0.003     \-         14 antenna nets
eco (final)      -0.123     -0.491     +0.096     1,286 s    0 violations, 0 antenna
================ ========== ========== ========== ========== =======================

The final lane has 36,879 cells (711,263 um2, 66.5% of the rows) in a
1,316.64 x 1,190.70 um die. Its slow view gives a clock insertion of 2.34 ns
(1.18 ns minimum). The remaining setup misses are the fill data input
(``fill_data[91]``, -0.123 ns, against the 4.08 ns input delay) and a few
tile cache paths of at most -0.082 ns; one more ECO round was not run.

The picture of the routed lane is ``gcu_lane_route.png``.

5 Not done
==========

A second ECO round for the last setup misses was not run. The gated branches
are still not balanced against the free-running tree (about 0.5 ns between the
view's minimum and maximum insertion at the slow corner).

6 Second pass (make signoff at commit 9ac5dce)
==============================================

The lane was rebuilt from a clean checkout by ``make signoff`` at 8 threads
(runs/make_signoff.rst). Three things changed since section 4:

- Port registers under their pins (``port_registers.tcl``): the 346 port
  registers are set in the 12 rows under the pin edge, at most 8.4 um from
  their pins' x, and held there until the clock tree. In section 4 the
  fill data registers sat towards the banks, and each input's hold delay
  cell drove up to 273 fF; sign-off found the fill inputs 0.44 ns short.
- The ECO round repairs slew and capacitance with a 20% margin, before and
  after hold repair, and setup with a 0.35 ns margin.
- The views stage writes the flip-flops' mean clock arrival beside each
  Liberty file (slow: 1.931 ns mean, 1.524 to 2.241 ns), which the top
  balances to.

================ ========== ========== ========== ========== =======================
Stage            Setup WNS  Setup TNS  Hold WNS   Time       Other
================ ========== ========== ========== ========== =======================
place            -0.039     -0.039     -0.658     68 s       port registers held
cts              +0.010     0.000      +0.099     64 s
global route     -0.399     -3.675     -0.029     \-
route            \-         \-         \-         760 s      0 violations
eco (before)     -0.219     -0.342     +0.008     \-         15 antenna nets, 32 slew misses
eco (final)      +0.065     0.000      +0.083     5,311 s    0 violations, 0 antenna
================ ========== ========== ========== ========== =======================

The ECO stage took 88 minutes against 21 before: after every wire was
taken off, the detailed router held at 66 to 131 violations for about 15
iterations before it cleared them, and each of the antenna rounds (19 nets
in the first) ran the router again. The final lane has 37,328 cells
(713,328 um2, 66.7% of the rows).

Sign-off (``signoff run signoff/gcu_lane.toml --record -j 5``, 1,115 s)
ended OPEN with 26 checks passed:

- slack: setup -0.306 ns at the slow corner, 14 of 11,690 endpoints (-1.55
  ns in all), on footprint and tile cache paths into
  ``u_tile_cache.miss_tile`` and ``miss_busy``, which the flow read at
  +0.065 ns. The fill inputs no longer miss. Hold is +0.078 ns at the fast
  corner.
- electrical: the banks' shared write address still slews 1.202 ns at the
  slow corner (limit 0.595 ns, 32 pins; 2.0 ns before), and one register
  tree buffer drives 10 loads against a limit of 8. No capacitance miss is
  left (5 before).

The flow's own extraction and sign-off disagree by about 0.37 ns on these
paths; the cause is not yet found (the same rules file and via
resistances are used, and the SPEFs were not compared net by net).

7 ECO of the changed nets only (trial on the databases of section 6)
====================================================================

The ECO stage of section 6 spent 59 minutes in its first detailed route
and 24 in the antenna round. Two causes were found:

- Extraction, run in the ECO's own session, drops the router's patch wires
  from the database in memory. Every wire had therefore to be taken off
  and routed again: a trial that kept the wires of untouched nets found
  309,761 violations in the first iteration.
- Legalization after repair was free to move any cell (6,454 um of
  displacement over the lane), so that no wire could be trusted.

``eco.tcl`` now reads its parasitics from ``extract.tcl``, run as a
separate OpenROAD session on the routed database, and keeps its own
database whole. Cells that repair leaves as they were are locked through
legalization and antenna repair. Wires come off only the nets of new,
resized and moved cells, of their neighbours within 3 um, and of the
macros' and ports' nets (the router rejected its own slanted access wires
at the off-grid port pins on reading them back, DRT-1010, in a first
trial that kept them).

Trial, from the routed lane of section 6 (commit 9ac5dce), 7 threads:

=============================== ================== ==================
Step                            Section 6          Trial
=============================== ================== ==================
cells changed by repair         \-                 177 (1,043 with neighbours)
nets rerouted                   35,660             3,264
first detailed route            59 min, 26 iter.   6 min 12 s, 9 iter.
antenna round                   24 min (19 nets)   2 min 20 s (6 nets)
whole ECO stage                 88.5 min           14.7 min
violations left                 0                  0
flow setup / hold (slow, fast)  +0.065 / +0.083 ns -0.094 / +0.095 ns
=============================== ================== ==================

The setup miss of the trial is one endpoint (TNS -0.094 ns). The stage
with this change runs in ``make signoff`` at commit f0fced5
(runs/make_signoff.rst).

8 Third pass (make signoff at commit 131ef7a)
=============================================

Rebuilt from a clean checkout by ``make signoff`` at 8 threads. Since
section 6: the ECO of section 7, with nets whose pins changed rerouted as
well (a run of commit ece4139 left one net open at a pin swapped on a cell
that stayed, which sign-off's routing and LVS checks found); extracted
parasitics read with sign-off's corner scaling (capacitance x1.12 at the
slow corner, x0.88 at the fast one); TopMetal1 tracks every 3.28 um.

================ ========== ========== ========== ========== =======================
Stage            Setup WNS  Setup TNS  Hold WNS   Time       Other
================ ========== ========== ========== ========== =======================
route            \-         \-         \-         714 s      0 violations
eco (before)     -0.577     -10.225    0.000      \-         13 antenna nets, 38 slew misses
eco (final)      -0.007     -0.007     +0.094     961 s      0 violations, 0 antenna
sign-off         -0.0066    -0.0066    +0.094     1,109 s    OPEN, 26 passed
================ ========== ========== ========== ========== =======================

The whole lane flow took 1,875 s (6,333 s in section 6). The ECO round
inserted 34 buffers and 81 hold cells and resized 104 cells; 278 cells
changed and 4,442 nets were rerouted. The flow's slack now equals
sign-off's to the picosecond: the 0.37 ns between them in section 6 was
the capacitance scaling. One endpoint (check_tile_mask[1] to
miss_busy[10]) misses by 6.6 ps; hold is +0.094 ns at the fast corner.
The banks' write address still slews 1.261 ns at the slow corner (32
pins) and one register tree buffer drives 10 loads. The lane has 37,103
cells (712,513 um2); its flip-flops' clock arrives at 1.975 ns on average
(1.572 to 2.305 ns) at the slow corner; power 49.48 mW, IR drop 0.264%.

9 Fourth pass: clock gates split, bank drivers (trial at commit 80a2965)
========================================================================

A trial in a separate build folder at 8 threads, from synthesis to the
views, with the flow files of commit 80a2965, then a full ``signoff run``
on it (without ``--record``).

- ``clock_gates.tcl``: a clock gate with more than 64 registers is copied
  once for each group of registers, bisected by position. The filter's
  gate (636 registers) went to 16 copies and the lookup gate (401) to 8.
  The tree builder's latency balancing then inserted 23 delay buffers
  (48 before), and none of the chain of nine at the register root.
- ``bank_drivers.tcl``: 18 buffers on the 9 nets that reach bank pins in
  both pin channels, one beside each channel. A first run named the pins
  by a list of names, which the timer read as patterns with escaped
  instance names (``g_bank\[0\]``) and matched nothing; the run wrapper
  stopped it on the warning. The pins are now found one by one.
- SRAM taps only on tree nets with fewer than 8 loads.

=========================== =================== ===================
Figure (slow corner)        Section 8 (131ef7a) This trial
=========================== =================== ===================
flip-flop insertion, mean   1.975 ns            1.546 ns
flip-flop insertion, range  1.572 to 2.305 ns   1.370 to 1.790 ns
flow setup after ECO        -0.007 ns (1)       -0.281 ns (8)
flow hold after ECO (fast)  +0.094 ns           +0.093 ns
route / ECO time            714 s / 961 s       1,115 s / 631 s
sign-off slack              OPEN, -0.0066 ns    OPEN, -0.281 ns
sign-off electrical         B_ADDR slew 1.261   2 pins at 2.778 ns
                            ns, fanout 10       (limit 2.507)
=========================== =================== ===================

Sign-off passed equivalence (every register's clock proved equal with the
copied gates), clocks (slew and port skew), routing, LVS and DRC. The bank
write address and the tree's fanout no longer fail. The record check
failed on setup slack against the recorded -0.0066 ns, as a run without
``--record`` does after such a change.

The 8 setup misses are filter paths from ``texel_weight[2][4]`` to
``product[2][*]``: launch and capture now hang on different copies of the
filter's gate, 0.146 ns apart against the path, and two weak buffers on
the weight's fanout take 1.8 ns. The ECO's setup repair read +0.025 ns
before its reroute and -0.281 ns after it, on nets that it did not
resize; a second repair round after the reroute is not written.

10 Fifth pass (make signoff at commit d5431ec)
==============================================

The lane of the make signoff run of commit d5431ec (runs/make_signoff.rst,
section 2.1) repeated the trial of section 9 to the last figure: flow setup
-0.279 ns on 8 endpoints after the ECO, hold +0.093 ns at the fast corner,
709,815 um2 of cells; sign-off OPEN with 26 passed and the same two open
items (setup -0.279 ns, 2 pins at 2.784 ns of slew). Flow 2,552 s, of which
the route stage took 1,364 s and the ECO 872 s.

The worst path (slow corner, the ECO's own extraction): the register
``u_filter.texel_weight[2][4]`` is clocked at 1.944 ns through copy 9 of
the filter's gate and drives ``fanout10842`` (sg13g2_buf_1, 8 loads,
0.181 pF, 1.145 ns of slew, 1.032 ns) and then ``place6885``
(sg13g2_buf_1, 0.752 ns); ``product[2][31]`` is clocked 1.800 ns into the
next cycle through copy 5. The ECO's setup repair resized 123 cells and
read +0.025 ns before its reroute; it worked on these paths with the
parasitics of the routed database, and the reroute of 5,778 nets changed
them.

Trial: a second ECO round (the ECO stage run again with this ECO's
database as its input, in a separate build folder) read -0.714 ns after
its reroute (``texel_weight[3][4]`` to ``product[3][27]``), worse than one
round. Repeating the round is therefore not the cure; upsizing the weight
bits' fanout buffers before routing, or one filter gate copy for each
weight row and its products, is not yet tried.

11 Closure trials (commits e9d3444 to 9f67c8f)
==============================================

The machine was replaced before this pass, so the lane was first built again
at commit e9d3444 (the flow of the fifth pass) as the reference. The trials
then ran in a folder of their own at 8 threads. Figures are the flow's own,
at the slow corner.

11.1 Reference and first trial
------------------------------

The reference reached setup +0.006 ns after the tree. The filter's products
were the worst paths there, with launch and capture on different copies of
the filter's clock gate, and the registers' clock arrivals spread from 1.41
to 2.18 ns on placement estimates. After extraction the reference read
-0.521 ns, and the old ECO round left -0.436 ns (``u_footprint.look_col_first``
to ``u_tile_cache.miss_tile[2]``).

The first trial added three changes: repair at placement with 20% of slew and
capacitance and 0.2 ns of setup in hand, ``sg13g2_buf_1`` barred from every
repair, and leaf balancing (``clock_balance.tcl``). Its tree stage read
-0.301 ns on a stepper to footprint path::

     1    0.008    0.042    0.167    6.214 v rebuffer9234/X (sg13g2_buf_2)
     ...  (21 further rebuffer cells, 0.11 ns each)
     1    0.004    0.032    0.109    8.479 v rebuffer9212/X (sg13g2_buf_2)

The placement repair had strung 22 buffers in series on the path. The flow
now takes such chains out after each setup repair (``remove_buffer_chains``)
and repairs once more without buffering.

A first version of the balancing counted clock gates as registers, delayed a
leaf net that fed a filter gate copy, and then the gate's own leaves again:
some registers ended 0.8 ns late. Leaves now hold flip-flops only.

11.2 Second trial
-----------------

=========================== =================== ===================
Figure                      Reference e9d3444   Second trial
=========================== =================== ===================
placement setup             -0.039 ns           +0.040 ns (21 chain
                                                buffers taken out)
leaf means after the tree   1.82 to 2.05 ns     1.97 to 2.11 ns
                                                (626 buffers)
tree setup / hold           +0.006 / +0.098 ns  +0.020 / +0.100 ns
cell area after the tree    699,027 um2         724,103 um2
global route setup          -0.325 ns           -0.503 ns
congested gcells            0                   105
extracted setup, before ECO -0.521 ns           -10.872 ns
after ECO                   -0.436 ns           stopped in its reroute
=========================== =================== ===================

The 105 congested gcells lay in the top 110 um of the pin zone, each over by
one to three tracks, and the detailed router's detours gave nets of 0.41 and
0.49 pF on gates 88 um from their loads (``_38390_/Y``), hence -10.9 ns.
The ECO round repaired it to -0.083 ns on its own estimate and was stopped
while rerouting, so that the release run could start.

A region adjustment under the pin zone (Metal2 0.25, Metal3 0.2) gave 148
congested gcells: the router applies a region adjustment on top of the
layer's, so it only takes tracks away. With the layer adjustments lowered to
0.4 on Metal2 and 0.35 on Metal3, global routing of the second trial's tree
left no congested gcell (setup -0.437 ns, hold +0.028 ns), and these are
the lane's settings from commit 9f67c8f.

11.3 ECO parasitics
-------------------

The ECO round timed the nets that repair changed with no wire (EST-0027), so
its repair read better than the rerouted design. On the reference's routed
database with its extraction read in:

====================================================== ============
Step (parasitics source)                               Setup
====================================================== ============
extraction read in                                     -0.521 ns
``repair_design``, changed nets from placement         -0.890 ns
``repair_timing`` with 0.35 ns margin, same source     +0.352 ns
every net from placement, after repair                 +0.004 ns
====================================================== ============

The source named detailed_routing stopped ``repair_design`` with RSZ-0074
(no global route for an untouched net), also after a full global route of
the routed design. The ECO stage now sets the placement source after reading
the extraction (commit 7b69871).

12 Trials after release 1.0 (commits 31666bd and ca445e5)
==========================================================

The trials ran in scratch folders of their own at 8 threads, beside the
release run of commit 27f2e64 (runs/make_signoff.rst, section 1.1), which
built the same lane as the release run of 4a812a9 to the same figures
(setup -0.833 ns, hold +0.089 ns).

12.1 Open nets after the ECO reroute
------------------------------------

Both open nets of the release run, ``u_stepper.u_d1[13]`` and
``u_stepper.u_d1[2]``, feed ``_38028_``, a nor2 that the ECO round resized,
and two new repair buffers. The router reported nothing, but extraction
warned on exactly these two nets::

    [WARNING RCX-0114] Net 26897 u_stepper.u_d1\[13\] does not start from an iterm or a bterm.
    [WARNING RCX-0114] Net 26915 u_stepper.u_d1\[2\] does not start from an iterm or a bterm.

``extract.tcl`` now lists such nets, and the ECO stage extracts each saved
database in a session of its own, reroutes every listed net with the nets
beside its pins, and stops with an error after three rounds. Run on the
release ECO database, the check listed the two nets. The ECO stage, run
again on the release route database, found them again, rerouted them in one
round, and the next extraction listed none. Sign-off's routing, LVS and
parasitics groups on that database then found nothing (each failed only on
its now empty pending row). Setup read -0.834 ns and hold +0.089 ns, as
before. The second trial below met the same two nets and mended them the
same way.

12.2 Seed data detour and bank enables
--------------------------------------

In the release run global routing read -0.437 ns, and -0.907 ns after the
route stage's hold repair, which put 370 delay cells into the pin rows to
take hold from +0.028 ns to the 0.1 ns margin. The seed data nets then ran
round the crowded north-east corner: ``seed_data_q[5]`` had 1,397 um of
guides and 1,013 um of routed wire for 332 um between its pins, and the
xnor2 net on the same path 1,147 um for about 270 um. They read 0.23 and
0.28 pF after detailed routing, and the extraction -4.786 ns.

The 14 bank pins over the slew limit were all port B pins of the banks. The
worst, the port B enables of banks 0 and 1, were driven by a placement
repair buffer in the channel of banks 2 and 3, over 1,070 um of wire. The
bank driver script buffered only nets that reach two channels, and this net
reached one.

The trial made three changes: no hold repair on global-route parasitics in
the lane (the ECO round repairs hold on extraction), the 5% most critical
nets routed first, and a bank driver beside the pins of any bank net whose
driver stands more than 100 um away (20 such nets, one shared net as
before).

=============================== ================ ================
Figure (slow corner)            Release run      Trial
=============================== ================ ================
global route, before repair     -0.437 ns        -0.442 ns
global route, as routed         -0.907 ns        -0.442 ns
``seed_data_q[5]`` guides       1,397 um         454 um
congested gcells                0                0
route stage                     1,210 s          1,449 s
extraction, before ECO          -4.786 ns        -1.118 ns
ECO repair estimate             -0.080 ns        -0.016 ns
after ECO setup / hold          -0.833 / +0.089  -0.556 / +0.090
failing endpoints               23               8
ECO stage                       1,386 s          1,819 s
=============================== ================ ================

After the ECO the worst paths run from the stepper's ``u_d1`` registers to
``u_footprint.box_start_x``, the global route's worst paths in every run
so far, which the ECO round leaves about 0.55 ns short of its estimate.
Before the ECO the worst path was ``map_op_q[0]`` to
``u_tile_cache.miss_tile``: the port register's output drove seven loads
at 0.241 pF. Both are long nets out of registers with weak outputs, read
light before detailed routing.

12.3 Stepper to footprint path
------------------------------

The path that remains, ``u_stepper.u_d1`` to ``u_footprint.box_start_x``,
is 37 cells deep at global route: after the stepper's compare logic it
runs through a ripple carry of alternating ``sg13g2_a21oi_2`` and
``sg13g2_inv_2`` cells, about 6.4 ns of logic at the slow corner on
estimated wires of a few femtofarads each. A trial with 0.5 ns of setup
margin at placement and after the tree in place of 0.2 ns reached only
+0.020 ns at placement and read -0.409 ns at global route (TNS -1.469 ns,
against -0.442 and -6.565 ns), with the same path worst. It was not
carried further: the path is bound by its logic depth, which repair does
not change, and the fix lies in synthesis of that adder or in the RTL.

12.4 Rebuffer chains in the ECO round, and bank pins with one load
-------------------------------------------------------------------

On the trial of section 12.2, the worst path after the ECO round
(-0.556 ns) carried nine ``sg13g2_buf_2`` in series, ``rebuffer10949`` to
``rebuffer10960``, each driving the next within 50 um, 1.1 ns of the path.
None of them was in the routed database: the ECO's setup repair strung
them, as repair had done after placement and after the tree, where
``remove_buffer_chains`` already takes such chains out. The ECO stage now
does the same after its setup repair and repairs setup again without
buffering.

The four bank pins over the slew limit (section 12.2) were on nets with a
single bank pin. ``bank_drivers.tcl`` judged only nets with two or more:
bank 1's ``B_ADDR[6]`` was driven by the placement repair buffer
``place7313`` from 307 um away, at 0.983 ns of slew. Nets with one bank pin
are now judged by their driver's distance as well; on the placed lane 52 of
165 such nets have their driver more than 100 um away.

Two trials at 8 threads, in scratch folders:

- ECO only (the ECO change alone, on the routed database of section 12.2);
- from the tree (both changes).

=========================== ================== ================== ==================
Figure (slow corner)        Section 12.2       ECO only           From the tree
=========================== ================== ================== ==================
bank drivers                22 on 21 nets      as 12.2            77 on 76 nets
global route setup          -0.442 ns          as 12.2            -0.450 ns
extracted, before ECO       -1.118 ns          -1.118 ns          -0.725 ns
ECO repair estimate         -0.016 ns          -0.007 ns          +0.056 ns
buffer chains taken out     no such step       9                  19
after ECO setup             -0.556 ns, 8       -0.335 ns, 6       -0.253 ns, 11
after ECO hold              +0.090 ns          +0.095 ns          +0.087 ns
cell area                   not recorded       732,680 um2        733,562 um2
=========================== ================== ================== ==================

Both trials ran the ECO stage before its second hold repair after the
last slew repair (commit a6c1ece), which neither has run with. Both open
nets of section 12.1 came back in both trials and were mended by
the ECO's open net round. The stepper to footprint path stays worst
(section 12.3); with the tree trial the seed data registers to
``u_stepper.row_sy`` come next (-0.214 ns).


13 Scale clamp after the RTL freeze (lane trial after commit 79c34ff)
======================================================================

Every endpoint that the lane missed in section 12.4 (11, to -0.253 ns) lay
on one of the stepper's two scale clamps: ``u_stepper.u_d1`` to
``u_footprint.box_start_x`` and ``seed_data_q`` to ``u_stepper.row_sy``.
Each formed the magnitude of a signed offset's integer part in full (a 14-
or 16-bit increment after the inversion of a negative value) and only then
compared it with 0 and 48. At placement the first path was already the
lane's worst (+0.040 ns, against the 0.2 ns that repair aims for), so the
loss was in the logic that synthesis gave, not in the layout; section 12.3
had found the same.

The stepper now clamps with ``clamp_magnitude``: the clamps are decided on
the inverted upper bits, and only their six low bits take the increment.
``scripts/scale_clamp.sh`` proves by SAT (Yosys) that it gives the frozen
RTL's scale for every 32-bit offset at both uses; with the fraction test
taken out of the carry (``--bad-input``) the proof fails. The lane's bench,
coverage and mutants groups passed on the changed RTL, as did the top's
bench.

The changed netlist showed two weaknesses of the flow, both mended before
the trial that is recorded here:

- Legalization after placement repair failed (DPL-0036) on three
  ``sg13g2_buf_8`` that repair had put at x = 464 to 482 um over bank 1,
  253 um from the nearest row east of the banks and beyond the default
  reach of 500 sites (240 um). The lane now sets ``legal_displacement`` to
  500 um across and 200 um up, as the top sets its own.
- ``bank_drivers.tcl`` stopped the tree stage because no net reached bank
  pins in two channels; its 75 nets each reached one channel only. The
  guard now checks what it was written for, that the split finds the
  floorplan's two pin channels.

The trial ran at 8 threads in a scratch folder, from synthesis, beside
other runs, and sign-off ran on it in full (``signoff run``, 4 jobs):

=========================== ================== ==================
Figure (slow corner)        Section 12.4       Changed stepper
=========================== ================== ==================
synthesis                   30,031 cells       30,043 cells
placement setup             +0.040 ns          +0.248 ns
global route setup          -0.450 ns          -0.269 ns
extracted, before ECO       -0.725 ns          -0.976 ns
ECO repair estimate         +0.056 ns          +0.361 ns
after ECO setup             -0.253 ns, 11      +0.168 ns
after ECO hold              +0.087 ns          +0.096 ns
open nets after ECO         2, mended          none
cell area                   733,562 um2        732,684 um2
sign-off setup              -0.25244 ns        +0.16765 ns
sign-off hold (fast)        not run            +0.074182 ns
sign-off electrical         passed             passed
=========================== ================== ==================

On the changed stepper the worst path before the ECO came from
``map_slot_q[1]``, a flip-flop driving 0.194 pF at 1.226 ns of slew, to
``u_tile_cache.miss_tile[7]`` (-0.976 ns); the ECO's slew repair removed
it. After the ECO the lane's worst paths are in the tile cache
(``u_queue.read_ptr`` to ``head_start_y[6]``, +0.168 ns); the stepper's
clamp paths no longer appear among them.

Sign-off of the trial: 27 groups passed (routing, LVS, DRC, antenna,
equivalence, gate-level simulation 24 of 24, electrical, clocks, slack
within its limits, mutants and the rest). It failed two: slack, only
because the ``gcu_lane:slack`` pending row had nothing left to cover, and
record, whose figures are those of the release run (setup -0.833 ns,
wire length 2.747 m) and are rewritten by ``make signoff``. The pending
row is removed. The changed stepper has not yet run under ``make
signoff``.

The slow timing view of this trial gives the lane's flip-flops a clock
arrival of 1.420 to 2.040 ns (mean 1.557 ns); the trial of section 12.4
gave 1.438 to 1.901 ns. The late end was read on this trial's routed
database with its slow extraction: the latest 40 flip-flops are the
filter's bank read registers (``u_filter.read_data``), which hang on the
filter clock gate copies through the gate, three tree levels and a
balance buffer; they arrive 0.25 to 0.46 ns after the lane's median
register. The leaf balance works on placement estimates, judged their
leaves early and delayed them. The spread from the 1st to
the 99th percentile is 0.33 ns. Balancing on the routed clock is not
tried.


14 Clock trimmed on the routed database (lane trials after commit d3026d5)
===========================================================================

The lane's skew was read again on release 1.3's routed database with its
slow extraction, timed with the SDC's driving cell on the clock port (which
puts every arrival about 0.41 ns above the lane's view). The registers
arrive from 1.811 to 2.470 ns. The tree stage's estimates missed the routed
clock by a different amount on each kind of branch: the filter's bank read
registers by +0.80 ns on average, the tile cache queue by +0.63 ns, the
output FIFO by +0.50 ns. The latest leaves hang on the filter clock gate's
first copy, whose 40 registers stand in two clusters 320 um apart. Its tree
ran up and down between them::

    clkbuf_0_u_filter.filter_clk_copy1      at (352, 206) drives three buffers at y = 527 and one at y = 202
    clkbuf_2_0_0_u_filter.filter_clk_copy1  at (305, 527) drives two buffers at y = 206
    stage delays  gate 0.29, then 0.18, 0.32, 0.28 and the balance buffer 0.13 ns

Two changes follow. Clock gates of the lane are also split when their
registers spread over more than 400 um (``clock_gate_max_extent``), so that
no gate copy serves two distant clusters; the lane now has 156 gate copies
against 22. A new stage between routing and the ECO round,
``flow/scripts/clock_eco.tcl``, trims the clock on the routed database.
Each round extracts the design in a session of its own, reads every leaf
net's mean arrival at the slow corner and trims the leaf towards the 90th
percentile of the first round's leaf means (bank taps 0.4 ns ahead of it).
The round then routes again only the nets that changed. Its report lists
the spread of each group before and after every round.

The trials ran at 8 threads in scratch folders, beside other runs. The
first two versions ran on release 1.3's routed database:

- Moving a late leaf driver one level up its branch made the filter's
  first gate's registers later, 2.94 to 2.98 ns, since the long wire of
  the level skipped stayed and the net above took more load. That move was
  taken out.
- Size steps of the leaf drivers, removal of late balance and delay buffers
  and slower drivers at the top of all-early branches gave 1.823 to
  2.277 ns after one round (1st to 99th percentile 1.90 to 2.10 ns), the
  filter's first gate copy still the latest.

The later trials ran on a lane built from the tree stage with the gates
split by extent. The table below lists the registers' arrival after each
round.

====================================== ================ ================ ================
Round                                  Slew 0.15 ns     Slew 0.18 ns     Delay cells added
====================================== ================ ================ ================
routed, before the stage               1.924 to 2.350   1.924 to 2.350   1.924 to 2.350
after round 1                          1.930 to 2.268   1.925 to 2.276   1.911 to 2.262
after round 2                          not run          1.929 to 2.286   stopped (below)
====================================== ================ ================ ================

With size steps alone the spread stalled at about 0.35 ns: 482 of the 1,126
leaves were still more than 30 ps early after two rounds. Their drivers
stand on long wires, where a smaller cell slews the registers' clock past
the limit (``clock_balance_1159333``: 0.106 ns at ``sg13g2_buf_8``, 0.192 at
``sg13g2_buf_4``, 0.361 at ``sg13g2_buf_2``). Such a leaf now takes a delay
cell ahead of its driver, on the driver's input, which keeps the driver's
load and transition. The cells' own delays, read in the session, are
0.153 ns (``sg13g2_buf_2``), 0.254, 0.338 and 0.638 ns
(``sg13g2_dlygate4sd1_1`` to ``sd3_1``).

The round's own estimate of each leaf, made on the extracted wires that a
resize keeps, was compared with the next round's extraction (1,120 leaves):
the mean error was -0.018 ns and its standard deviation 0.043 ns. The
largest misses were of two kinds:

- Leaves on target under a delay buffer that the round took out came out
  up to 0.22 ns early. A buffer is now taken out only where no leaf below
  comes out more than 0.06 ns early.
- A leaf driver stepped down to ``sg13g2_buf_2`` on a long wire came out
  up to 0.12 ns later than estimated once its net was routed again. A leaf
  resized in an earlier round that is still early now takes a delay cell
  instead of another size step.

The clock nets of cells beside a changed cell now keep their wires, so
that branches that the round did not change are not routed again.

The trial with delay cells stopped in its second round: the detailed route
ended with signal 11 in pin access (``drt::FlexPA::genInstRowPattern``),
and the top's trial stopped the same way. Both had read the delay cells'
own delays again in that round, on a cell created unplaced and destroyed
after the session's first detailed route. The delays are now read once, in
the first round, before any route.

The last trial (commit c0719d5, on the same routed lane) ran all five
rounds. Its stage report::

    Target registers  2.189 ns
    round 0    registers      5691 sinks  1.924 to 2.350 ns  mean 2.092  spread 0.426  target 2.189
    round 0: 340 branch drivers and 631 leaf drivers resized, 7 delay and balance buffers taken out, 7 delay cells added
    round 1    registers      5691 sinks  2.059 to 2.335 ns  mean 2.173  spread 0.276  target 2.189
    round 2    registers      5691 sinks  2.051 to 2.306 ns  mean 2.174  spread 0.255  target 2.189
    round 3    registers      5691 sinks  2.055 to 2.299 ns  mean 2.178  spread 0.243  target 2.189
    round 4    registers      5691 sinks  2.062 to 2.294 ns  mean 2.177  spread 0.232  target 2.189
    round 5    registers      5691 sinks  2.061 to 2.290 ns  mean 2.179  spread 0.229  target 2.189
    round 5    sram              8 sinks  1.750 to 1.785 ns  mean 1.765  spread 0.036  target 1.789

=============================== ================= ================= =================
Figure (slow corner, stage SDC) Release 1.3       Routed, untrimmed After five rounds
=============================== ================= ================= =================
registers, first to last        1.811 to 2.470    1.924 to 2.350    2.061 to 2.290
registers, spread               0.659             0.426             0.229
1st to 99th percentile          0.35              not read          2.080 to 2.246
filter bank read registers      up to 2.470       1.973 to 2.274    2.076 to 2.257
bank SRAM taps                  1.617 to 1.750    1.533 to 1.767    1.750 to 1.785
nets routed again, by round     -                 -                 8,589, 1,354, 825, 424, 252
stage time                      -                 -                 3,869 s
=============================== ================= ================= =================

The spread came down from 0.426 to 0.229 ns, and 5,349 of the 5,691
registers lie within 0.075 ns of the target. It did not reach the
specification's lane spread of 0.15 ns. The last rounds changed few
leaves: the latest ones are queue entries 3 and 41 behind their gate
copies and a stepper beat, whose drivers are already the fastest cell of
their footprint and whose branches also feed leaves on target, so that no
buffer above them can be taken out. The mean rose from 2.092 to 2.179 ns,
since the target is the 90th percentile of the routed leaves. This trial
still took buffers out in later rounds; the stage now does that in the
first round only (Run Record: Top Clock Tree and Routing, section 10.11).

The ECO round then ran on the trimmed lane, and its views were written:

=============================== ================== ==================
Figure (slow corner)            Release 1.3        This trial
=============================== ================== ==================
after ECO setup / hold          +0.168 / +0.074    +0.092 / +0.094
bank read to ``read_data``      +1.013 ns          +1.198 ns
slow view, flip-flop insertion  1.420 to 2.040     1.634 to 1.887
slow view, mean insertion       1.557 ns           1.757 ns
clock pin slew, typical corner  not read           0.133 ns (150 ps allowed)
cells / cell area               37,207 / 732,684   37,393 / 714,398 um2
antenna nets / router DRC       0 / 0              0 / 0
=============================== ================== ==================

The bank read path (an SRAM's clock to the filter's ``read_data``
register) kept its margin: its worst endpoint is at +1.198 ns, against
+1.013 ns in release 1.3, where the late clock on ``read_data`` had been
unplanned useful skew. The bank taps therefore stay 0.4 ns ahead of the
registers. At the slow corner, with sign-off's capacitance scale, one data
pin reads at its limit (``u_filter.read_data[1][11]/Q``, 0.30 pF of 0.30);
sign-off did not run on this trial. Flat timing of this lane found one
net without a wire, ``_22827_`` (a nand3 to a nand2, routed at the clock
ECO stage's end), left so by the ECO round's reroute. The ECO stage's open
net check had read only extraction's list of wires that start at no pin;
it now also takes every signal net with two or more pins and no wire
(``unrouted_nets``), which finds this one net on this trial's database and
none on release 1.3's. The lane's mean insertion rose by
0.20 ns with the trim, which the top's registers and the skew window
follow (Cancale-GCU Specification, section 7.1).

15 Clock ECO overlaps and the ECO round's setup miss (make signoff of commit d5327c7, lane trial after it)
==========================================================================================================

The ``make signoff`` run of commit d5327c7 (Run Record: make signoff,
section 1.7) built the lane with the clock ECO stage. The stage repeated the
lane trial's figures of section 14: the registers went from 1.924 to
2.350 ns routed to 2.067 to 2.302 ns after five rounds (spread 0.235 ns),
the bank taps to 1.750 to 1.787 ns. Sign-off then failed the lane on
placement, routing, LVS, DRC and slack:

- Placement, routing, LVS and DRC: two ``sg13g2_buf_1`` delay cells of the
  stage (``clock_eco_delay_13`` and ``_14``) overlapped two stepper branch
  drivers (``clkbuf_3_2_0`` and ``clkbuf_3_1_0`` of
  ``u_stepper.g_row[0].g_beat[0].beat_clk``), four shorts on Metal1 and
  the contact rules at both spots. The first round had sized the two
  ``sg13g2_buf_16`` drivers down and put the delay cells into the room
  that they left; a later round sized them back up to ``sg13g2_buf_16``,
  which the stage allowed within the width that each cell was placed
  with. ``sg13g2_buf_1`` was new among the delay cells, and is the only one
  narrow enough for that room. The ECO stage locks the cells that it does
  not change, so its legalization left the overlaps.
- Slack: setup -0.048 ns, 2 endpoints, from ``u_tile_cache.u_queue.count[1]``
  to the enable of a tile queue clock gate copy
  (``g_entry[27].u_gate.u_cell/GATE``). The enable's driver, an
  ``sg13g2_o21ai_1`` at (841, 1077) um, reaches the gate copy at (306, 911)
  um, which the split by extent put beside its registers. On the clock ECO
  stage's extraction the net had 100 fF and the path +0.568 ns; the ECO
  round rerouted it with the neighbours of the cells that it changed, and
  the final extraction read 131 fF, a 2.25 ns transition and -0.048 ns,
  where the ECO's own estimate had read the design at +0.350 ns. The
  gate copy's clock pin is at 1.338 ns and the launching register's at
  2.202 ns: the clock ECO brings registers up to its target (the 90th
  percentile of the routed leaf means), while the clock gate cells, which
  are not in its sink groups, keep their early clock, so every clock
  gating check loses what its register gained.

Changes (commit 3e4a0e0):

- A cell that the clock ECO stage sizes back up grows only into room that
  no delay cell of the stage took (``room_width``).
- The clock ECO and ECO stages end with ``check_placement`` and stop on an
  overlap. On the clock ECO database of that run the check fails (DPL-0005,
  two overlaps); on the trial below it passes.
- The ECO stage's detailed routing, when it leaves violations after its
  iterations, takes the wires off the nets of each violation and off the
  nets of the cells within 3 um of it and routes again, at most three
  times. The report's lines are read as a list of nets and boxes; a box
  line that cannot be read stops the stage, as seen on a bad report.

A first version of the overlap fix kept delay cells out of the footprint
of every cell sized down. It moved the first round's delay cells, and the
round's detailed routing kept two violations (a short between net8511 and
a tile queue clock net on Metal2 and Via1, at (354.1, 1060.4) um) through
60 stubborn-tile iterations, 50 minutes; the rerun after clearing the
nets there (the change above, in its first pass) was still at four to
seven violations after 19 iterations when the trial was stopped. That
version was dropped.

The lane trial of commit 3e4a0e0's clock ECO stage ran on that run's
routed lane, at 8 threads beside the top's flow:

=============================== ================== ==================
Round                           Registers (ns)     Bank taps (ns)
=============================== ================== ==================
routed, before the stage        1.924 to 2.350     1.533 to 1.767
after round 1                   2.058 to 2.323     1.751 to 1.794
after round 2                   2.074 to 2.314     1.751 to 1.789
after round 5                   2.071 to 2.317     1.752 to 1.788
=============================== ================== ==================

The spread after five rounds is 0.245 ns (0.235 ns in the run, where the
two drivers grew back), against the specification's 0.15 ns. The stage
ended with a legal placement and no routing violation. Its ECO round
then read setup -0.083 ns and hold +0.085 ns, again on a tile queue clock
gate enable (``count[1]`` to ``g_entry[58].u_gate.u_cell/GATE``). A second
ECO round on the new extraction was tried in the same session: it stopped
in repair with EST-0104 (inconsistent parasitics state), and the change
was not kept. The ECO stage of commit 3e4a0e0 (one round, and the
placement check at its end) then ran on the same clock ECO database
(1,396 s): setup -0.083 ns, hold +0.085 ns, 37,414 cells and 714,391 um2,
no routing violation, and the placement check passed. The lane's setup
after the clock trim is therefore still open; its cause is the clock gating checks above, which the next change
must take into the clock ECO stage's targets or repair.
