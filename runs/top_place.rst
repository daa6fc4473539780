=====================================
Run Record: Top Placement, First Pass
=====================================

1 Run
=====

``make place LEVEL=cancale_gcu THREADS=4`` from a clean build folder, after
row setup was widened to one row every 10 cycles. The lanes are fixed macros
from placed-stage views of the lane (abstract LEF and Liberty written one
corner per session, with the lane's clock insertion set to zero to match its
ideal clocks). The top's scan chains are not stitched. The stage times were 21 s
for synthesis, 11 s for the lane views, 2 s each for the floorplan and grid
and 157 s for placement.

2 Outline
=========

The outline was derived from the measured cell area at 55%. The top
synthesized to 36,257 cells after buffer removal, against an estimate of
13,000; row setup alone is 21,740 cells before buffer removal. The band
therefore grew from the planned 350 um to 518 um. The resulting outline is
given below.

============ ========================
Die          2,803.68 x 2,944.62 um
Aspect       1.05
Lane         1,342.08 x 1,213.38 um
Band height  517.86 um
Spur width   119.52 um
Channels     39.84 um
============ ========================

3 Result
========

The band and spur are at 59.9% after placement repair (733,810 of
1,224,352 um2), 54.7% over all rows. Setup at the slow corner in the
functional mode, ideal clocks, is listed by unit below.

============================ ============= ===========================================
Unit                         Worst slack   Example path
============================ ============= ===========================================
``u_patch_store``            -0.190 ns     ``g_sram[2]/A_DOUT[1]`` to ``setup_data[97]``
``u_miss_arbiter``           +0.076 ns     ``busy_in[14]`` to ``map_tile[5]``
``u_row_setup``              +0.231 ns
port to ``u_merge``          +0.757 ns     ``pix_ready``
into and out of the lanes    >= +3.07 ns
============================ ============= ===========================================

TNS is -1.54 ns over 25 endpoints, all on the eastern patch SRAM pair's read
data, which travels from the band's east end to row setup at the centre after
a 5.6 ns read. The plan clocks the patch SRAMs about 0.4 ns early at the
clock tree stage, as in the lane, which covers this. Hold before repair is
-0.47 ns on the patch SRAM inputs. The shift mode has +19.0 ns setup and
+0.29 ns hold.

``signoff run --early`` on the synthesized netlist gave SIGNOFF PARTIAL with
lock, sdc, constrained and exceptions passing in both modes.
``make check-place LEVEL=cancale_gcu`` fails on 13,290 unconstrained scan
pins, because the top's chains are not stitched.

4 Scan stitched
===============

A later run stitched the top's four chains after global placement: three of
2,185 flops on ``clk`` and one of 90 on ``reg_clk``, each synchronizer first
stage mid-chain. ``make check-place LEVEL=cancale_gcu`` then passed. Setup WNS
was -0.206 ns (TNS -1.091 ns) in the functional mode and +18.66 ns in shift,
with shift hold at +0.289 ns. The worst functional paths were still the patch
SRAM reads. The scan enable tree added about 1,240 buffers (1.3% of cell
area), because of the cells' fanout limit of 8.

5 Row setup's next patch table and the outline
==============================================

Row setup took a next patch table and its jump datapath (commit 480ba28), and
the top's synthesis grew from 39,893 to 56,595 cells (row setup 21,876 to
38,708). Once the synthesis buffers were removed the top held 846,993 um^2 of
standard cells. At the starting utilization of 55% the floorplan derivation
needs a band of 635.04 um and a die of 2,752.80 x 3,016.44 um, where the frozen
outline is 2,752.80 x 2,910.60 um::

    Error: floorplan.tcl, 21 floorplan: frozen outline 2752.80 x 2910.60 um
    does not hold 2752.80 x 2997.54 um

(the figure of the first version of the table, commit ffcb222). Two trials
followed, both with placed-lane views (``LANE_VIEWS=placed``), through global
routing (``ROUTE_GLOBAL_ONLY=1`` for the second of each).

