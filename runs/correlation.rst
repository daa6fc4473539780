================================
Run Record: Estimate Correlation
================================

1 Method
========

Every stage writes the setup slack of its 1,000 worst endpoints, one path
each (``report_endpoint_slacks`` in ``flow/scripts/timing.tcl``):
placement, the clock tree, global route, the routed design's extraction
before the ECO round, the ECO round's own estimate after its repair, and the
extraction after the ECO round. ``scripts/correlation.py`` joins them on the
endpoint names and compares each stage with the extraction before the ECO
round, over the 200 worst extracted endpoints that every stage lists. It
fails on a missing or empty list or an unparsed line.

2 Lane, release run
===================

The table below is the script's output for the lane of the release run
(runs/make_signoff.rst, section 1), slow corner, func mode.

================ ========= ========= ========= ========= ======
Stage            Worst     Mean      Offset    Spread    r
================ ========= ========= ========= ========= ======
placement        +0.040    +0.866    +0.673    0.460     0.44
clock tree       +0.020    +0.746    +0.554    0.344     0.66
global route     -0.437    +0.398    +0.205    0.319     0.72
extracted        -1.050    +0.193    0         0         1.00
ECO repair       -0.080    +0.781    +0.588    0.476     0.26
after ECO        -0.639    +0.620    +0.428    0.371     0.61
================ ========= ========= ========= ========= ======

Offset is the mean of the stage's slack less the extracted slack on the same
endpoints, spread its standard deviation, and r the correlation with the
extracted slack. Global route reads 0.2 ns better than extraction on
average, with 0.32 ns of spread. The ECO round's estimate, with the nets it
changed estimated from placement (section 4), still reads 0.59 ns better
than the result of its own reroute on those endpoints. The design's worst
extracted endpoint before the ECO round, -4.786 ns
(``seed_data_q[5]`` to ``u_stepper.row_sy[0][3]``), is not in the
200, since global route did not list it among its 1,000 worst: two nets on
that path read short at global route and came out at 0.23 and 0.28 pF after
detailed routing.

2.1 Top, release run
--------------------

The same comparison for the top of the release run is listed below.

================ ========= ========= ========= ========= ======
Stage            Worst     Mean      Offset    Spread    r
================ ========= ========= ========= ========= ======
placement        +0.129    +1.145    +0.486    0.588     0.83
clock tree       -0.648    +0.954    +0.295    0.287     0.98
global route     -0.875    +0.731    +0.072    0.164     0.99
extracted        -1.159    +0.659    0         0         1.00
ECO repair       -0.075    +0.825    +0.165    0.433     0.91
after ECO        -0.076    +0.832    +0.173    0.430     0.91
================ ========= ========= ========= ========= ======

At the top, global route follows extraction closely (0.07 ns of offset,
0.16 ns of spread). The ECO round, which keeps the default parasitics
source at the top, read -0.075 ns after its repair and the design -0.635 ns
after its reroute; the worst endpoints then were the enables of the row
setup seed clock gate copies, which are not among the 200 common endpoints.

3 Clock estimates
=================

On the lane of commit e9d3444, the register clock arrivals of one tree were
compared with the placement estimate and with the extraction of the routed
design, both with the SDC's driving cell on the clock port:

===================================== ======== ======== ========
Parasitics (same tree)                Mean     Min      Max
===================================== ======== ======== ========
placement estimate (kit's clock RC)   1.945    1.776    2.180
extracted, routed                     2.007    1.820    2.279
===================================== ======== ======== ========

The estimate reads the clock 0.06 ns early. Lower clock wire values only
moved it further away (1.85 ns at Metal4's resistance and capacitance), so
the kit's clock RC is kept. The lane's timing view gives a mean of 1.54 ns
for the same tree because it is written without the driving cell, which
adds 0.26 ns at the port.

4 ECO parasitics source
=======================

The source experiment is in runs/lane_route.rst, section 11.3.

5 Clock arrival by sink group
=============================

The tree stage writes the slow-corner clock arrival of every register and
macro clock pin on its placement estimate, and the clock ECO stage writes it
on the routed database's extraction before its first round and after its
last (``write_clock_arrivals`` in ``flow/scripts/timing.tcl``).
``scripts/clock_correlation.py`` joins the three files by pin and lists them
by sink group: SRAM taps, lane clock pins, each early port branch (from the
tree stage's own lists of their registers), the filter's bank read registers
and the other registers. It fails on a missing or empty file or an unparsed
line, and it was seen to fail on a file with a line added that is not a
pin and an arrival. All figures are in the stages' terms, with the SDC's
driving cell on the clock port.

The table below is its output for the lane trial of commit c0719d5 (Run
Record: Lane Clock Tree and Routing, section 14), in ns. Offset is the
routed arrival less the tree stage's, per pin.

=========================== ====== =============== =============== ====== ====== ====== ===============
Group                       Sinks  Tree stage      Routed          Offset Min    Max    After clock ECO
=========================== ====== =============== =============== ====== ====== ====== ===============
SRAM taps                   8      1.564 to 1.689  1.532 to 1.767  +0.060 -0.062 +0.153 1.750 to 1.785
filter bank read registers  120    1.849 to 2.134  1.973 to 2.274  +0.109 -0.037 +0.182 2.076 to 2.257
registers                   5,571  1.846 to 2.213  1.924 to 2.350  +0.047 -0.116 +0.191 2.061 to 2.290
=========================== ====== =============== =============== ====== ====== ====== ===============

The same for the top trial of commit 5a97bb7 (Run Record: Top Clock Tree
and Routing, section 10.11), on release 1.3's lane views, is listed below.

=========================== ====== =============== =============== ====== ====== ====== ===============
Group                       Sinks  Tree stage      Routed          Offset Min    Max    After clock ECO
=========================== ====== =============== =============== ====== ====== ====== ===============
SRAM taps (patch)           4      3.081 to 3.182  2.692 to 2.870  -0.338 -0.398 -0.269 2.726 to 2.790
lane clock pins             4      1.988 to 2.006  1.597 to 1.621  -0.392 -0.401 -0.384 1.585 to 1.603
pixel stream branch         122    3.222 to 3.260  2.869 to 2.899  -0.357 -0.366 -0.349 3.027 to 3.100
registers                   6,413  3.150 to 3.943  2.667 to 3.448  -0.445 -0.918 -0.190 2.768 to 3.271
tile request branch         20     2.880 to 2.884  2.471 to 2.476  -0.408 -0.409 -0.408 2.844 to 2.855
=========================== ====== =============== =============== ====== ====== ====== ===============

In the lane the estimate and the routed clock differ by -0.12 to +0.19 ns
from pin to pin, with the filter's bank read registers the most
optimistic. The tree stage's own spread (0.37 ns of registers) is already
most of the routed one (0.43 ns): the leaf balance targets the 90th
percentile and delays only early leaves. At the top every sink behind the
trunk is routed about 0.4 ns earlier than estimated (40 to 50 ps for each
400 um trunk stage), so a branch built to an absolute arrival, as the port
branches are, lands early by that much; the registers' spread differs more
(offsets -0.92 to -0.19 ns), since the tree stage's leaf balance delayed
leaves whose wires the estimate read short. A tree change can therefore be
judged on the tree stage for the lane's registers to about +-0.15 ns, and
for the top's branches once 0.4 ns is allowed for the trunk. Two top
registers (``u_miss_arbiter.pend_id[3][1]`` at 2.768 ns and
``u_miss_arbiter.fill_beat`` at 2.845 ns) hang on nets that also drive
buffers, which the clock ECO stage does not trim.
