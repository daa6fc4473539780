========================
Run Record: make signoff
========================

1 Third run, from a clean checkout, end to end
==============================================

``make signoff`` was started at 08:38 UTC on a clean clone of commit
131ef7a with an empty build folder (8 threads, the lane's sign-off with
-j 5 beside the top's flow) and ran to its end in 7,722 s (2 h 9 min).
Both levels reached GDS, both sign-off runs and every project check ran.

==================== ======== ==================================================
Step                 Time     Result
==================== ======== ==================================================
flow_lane            1,875 s  lane to GDS and views; ECO stage 961 s
signoff_lane         1,109 s  SIGNOFF OPEN gcu_lane: 26 passed; open: slack,
                              electrical
flow_top             4,095 s  top to GDS; route stage 3,736 s (8 iterations)
signoff_top          1,445 s  SIGNOFF FAIL cancale_gcu: 21 passed; failed:
                              crossings, clocks; open: routing, antenna, drc,
                              lvs, slack, electrical, levels
flat_timing             52 s  FAIL: setup -14.499 ns, hold -3.502 ns;
                              insertion 4.575 ns, skew 0.898 ns; 2 lane
                              budget checks missed (scan_out max -1.069 ns)
scan_shift             184 s  PASS: 20 chains, 29,409 scan flip-flops
ir_drop                  0 s  PASS: VDD 0.44%, VSS 0.50% (limit 3%)
four_state               1 s  PASS
fill_latency            19 s  PASS (5 cycles)
floorplan_lane          21 s  PASS
floorplan_top           30 s  PASS
==================== ======== ==================================================

Lane (runs/lane_route.rst, section 8): setup -0.0066 ns on one endpoint at
the slow corner, which the flow's own ECO read as -0.007 ns; hold +0.094
ns; 0 router and 0 DRC violations, LVS clean; power 49.48 mW, IR drop
0.264%, 37,103 cells. The banks' write address slews 1.261 ns (limit
0.595 ns) and one tree buffer drives 10 loads.

