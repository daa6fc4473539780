=============================
Cancale-GCU Integration Notes
=============================

1 Block
=======

``cancale_gcu`` is placed in a chip as one hard macro of 2,752.80 x
3,050.46 um (8.397 mm2) in IHP SG13G2. It contains four placements of the
hardened lane ``gcu_lane`` and four patch SRAMs. The chip sees its outline,
its 405 signal pins on the four edges and its VDD and VSS straps on
TopMetal2. It has two clocks, ``clk`` at 7.14 ns and ``reg_clk`` at 40 ns,
which are asynchronous to each other, and one supply domain. The ports,
registers and protocols are given in Cancale-GCU Interface, and the
floorplan in Cancale-GCU Specification, section 10.

The outline, pins, straps and measured figures below are those of the make
signoff of commit 28eb47c (Run Record: make signoff, section 1.12). In that
run the lane is signed off (SIGNOFF PASS). The top passes every sign-off
group except its die area goal. Its outline covers 8,397,306 um2, 4.8% more
than the 8,012,300 um2 of the outline fixed at RTL freeze, and this miss is
listed as pending. The top's verdict is therefore SIGNOFF OPEN, and the
block is not signed off. Flat timing and the project's own checks pass.
``signoff run --release`` allows no pending item, so the run is not a
release. The last release is release 1.4, commit 1b527b7 (Run Record: make
signoff, section 1.9). The open items are listed in the README, section Open
items, and the results that these notes leave out in its section Targets
and results.

2 Outline and pin sides
=======================

2.1 Outline
-----------

Coordinates are in um with the origin at the southwest corner of the die, in
the macro's R0 orientation. The core area is the whole die. The regions are
listed below.

================ ========= ==================== ==================== ====================================
Region           Placement Lower left           Upper right          Contents
================ ========= ==================== ==================== ====================================
``u_lane0`` NW   MX        (0.00, 1,859.76)     (1,316.64, 3,050.46) Lane, pin edge south
``u_lane1`` NE   R180      (1,436.16, 1,859.76) (2,752.80, 3,050.46) Lane, pin edge south
``u_lane2`` SW   R0        (39.84, 0.00)        (1,356.48, 1,190.70) Lane, pin edge north
``u_lane3`` SE   MY        (1,396.32, 0.00)     (2,712.96, 1,190.70) Lane, pin edge north
Band             top       (0.00, 1,190.70)     (2,752.80, 1,859.76) Register port, patch SRAMs, row
                                                                     setup, miss arbiter, merge
North spur       top       (1,316.64, 1,859.76) (1,436.16, 3,050.46) Fill and tile request registers
West channel     top       (0.00, 0.00)         (39.84, 1,190.70)    Clock trunk
Middle channel   top       (1,356.48, 0.00)     (1,396.32, 1,190.70) Scan wiring
East channel     top       (2,712.96, 0.00)     (2,752.80, 1,190.70) Routing only
================ ========= ==================== ==================== ====================================

The four patch SRAMs (596.48 x 118.78 um) stand in the band in two facing
pairs, SRAMs 0 and 1 at x = 39.84 um and SRAMs 2 and 3 at x = 2,116.48 um.
The upper SRAM of each pair spans y = 1,740.98 to 1,859.76 um and the lower
one y = 1,190.70 to 1,309.48 um. The band between the two SRAMs of a pair is
the pin channel of the register port (west) and of the pixel stream (east).

2.2 Pin sides
-------------

Every pin is a rectangle 0.2 um wide and 1.0 um deep against the die edge.
The pins of a group are spread evenly over the group's span, with their
centres on the routing tracks (0.48 um across, 0.42 um up), and neighbouring
pins alternate between the edge's two layers. The groups are listed below
with the range of their pin centres. Bus bits run in ascending order.

===================== ===== ================================== ===== ============== ==============================================
Group                 Edge  Pin centres (um)                   Pins  Layers         Order
===================== ===== ================================== ===== ============== ==============================================
Fill and tile request north x 1,321.92 to 1,430.88, y 3,049.96 153   Metal2, Metal4 West to east: ``fill_valid``, ``fill_id``,
                                                                                    ``fill_data``, ``tile_req_valid``,
                                                                                    ``tile_req_ready``, ``tile_req_id``,
                                                                                    ``tile_req_tile``
Pixel stream          east  y 1,316.28 to 1,734.18, x 2,752.30 123   Metal3, Metal5 South to north: ``pix_valid``, ``pix_ready``,
                                                                                    ``pix_last``, ``pix_data``