In the frozen outline (commit 29b9664, floorplan allowed to 70%) the band and
spur started at 67.8% of their rows and held 73.1% after placement repair;
global placement raised its target density to 0.77 and the timing-driven
passes to 0.82. Setup at placement was +0.035 ns with ideal clocks. Global
routing did not converge in its 40 congestion iterations::

    Metal2          228164        176001           77.14%    1 /  4 /  8206
    Metal3          298049        241070           80.88%    6 /  1 / 27100
    Total          1329954        791610           59.52%   21 / 20 / 39579

Of the 19,124 congested gcells, 780 lie in the band (most at x = 800 to 1,200
um, over row setup, where the band held 0.77 to 0.87 of its area in cells, and
at the east end, x = 2,400 to 2,750 um, under the pixel outputs) and the rest
over the lanes, where the router had pushed detours into gcells of no
capacity. With the Metal2 and Metal3 adjustments lowered from 0.40 and 0.35
to 0.20, the overflow was 25,270, 1,158 of it in the band. The placed-lane
views' hold repair at the tree stage (1,448 buffers on lane scan inputs, an
artefact of their zero insertion) moved cells by up to 243 um in that dense
band before routing.

The derived outline (2,752.80 x 3,016.44 um, band 635.04 um, commit 0251a36's
setting, same netlist) placed at 54.2% of the rows with +0.004 ns setup, read
-0.067 ns setup and +0.100 ns hold after the tree stage, and global routing
ended with no overflow (Metal2 58.4%, Metal3 52.0% of their derated
capacity). The top therefore takes the derived outline. Its die area,
8,303,656 um^2, is 3.6% over sign-off's goal of 8,012,300 um^2 for the outline
of the RTL freeze, which the top now misses.

Not checked in these trials: detailed routing, extraction and sign-off. The
lane views were the placed lane's, with zero insertion delay.

6 Two-bit jumps and the outline
===============================

Row setup's jumps of two coefficient bits a cycle (commit 5222cac) keep a
carry vector beside each of the six jump sums and widen the adders into
compressor trees. In the synthesis of commit 0ea6c2b row setup has 43,438
cells and 4,598 flip-flops (38,543 and 4,363 in release 1.4), and the top
holds 895,508 um^2 of standard cells once the synthesis buffers are removed
(848,793 um^2). Commit fd5b117 writes one assignment of the change in a form
that Icarus Verilog accepts, and its synthesis gives 43,297 cells in row
setup and 894,878 um^2, which needs the same band. A top trial on release
1.4's lane views, with the RTL of the first version of the change, stopped
at the floorplan::

    Error: floorplan.tcl, 21 floorplan: frozen outline 2752.80 x 3020.22 um
    does not hold 2752.80 x 3050.46 um

The band for the cells is now 666.85 um (666.43 um at fd5b117), 177 rows, and ``die_size`` follows
the derivation to 2,752.80 x 3,050.46 um (8,397,306 um^2, 4.8% over the die
area goal of the frozen outline). The placement of the top trial of commit
0ea6c2b is listed below against release 1.4's.

========================= ================= =================
Figure                    Release 1.4       Trial of 0ea6c2b
========================= ================= =================
Die                       2,752.80 x        2,752.80 x
                          3,020.22 um       3,050.46 um
Cells after placement     55,702            58,330
Cell area                 927,387 um^2      964,080 um^2
Utilization of the rows   55.2%             54.7%
Setup WNS, ideal clocks   +0.029 ns         +0.074 ns
Hold WNS, ideal clocks    -0.471 ns         -0.480 ns
========================= ================= =================

The jump paths were the worst at release 1.4's placement (+0.029 ns, from
the jump direction register through the line selectors to a table word).
In the trial the worst path runs from the tile request valid register to
the tile request register (+0.074 ns), and the next ones from the row
counter into the seed engine's registers (+0.075 ns). No jump path is among
the 120 worst paths of the placement report.