Top: global routing left 1,610 congested gcells, nearly all over the
patch SRAMs (runs/top_route.rst, section 6), at -9.758 ns setup and
-0.577 ns hold. Detailed routing went from 30,411 violations to 2,032
after its 8 iterations (62 minutes). Sign-off found 2,075 router
violations, 637 shorts in its trace, 10 LVS shorts, 199 DRC violations
and 33 antenna nets, all over or beside the patch SRAMs; setup -14.499 ns
(pix_ready into the merge's output registers), port outputs -2.72 ns,
hold -3.15 ns at the unrepaired fill inputs, removal -3.50 ns in shift.
Two checks fail that passed in the second run's top: crossings (the
register clock's scan chain end against the [[crossing]] entries) and
clocks (reg_clk pin slew up to 784.5 ps at the typical corner). Power
267.5 mW, IR drop 0.281%, 46,310 cells. The clock reaches the lanes'
registers at 3.94 to 3.96 ns and the top's at 3.91 ns mean at the tree
stage; flat timing measured 4.575 ns at most and 0.898 ns of skew.

Every failing item stands in ``signoff/pending`` with its figure, apart
from crossings and clocks, which sign-off judges as failures of their own
this time; their rows are added after the run.

2 Second run, from a clean checkout
===================================

``make signoff`` was started at 03:03 UTC on a clean clone of commit
dcd4428 with an empty build folder (8 threads, sign-off of the lane with
-j 5 beside the top's flow). While the lane's ECO stage ran, the clone
was brought to commit 9ac5dce, which changes only the top's
``port_registers.tcl`` and ``config.tcl`` (fill input registers at the
spur's mouth, detailed routing to 32 iterations) and two documents; the
top's flow, started later by the same script, read those.

==================== ======== =================================================
Step                 Time     Result
==================== ======== =================================================
flow_lane            6,333 s  lane to GDS and views; the ECO stage took 5,311 s
signoff_lane         1,115 s  SIGNOFF OPEN gcu_lane: 26 passed; open: slack,
                              electrical
flow_top             \-       see below
==================== ======== =================================================

The lane's figures are in runs/lane_route.rst, section 6: setup -0.306 ns
on 14 endpoints at the slow corner, hold +0.078 ns at the fast corner, the
banks' write address at 1.202 ns of slew (limit 0.595 ns), one register
tree buffer with 10 loads (limit 8), 0 router and 0 DRC violations,
49.48 mW, IR drop 0.245%, 37,328 cells. Both failures stand in
``signoff/pending``, so the verdict is OPEN. The run wrote the lane's row
of ``runs/signoff.csv``.

The top's flow reached detailed routing: the tree stage ended at -4.447 ns
setup (pix_ready into the merge's output registers) and +0.100 ns hold with
741 hold cells, and global routing left 469 congested gcells, none in the
spur, at -10.376 ns setup (pix_ready) and -0.523 ns hold.

Detailed routing started at about 05:10 UTC. After 9 of its 32 allowed
iterations (05:48 UTC) it still had 5,433 violations, falling by about 5%
an iteration, at 3 to 4 minutes each; the tenth had not finished at
06:05 UTC, after 17 minutes. The run was stopped there, before
the top's ECO, GDS, sign-off run and the project's checks, since the
session's work had to land; ``make signoff`` therefore has not yet run end
to end. The top's last full sign-off is the earlier run's (section 3.3).

A gate-level simulation of that earlier top netlist with the changed lane
RTL (commit 28dbf27, lane assertions off in test mode) was run on its own
(``signoff run signoff/cancale_gcu.toml --only gatesim``, 131 s): all 24
bench items pass, where test=run_writes had failed, and sign-off asked for
the pending row to be removed; it is.


3 First run
===========

This is the record of the run of the previous pass, kept for comparison.

3.1 Run
-------

``make signoff`` was run at commit 9b0ad4d in the working build folder, so
the lane's flow stages were already up to date. It brought the lane to GDS
and its views (1 s), started the lane's full sign-off run, and began the
top's flow beside it. The top's flow was stopped after 908 s at global
routing, which left 3,993 congested gcells around the spur's mouth
(runs/top_route.rst). The top was then taken to GDS with a cut-short
detailed route and no ECO round, and its sign-off run and the project's
checks were started by hand with the commands that ``scripts/signoff.sh``
runs. Every figure below names the command that gave it.

3.2 Lane sign-off
-----------------

``signoff run signoff/gcu_lane.toml --record -j 5`` took 19 min 22 s and
ended::

    SIGNOFF FAIL gcu_lane (not signed off): 26 passed; failed: slack,
    electrical; not applicable: frozen, rebuilt, levels, goals, faults, record

The lane passes lock, design, size, structure, antenna, equivalence,
placement, crossings, routing, grid, parasitics, corners, coverage, macros,
LVS, bench, power, exceptions, constrained, clocks, SDC, IR, RTL,
gate-level simulation, mutants and DRC. Its main figures are listed below.

=============================== =====================
Figure                          Value
=============================== =====================
Setup slack, slow, func         -0.441 ns
Hold slack, fast, func          +0.082 ns
Setup slack, typical / fast     +0.914 / +1.673 ns
Cell area                       711,263 um2
Placed cells                    36,879
Wire length                     2.405 m
Router violations, DRC          0, 0
Power, workload                 48.35 mW
IR drop                         0.151% (1.81 mV)
Coverage                        100% lines, 98.3% branches
Mutants                         93.3%, control 80.0%
=============================== =====================

The two failures stand in ``signoff/pending`` with their figures. The run
wrote the lane's row of ``runs/signoff.csv``.

3.3 Top sign-off
----------------

The top was taken to GDS at commit 7a25679 (``make final LEVEL=cancale_gcu
LANE_VIEWS=built``, with the lane as built above) and judged with
``signoff run signoff/cancale_gcu.toml --record -j 12``. A first start of
that run was stopped after LVS reported three lanes off their places in the
GDS; the GDS step was mended (runs/top_route.rst) and the run started again.
It took 25 min 43 s, most of it in DRC, and ended::

    SIGNOFF FAIL cancale_gcu (not signed off): 20 passed; failed: gatesim,
    structure, crossings, routing, antenna, drc, lvs, slack, electrical,
    levels; not applicable: frozen, rebuilt, faults, record

Its main figures are 264.2 mW of power with each lane at its own run's
48.35 mW, 0.221% of IR drop, 4,712 router violations and 554 DRC
violations, 46,767 placed cells with 828,736 um2 of cells, and 147,482
cells over both levels. The run wrote the top's rows of
``runs/signoff.csv``.

The top passes lock, design, size, placement, grid, bench, parasitics,
corners, equivalence, macros, clocks, constrained, exceptions, SDC,
coverage, power, IR and RTL. Its failures, each in ``signoff/pending`` with
its figures, come from three causes:

- Congestion at the spur's mouth and the cut-short routing: slack (-11.63 ns
  setup), electrical (371 slew and 155 capacitance misses), antenna (27
  nets) and routing.
- Clock insertion of about 4.3 ns against the planned 3.0 ns: the port
  output misses (-2.72 ns) and the unrepaired fill input hold (-4.79 ns).
- Configuration and bench items not yet written: the unread reg_wdata bits
  under [[allow]], the 104 crossings without an entry, and the lanes'
  protocol assertions in test mode (gate-level simulation).

3.4 Project checks
------------------

The checks that ``scripts/signoff.sh`` runs after the two sign-off runs
were run by hand with the same commands. Their results are listed below.

================================ ======= ==================================================
Command                          Result  Figures
================================ ======= ==================================================
``scripts/scan_shift.sh``        PASS    20 chains, 29,409 flops, all delivered, 308 s
``scripts/flat_timing.sh``       FAIL    setup -11.63 ns, hold -4.79 ns (func, slow);
                                         clk insertion 5.117 ns, skew 1.553 ns;
                                         11 lane budget checks missed (worst -1.100 ns); 66 s
``scripts/ir_sum.py``            PASS    VDD 0.37% (lane 0.15 + top 0.22), VSS 0.30%
``scripts/four_state.sh``        PASS    no unknown control output after reset
``scripts/fill_latency.sh``      PASS    5 cycles, limit 5
``make check-place``             PASS    every floorplan rule, at both levels
================================ ======= ==================================================

The commits after 9b0ad4d change ``route.tcl``, ``eco.tcl`` and ``gds.py``
with settings whose defaults keep the lane's behaviour, but the stages'
inputs are hashed by content, so the lane's route, ECO and final stages
will run again at the next ``make``; they were not rerun here.