Register port         west  y 1,317.12 to 1,733.34, x 0.50     85    Metal3, Metal5 South to north: ``reg_clk``, ``reg_rst_n``,
                                                                                    ``reg_req``, ``reg_we``, ``reg_addr``,
                                                                                    ``reg_wdata``, ``reg_ack``, ``reg_rdata``
Scan and test         south x 1,361.76 to 1,391.04, y 0.50     42    Metal2, Metal4 West to east: ``scan_en``, ``test_mode``,
                                                                                    ``scan_in``, ``scan_out``
Core clock            south x 20.16, y 0.50                    1     Metal4         ``clk``
Core reset            south x 22.08, y 0.50                    1     Metal2         ``rst_n``
===================== ===== ================================== ===== ============== ==============================================

Each span is the gap between two blocks less their 5 um halos. The north
group lies at the end of the spur between ``u_lane0`` and ``u_lane1``, the
east and west groups between the two SRAMs of a pair, and the scan group in
the middle channel. The clock and the core reset are at the foot of the west
channel, beside the chip's clock generator. The north and south groups
place a pin every 0.72 and 0.71 um, which is one pin on each layer about
every three tracks. The chip's wires must therefore reach them on both
layers.

3 Pins and port budgets
=======================

Port delays are referenced to the block's clock pin, and the block's clock
insertion delay is inside them. Every input is timed as driven by an
``sg13g2_buf_4`` and every output as driving 30 fF, with 5% on-chip variation,
0.21 ns of setup uncertainty and 0.05 ns of hold uncertainty. An input delay
is the time that the chip takes from the clock edge at this pin to the input
pin, and an output delay is the time that the chip needs from the output pin
to its capturing register. The budgets by interface and mode are listed below.

============= ========================================== ======= ============ ============ ============
Interface     Ports                                      Clock   ``func`` in  ``func`` out ``shift``
                                                                 min/max (ns) min/max (ns) min/max (ns)
============= ========================================== ======= ============ ============ ============
Fill          ``fill_valid``, ``fill_id[2:0]``,          clk     0 / 3.2                   0 / 16
              ``fill_data[127:0]``
Tile request  ``tile_req_ready``                         clk     0 / 3.2                   0 / 16
Tile request  ``tile_req_valid``, ``tile_req_id[2:0]``,  clk                  0 / 3.2      0 / 16
              ``tile_req_tile[15:0]``
Pixel stream  ``pix_ready``                              clk     0 / 2.9                   0 / 16
Pixel stream  ``pix_valid``, ``pix_last``,               clk                  0 / 2.9      0 / 16
              ``pix_data[119:0]``
Register port ``reg_req``, ``reg_we``,                   reg_clk 0 / 20                    0 / 16
              ``reg_addr[15:0]``, ``reg_wdata[31:0]``
Register port ``reg_ack``, ``reg_rdata[31:0]``           reg_clk              0 / 20       0 / 16
Scan          ``scan_in[18:0]``, ``scan_out[18:0]``      clk     path at most path at most 0 / 16, both
                                                                 7.14         7.14         clocks
Scan          ``scan_in[19]``, ``scan_out[19]``          reg_clk path at most path at most 0 / 16, both
                                                                 7.14         7.14         clocks
Test          ``scan_en``, ``test_mode``                 clk     held at 0                 held at 1
Resets        ``rst_n``, ``reg_rst_n``                   own     asynchronous              held at 1
============= ========================================== ======= ============ ============ ============

``reg_wdata[31:30]`` are not read by any register. The measured port results
are listed below. They come from the slack group of the top's sign-off run,
which times the top's layout with the lanes' timing views, and from flat
timing of both final netlists (``scripts/flat_timing.sh``). The top's slack
group passes in both modes at every corner, so every budget of the table
above is met.

====================================== ===================== =============================================
Check                                  Result                Note
====================================== ===================== =============================================
Outputs, setup, ``func``, slow corner  +0.00868 ns           Worst at ``tile_req_valid``
Inputs, setup, ``func``, slow corner   +0.033 ns             Worst from ``scan_in[16]``, to an antenna
                                                             diode. Fill inputs +0.141 ns,
                                                             ``pix_ready`` +0.564 ns
Hold, every endpoint, ``func``, fast   +0.06691 ns           Inputs and outputs included
``shift``, setup and hold              met                   Every corner
Flat timing, both levels, setup        +0.009 ns             ``func``, slow corner
Flat timing, both levels, hold         +0.067 ns             ``func``, fast corner
====================================== ===================== =============================================

