========================
Run Record: make signoff
========================

1 Run
=====

``make signoff`` was run at commit 9b0ad4d in the working build folder, so
the lane's flow stages were already up to date. It brought the lane to GDS
and its views (1 s), started the lane's full sign-off run, and began the
top's flow beside it. The top's flow was stopped after 908 s at global
routing, which left 3,993 congested gcells around the spur's mouth
(runs/top_route.rst). The top was then taken to GDS with a cut-short
detailed route and no ECO round, and its sign-off run and the project's
checks were started by hand with the commands that ``scripts/signoff.sh``
runs. Every figure below names the command that gave it.

2 Lane sign-off
===============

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

3 Top sign-off
==============

TOP_SIGNOFF

4 Project checks
================

CHECKS