The tile request outputs can stand 2.95 ns of insertion to their registers at
the slow corner (Cancale-GCU Specification, section 7.3). Those registers
hang on an early branch of the clock tree, trimmed on the routed clock to
that limit, so these outputs keep the least setup margin of the block. The
margin of ``tile_req_valid`` depends on how the ECO stage repairs these
outputs in a given run (README, Open items).

4 Clocks and resets
===================

4.1 Clocks
----------

The clocks are listed below with their insertion and skew at the slow
corner, measured by flat timing over both levels (``scripts/flat_timing.sh``).

=========== ============== ========== =========== ========================= =================================
Clock       Pin            ``func``   ``shift``   Insertion                 Skew
=========== ============== ========== =========== ========================= =================================
``clk``     (20.16, 0)     7.14 ns    40 ns       3.563 ns                  0.589 ns, limit 0.6 ns
``reg_clk`` (0, 1,317.12)  40 ns      40 ns       0.695 ns                  0.031 ns
=========== ============== ========== =========== ========================= =================================

The requirements limit the insertion to 5.1 ns and the skew to 0.6 ns, which
Cancale-GCU Specification, section 7.1 shares between the levels. Flat timing
counts the skew over every flip-flop and SRAM clock pin of both levels, at the
mean of early and late arrival. The tile request and pixel stream output
registers hang on early branches of their own, planned at 2.95 and 3.03 ns
(Cancale-GCU Specification, section 7.3). The tile request registers' output
delay and the skew window hold together only while the mean flip-flop
arrival is at most 3.425 ns. The top's sign-off configuration lists the 20
tile request registers as a timing offset, so sign-off's port register check
does not hold them to the mean arrival, and flat timing measures the skew
window over them.

The chip's clock tree must treat ``clk`` as a sink balanced with the chip's
registers on the far side of the fill, tile request and pixel ports, because
the block's own insertion is already inside its port budgets. The two clocks need no phase relation. The only paths
between them are the register port's flags, which cross through two-flop
synchronizers and are bounded to one ``clk`` period in ``func`` and to 40 ns
in ``shift``, with no hold check.

4.2 Resets
----------

``rst_n`` resets the core domain and ``reg_rst_n`` the register port domain.
Both are active low. Each asserts asynchronously and releases after two
rising edges of its own clock inside the block, and the chip can drive it
without relation to the clocks. Each must be held low for at least two
cycles of its own clock. The path from each pin to its synchronizer is timed
within one period of its own clock (7.14 ns and 40 ns), with no hold check.
The effect of each reset alone (Cancale-GCU Specification, sections 8.2 and
8.3) is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - Registers reset
     - Every ``clk`` register: row setup, the miss arbiter, the merge, the
       lanes, the core side of the register port, the register map and the
       shadows
     - The register side of the register port only
   * - Stripe
     - Stops. ``pix_valid`` falls at once and the stream ends without
       ``pix_last``.
     - Continues
   * - Tile requests and fills
     - ``tile_req_valid`` falls at once, outstanding requests are
       forgotten and the next id is 0. Fill beats are ignored during the
       reset.
     - Not affected
   * - Register access
     - ``reg_ack`` is held low while the register side sees the core in
       reset. A waiting access is served in full afterwards.
     - ``reg_ack`` falls at once. An interrupted write may or may not have
       been performed, and a read is lost.
   * - Patch SRAMs
     - Keep their contents
     - Keep their contents

The memory that answers the tile request port and the sink of the pixel
stream must be reset with the core, so that no fill beat of a request issued
before a core reset arrives after it (Cancale-GCU Interface, section 3.2).
A START held through a core reset meets the reset settings and is refused.

5 Scan and test mode
====================

The block has 20 scan chains, four in each lane and four of the top, as
listed below (Cancale-GCU Interface, section 7).

============================== =========================== ===========
``scan_in`` / ``scan_out``     Chains                      Clock
============================== =========================== ===========
[15:0]                         Four in each lane, lane k   ``clk``
                               on bits 4k to 4k + 3
[18:16]                        Top                         ``clk``
[19]                           Top                         ``reg_clk``
============================== =========================== ===========

The chains shift with ``scan_en`` and ``test_mode`` high, both clocks at
40 ns and both resets held high, and each chain shifts on the rising edge of
its own clock. No chain mixes clock domains. In ``shift`` every port is
timed at 0 to 16 ns against its clock, and the scan ports against both
clocks. A shift through all 20 chains of the assembled block delivered its
pattern on every chain, 30,902 scan flip-flops in all
(``scripts/scan_shift.sh``).

In functional use the chip must hold ``scan_en`` and ``test_mode`` at 0.
``test_mode`` may change only while ``rst_n`` and ``reg_rst_n`` are both low,
and a change at any other time leaves the block unspecified until both
resets have been asserted. In ``test_mode`` the reset synchronizers and the
lanes' reset registers are bypassed and the resets act straight from their
pins. While ``scan_en`` is high the SRAM enables are held off, so the patch
store and the lane banks keep their contents through a shift. The SRAMs'
BIST inputs are tied inactive, and the block gives the chip no memory test
access.

Only ``func`` and ``shift`` are timed. A capture cycle (``scan_en`` low with
``test_mode`` high) is not a timed mode, and no test patterns are produced
for the block.

6 Supply connection
===================

6.1 Supply pins
---------------

The block has one supply domain, with the nets VDD and VSS. Its supply pins
are horizontal TopMetal2 straps 12 um wide that run the whole width of the
die, 61 of VSS and 60 of VDD. They are placed as listed below.

======= ========================= ===========================
Net     Strap centres (um)        Straps
======= ========================= ===========================
VSS     y = 25 + 50 k             k = 0 to 60 (25 to 3,025)
VDD     y = 50 + 50 k             k = 0 to 59 (50 to 3,000)
======= ========================= ===========================

TopMetal2 is the top metal, so the chip cannot reach the straps from above.
The chip's grid joins them at the west and east edges, where every strap
ends at the die boundary, either by continuing its own TopMetal2 straps
across the boundary at the same height and width or by joining each strap
end to a ring.

Inside the block the band, spur and channels carry Metal1 rails and vertical
TopMetal1 straps 2.2 um wide, every 50.24 um for each net, and Metal5 straps
cross the patch SRAMs' Metal4 supply pins. Over each lane the TopMetal2
straps only drop vias onto the lane's own TopMetal1 supply pins (2.2 um wide,
every 75.6 um for each net). The Metal1 rails of the rows in the band and in
the west and east channels end at the west and east edges, where they appear
as VDD and VSS pin shapes 0.16 um wide on Metal1. They are not feed points,
and the chip's own rows must stop short of the block so that no chip rail
touches them.

6.2 IR drop share
-----------------

The static IR drop limit is 3% a rail for the block, shared as 1.5% in the
lane and 1.5% in the top because the drops of the two levels add
(Cancale-GCU Specification, section 10.6). The drop of the chip's own grid
up to the straps is the chip's budget. The measured drops are listed below.
Each level's figure comes from its sign-off IR group at the typical corner
with the workload power, and ``scripts/ir_sum.py`` adds the two. Each level
stays within its 1.5% share.

====== ================== ================== ================== ==========
Rail   Lane               Top                Sum                Limit
====== ================== ================== ================== ==========
VDD    0.16%              0.16%              0.32%              3%
VSS    0.23%              0.20%              0.43%              3%
====== ================== ================== ================== ==========

Sign-off feeds each net over the whole length of its TopMetal2 pins, so
these figures leave out the drop along a strap from the points where the
chip feeds it. That drop is an estimate only. With the technology's 0.0145
ohm a square, a strap across the die is about 3.3 ohm. The estimate spreads
0.3 W at 1.2 V (0.25 A), more than the block's power given in the README,
section Targets and results, evenly over the 60 VDD straps. The middle of a
strap fed at both ends then sits about 1.7 mV (0.14%) from its ends, and a
strap fed at one end only drops about 6.9 mV (0.58%) at its far end. Either adds to the
figures above and stays within 3%.

7 Routing layers and keep-outs
==============================

The lanes route on Metal1 to Metal5. The top routes on Metal1 to TopMetal1
and never over a lane. Over each lane the top blocks Metal1 to Metal5,
except for a strip 1.5 um deep along the lane's pin edge, and TopMetal1 as a
whole. Its only wiring there is the TopMetal2 straps and their vias. Over
each patch SRAM it blocks Metal4, except for a 2 um strip along the SRAM's pin
edge.

The block's abstract is written with its occupied layers bloated into
obstructions, so the chip sees every layer that the block uses as blocked over
the block. The chip routes nothing across it. The chip reaches each signal pin
from outside the edge on the pin's own layer. The block keeps no margin inside
its edges, because its pins and rails reach the boundary. The chip places its
cells and rails a halo away from it.

8 Antenna at the boundary
=========================

At the start of routing the flow places one antenna diode
(``sg13g2_antennanp``) beside the first gate on the net of every signal
input. It also places one beside each lane input and beside each gate that a
lane output drives, because the lane's abstract carries no antenna values
either. Routing repairs the antenna rule with further diodes. The ECO stage
then runs up to three diode rounds on the routed wires, and a gate that they
leave over the rule gets an ``sg13g2_buf_8`` beside it, whose input ends the
long wire. Sign-off's antenna group passes at both levels.
``reg_wdata[31:30]`` drive no gate and have no diode. Every output is driven
by a standard cell, whose drain diffusion is on the pin's net.

The abstract carries no antenna values (no gate or diffusion area at any
pin), so the chip's antenna check sees nothing behind the block's pins and
does not check the chip's wires into them. The diode inside protects an
input only as far as its own area allows. Where the chip's wire into an
input is long, a diode of the chip's own beside the pin is the safe choice.

9 Views and corners
===================

``make handoff`` collects the views below from the databases and parasitics
that ``make signoff`` leaves, reads each one back, and lists them with their
checksums. It gives the lane's views as well as the top's, because the top's
netlist instantiates ``gcu_lane`` and its GDS contains the lane's layout.

On the databases of the make signoff of commit 28eb47c ``make handoff``
passes all 199 of its read-back checks, and its manifest lists
the 25 files with their checksums. The read-back counts an input
port whose net has no load, such as ``reg_wdata[31:30]``, as unloaded, as it
does a cell output.

============= ============================== ==========================================
View          Corners or modes               Source
============= ============================== ==========================================
GDS           one                            Final layout, with the lane's and the
                                             SRAMs' layouts merged in
LEF           one                            Abstract of the final database
Liberty       slow, typical, fast            Timing model of the final database in
                                             ``func``, with sign-off's parasitics
Netlist       one                            Final netlist, without fill and antenna
                                             cells
SPEF          slow, typical, fast            Sign-off's extraction
SDC           ``func``, ``shift``            The block's own constraints, and the
                                             lane's with its budget table
============= ============================== ==========================================

The corners are listed below. The SRAM library's fast models are at -55 C
and the cells' at -40 C.

======== ======== =================
Corner   Supply   Temperature
======== ======== =================
slow     1.08 V   125 C
typical  1.20 V   25 C
fast     1.32 V   -40 C (cells)
======== ======== =================

The Liberty views are written in ``func`` without the SDC's driving cells,
one corner a session. They carry no ``shift`` timing, so the shift mode at
the chip rests on the block's own sign-off in ``shift`` (section 5). Every
functional port's paths end at registers of the top, and their arcs do not
depend on the lane's timing model. The arcs of the scan ports run into the
lanes, rest on that model and are estimates. The netlist holds no antenna
diodes or fill cells, which the layout does.

10 What was run
===============

The constraints, the flow scripts, the specification, the README and the run
records were read for these notes. The measured figures of sections 3 to 6
and 9 were read from the reports of the make signoff of commit 28eb47c (Run
Record: make signoff, section 1.12). These are the slack group of the top's
sign-off run and the IR groups of both levels, flat timing, the scan shift,
the IR sum and the read-back of ``make handoff`` on that run's databases. The
verdicts of section 1 are those of the same run's sign-off reports. Its other
figures (cells, area, power, utilization and antenna repair) are given in
the README, section Targets and results, and were not read for these notes.

The die and core area, the 405 signal pins, the supply pins and straps on
TopMetal2, TopMetal1 and Metal1, the lane and patch SRAM placements, the
routing keep-outs and the placement blockages of sections 2, 6.1 and 7 were
read from the database of the top's grid stage of that run. They agree with
the rules of the top's floorplan, pin and grid scripts, from which the band,
spur and channel coordinates follow. The abstract itself was read only by
the hand-off's read-back (section 9).

The following were not run for these notes:

- Any chip-level check: timing with the Liberty views, antenna on the chip's
  wires, and the IR drop of the chip's grid or along the block's straps
  (section 6.2 gives an estimate only).
- Capture-mode timing and test pattern generation.

A simulation of ``gcu_reg_port`` alone in Icarus, outside the testbench,
withdraws a request and raises ``reg_req`` again before the block has finished
the withdrawn access. The register port ends the withdrawn access without
``reg_ack``, as Cancale-GCU Interface, section 2.1 requires, and performs the
next write. The testbench's resets test withdraws register accesses and
passes in the sign-off bench group of both levels. Patch accesses, which can
wait for row setup, were not tried in the simulation on its own. In the RTL
a withdrawn patch access ends in the same way once row setup lets it
through, so a host may withdraw a request at any time (Cancale-GCU
Interface, section 2.1).

The open items that bear on integration are the die area of the outline
(section 1), the small setup margin of the tile request outputs (section 3)
and the small margin of the clock skew to its limit (section 4.1). The
router can also leave a net open at a pin without a violation. The flow's
reconnect stage routes such nets again, and sign-off's LVS and parasitics
groups judge the result. The full list is in the README, section Open items.
