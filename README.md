# Cancale-GCU

Cancale-GCU is the keystone and curved-screen geometry corrector of a laser
projector controller, built in IHP SG13G2 for a 140 MHz core clock. It reads a
source frame from memory as 16 x 4 tiles of 30-bit RGB texels and writes the
corrected picture as 32-pixel stripes on a 120-bit pixel stream. The top level,
`cancale_gcu`, holds the register port, the patch store, row setup, the miss
arbiter and the merge. The lane partition, `gcu_lane`, is hardened once and
placed four times.

<img src="runs/cancale_gcu_gds.png" width="320" alt="cancale_gcu, the assembled block from its GDS, with the four lanes merged">

The picture is the assembled block, drawn from the top's GDS of the make
signoff of commit 28eb47c with the four lane layouts merged in place
(`scripts/gds_picture.py`).

## Status

The block is not signed off: the top misses the die area goal of the
specification (Open items). The verdicts below are those of the make
signoff of commit 28eb47c (Run Record: make signoff, section 1.12), run at
8 threads from a clean clone with an empty build folder and an empty HOME.

| Level | Verdict | Items not met |
|---|---|---|
| `gcu_lane` | SIGNOFF PASS, 28 passed | none |
| `cancale_gcu` | SIGNOFF OPEN, 28 passed | goals: die area 8,397,306 um2 against 8,012,300 um2 (4.8% over), pending |

Flat timing and the project's own checks pass in the same run. `signoff
run --release` fails on the open item, so the run is not a release; the
last release is release 1.4, commit 1b527b7 (Run Record: make signoff,
section 1.9). Later commits change only comments, documents, run records
and the reason text of the pending row, so their design and layout are
those of the run. Each stage's input hash covers its scripts' comments, so
a `make signoff` of a later commit builds both levels again.

## Targets and results

The table below gives each target of the requirements against the make
signoff of commit 28eb47c. The last column names the part of that run that
measured it.

| Target | Required | Measured | Run |
|---|---|---|---|
| Pixel rate, workload stripe, fills included | >= 2.0 pixels per cycle | 2.0105 (edge stripe with X_OFFSET 63 starting on the last row of patch row 0, 7,640 cycles), the lowest of 25 stripes at ten positions in the patch grid, the edge stripe at its first position and at PATCH_ROW 3 of 480 x 135 patches started at eight `clk` phases each (2.0637 and 2.0453 at every phase); the 256 x 135 and 512 x 135 patch positions 2.1189 to 2.1390, the aligned stripe 2.1649 | bench `test=workload`, sign-off's bench group |
| Core clock, slow corner, lane | 7.14 ns | setup +0.176 ns | sign-off |
| Core clock, fast corner, lane | hold met | hold +0.099 ns | sign-off |
| Core clock, top | 7.14 ns | setup +0.00868 ns (`tile_req_valid`), hold +0.06691 ns | sign-off |
| Flat timing with extracted parasitics | every target | setup +0.009 ns (func, slow); hold +0.067 ns (func, fast) | `scripts/flat_timing.sh` |
| Clock insertion / skew | <= 5.1 ns / 0.6 ns | 3.563 ns / 0.589 ns (clk, slow: from the pixel stream register `pix_data[119]`, 2.805 ns, to a `u_lane3` tile queue register, 3.394 ns, mean of early and late); reg_clk 0.695 ns / 0.031 ns | `scripts/flat_timing.sh` |
| Lane budgets on all four placements | every port | all pass; worst margin 0.125 ns (`u_lane2` `seed_data[49]` minimum, func, fast) | `scripts/flat_timing.sh` |
| Fill latency, port to farthest bank | <= 5 cycles | 5 cycles on every lane | `scripts/fill_latency.sh` |
| Starting utilization | 53% lane, 55% top regions | lane 53.2% at floorplan (sign-off's utilization figure 72.7%); top 54.1% of the band and spur rows at floorplan (891,502 of 1,646,454 um2), 58.3% after placement repair | lane: floorplan stage, sign-off; top: floorplan stage and check |
| Die area, outline fixed at RTL freeze | 8,012,300 um2 (2,752.80 x 2,910.60 um) | **missed**: 8,397,306 um2 (2,752.80 x 3,050.46 um), pending | top floorplan, sign-off's goals group |
| Aspect ratio | 1:1 to 1.25:1 | 1.108 (2,752.80 x 3,050.46 um) | top floorplan |
| Plain channels | <= 40 um | 39.84 um | floorplan check |
| Static IR drop, both levels added | 3% a rail | VDD 0.32% (lane 0.16 + top 0.16), VSS 0.43% (0.23 + 0.20) | `scripts/ir_sum.py` |
| Scan shift through every chain | every chain | 20 chains, 30,902 flops, all delivered | `scripts/scan_shift.sh` |
| Unknown control outputs after reset | none | none | `scripts/four_state.sh` |
| DRC, LVS and antennas | clean | clean at both levels | sign-off |
| Mutants | bar of the sign-off command | lane 29 of 30, top 27 of 30 (control 19 of 20) | sign-off |
| Lane cells and area | reported | 37,561 cells, 716,035 um2, 49.19 mW (the workload run of 25 stripes gives the activity) | lane sign-off |
| Top cells and area | reported | 64,583 cells, 1,089,397 um2, 270.1 mW (each lane counted at 49.19 mW) after the reconnect stage | flow; sign-off |

## RTL freeze and outline

The RTL is frozen at commit 3b84224. Later RTL changes need a reason from a
report, a review or a failing test. The outline that the starting
utilizations give for the frozen RTL, and the outline that they give for
the RTL as it stands, are:

| Level | Die at RTL freeze | Die now |
|---|---|---|
| `gcu_lane` | 1,316.64 x 1,190.70 um (1.568 mm2) | the same |
| `cancale_gcu` | 2,752.80 x 2,910.60 um (8.012 mm2) | 2,752.80 x 3,050.46 um (8.397 mm2) |

`die_size` in each level's `config.tcl` holds the outline. Row setup's next
patch table and two-bit jumps (RTL changes, below) take the top's cells to
891,502 um2 at the floorplan stage. The band follows the derivation at 55%
(Cancale-GCU Specification, section 10.4), which now gives 665.28 um,
136.08 um more than in the frozen outline; `die_size` keeps the band of
669.06 um derived for the cells of commit fd5b117, one row more. In the
frozen outline the next patch table alone started the top at 67.8% of the
band and spur rows and global routing overflowed (Run Record: Top
Placement, First Pass, section 5). Sign-off's die area goal keeps the
frozen outline's 8,012,300 um2, which the top misses by 4.8%.

RTL changes after the freeze, each with its reason:

| Commit | Change | Reason |
|---|---|---|
| 28dbf27 | The lane units' protocol assertions hold in functional mode only (each unit with assertions takes `test_mode`) | the top's gate-level simulation failed `test=run_writes`: in the bench's scan phase the top's scan chains shift arbitrary data into the lanes and `gcu_tile_cache`'s miss credit assertion fired. The lane's synthesized netlist is byte-identical. |
| aded15b | `gcu_reg_port`: a request that the host withdraws while its access is in flight ends without `reg_ack` (flag `withdrawn`) | a register port simulation on its own: a settings write withdrawn after one or two `reg_clk` cycles and followed one or two cycles later by a second write had the second write acknowledged and never performed, against Cancale-GCU Interface, section 2.1, which serves the next request once the withdrawn one is closed. With the change the second write is performed. The bench's `resets` run now withdraws register accesses and fails on the port before this change. |
| ffcb222, 480ba28 | `gcu_row_setup`: the next patch is loaded into a table of its own and jumped there to its X offset (and at START to its Y offset) while the rings send rows, and takes the place of a row step at the patch's last row; a jump of n shifts or row steps is one pass per line with binomial coefficients (Cancale-GCU Specification, section 2.3) | the bench's workload run, which measures the workload stripe at six positions in the patch grid, failed on the RTL of commit e30b7fa: 1.9473 and 1.8553 pixels a cycle at Y_OFFSET 75 and 120 of 256 x 135 patches and 1.9889 on 512 x 135 patches at X_OFFSET 13, because row setup sent no row while it applied X_OFFSET shifts and Y_OFFSET row steps at START and loaded and shifted each next patch. With the change the lowest of the six is 2.0562 (edge stripe) and the three read 2.1015, 2.0995 and 2.1236. The arithmetic is unchanged (every pixel matches the reference model). Row setup grew from 21,876 to 38,708 cells in synthesis, so the frozen outline no longer holds the top at 55% (Open items). |
| 4230669 | `gcu_lane_stepper`: both scales are clamped by `clamp_magnitude`, which decides the clamps on the inverted upper bits of a negative offset and increments only their six low bits, in place of the full 14- and 16-bit increment ahead of `clamp_scale` | every setup miss of the lane (11 endpoints, -0.253 ns at sign-off, lane trial of commit fc59cee, Run Record: Lane Clock Tree and Routing, sections 12.3 and 13) lay on the two clamps. `scripts/scale_clamp.sh` proves the new function equal to the frozen expressions for every offset; the lane trial of the change met setup at sign-off (+0.168 ns). |
| 5222cac, fd5b117 | `gcu_row_setup`: a patch's last row is sent without waiting for the next patch, and the rings wait for it before the swap (`SETUP_PEND`); the offset jumps form their sums two coefficient bits a cycle in carry-save form and add them to the line's words in one more cycle (Cancale-GCU Specification, section 2.3) | the bench's workload run failed on the RTL of commit 957c049 at the edge stripe's far positions: 1.9682 pixels a cycle with X_OFFSET 63 and the first row on the last row of patch row 0 (first tile request 524 cycles after START), 1.9478 with Y_OFFSET 1567 (363 cycles) and 1.9700 on the last row of a 480 x 135 patch (420 cycles). With the change the first requests come 255, 251 and 215 cycles after START. Every pixel still matches the reference model. Row setup grew from 38,543 to 43,297 cells in the synthesis of commit fd5b117, and the top's derived outline grew by 30.24 um in height (Open items). |
| 0ea6c2b | `gcu_miss_arbiter`: a released slot makes room for a hint, and is evicted without a waiting demand miss, only once it is settled (96 cycles after its last pin) or while no request waits and at most two are outstanding; the age divider is cleared at START (Cancale-GCU Specification, sections 5.3 and 5.4) | the same run's edge stripe at PATCH_ROW 3 of 480 x 135 patches fetched 9 and 11 tiles again at two of its eight START phases (1.9660 and 1.9485 on the RTL of 957c049, 1.9850 and 1.9672 after 5222cac). The tiles had been read by a leading lane and were evicted for hints while the head lane had still to read them (Run Record: Workload Throughput of the RTL, section 6). With the change no stripe of the run fetches a tile again, every start of a swept case takes the same cycles, and the lowest of the 25 stripes reads 2.0105. |
| 4bd427e | `gcu_miss_arbiter`: the four lanes' `miss_busy` vectors are ORed ahead of one busy input register of 16 flip-flops, in place of 64 per-lane registers whose outputs fed only that OR | sign-off's slack group failed at the top on the layout of commit 20706b3 (Run Record: make signoff, section 1.10): setup -0.009602 ns from the busy input register `busy_in[35]` through the slot summaries and the eviction start to `map_tile[4]`, with `busy_in[39]` driving 157 fF. Commit 0ea6c2b had put the settled and fill path tests on these paths. The change takes the OR and the fanout of 64 registers off them. The arbiter's behaviour is the same cycle for cycle: the top's bench, coverage and mutants groups pass with the same figures (lowest stripe 2.0105, survivors 4, 11, 24 and 90). |

## Building and testing

The project needs these installed tools: the `signoff` command (the
project's sign-off), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 and, for `make model` only, rumur. The IHP SG13G2 kit
is read from `$PDK_ROOT` and the flow platform from
`$FLOW_HOME/platforms/ihp-sg13g2`.

The test command, which `.ci/run` calls:

    make ci

It runs the sign-off groups lock, design, bench, coverage and mutants at both
levels, the four-state simulation and the fill latency measurement, the lane
through placement with its floorplan check, and the early sign-off checks of
both levels (the top's with the placed lane's views). A clean `.ci/run` of
commit c9e7a76 with an empty HOME passed in 9 min 47 s on an idle machine.
Other targets:

| Command | Does |
|---|---|
| `make signoff` | both levels to GDS, the full sign-off run of each, then the project's own checks (`scripts/signoff.sh`) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model-test` | the reference model's own checks |
| `make checks` | the four-state simulation, the fill latency measurement and the scale clamp proof |
| `make model` | the two protocol models (about five minutes, outside CI) |
| `make final views LEVEL=gcu_lane` | the lane to GDS and its timing views (`synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `clock_eco`, `eco`, `reconnect`, `final`, `views`) |
| `make final LEVEL=cancale_gcu` | the top to GDS, building the lane first; `LANE_VIEWS=placed` uses placed-lane estimates instead |

Make `build/` a link to a scratch folder before building. A stage reruns only
when the content of its inputs changes; the flow runs at 8 threads, which is
part of every stage's inputs.

### The project's own checks

Sign-off does not measure some targets of the requirements. These scripts do,
after the sign-off runs, and each has been seen to fail on a bad input
(`--bad-input` or a case under `tests/cases/`):

| Script | Checks |
|---|---|
| `scripts/flat_timing.sh` | both final netlists linked, each lane instance's parasitics read by path, at the slow and fast corners in both modes; clock insertion and skew over both levels; the lane budget table against every boundary path of all four lanes |
| `scripts/scan_shift.sh` | traces the 20 chains through both netlists and shifts a pattern through each in an Icarus simulation of the assembled block |
| `scripts/ir_sum.py` | the two levels' static IR drops added per rail, against 3% |
| `scripts/four_state.sh` | a four-state Icarus simulation of the idle block and one `short_a` stripe, in which no control output is unknown after reset and no data output is unknown while its valid is high |
| `scripts/fill_latency.sh` | fill latency in cycles from the port to each lane's bank |
| `scripts/scale_clamp.sh` | a SAT proof (Yosys) that the stepper's scale clamp, changed after the RTL freeze, gives the frozen RTL's scale for every 32-bit offset at both of its uses |
| `make check-place LEVEL=...` | utilization, outline, channels, macro orientation, pin sides and the keep-outs over the lanes |

## Hand-off views

`make handoff` (`scripts/handoff.sh`) gathers what chip integration needs
into `build/handoff/` from the databases that `make signoff` leaves, and
reads every view back with the tool that uses it. It builds no flow stage. A
missing database, or a view that does not come from the final database
being handed off, stops it with a message to run `make signoff`. The top's
own abstract and timing models are written there from the top's final
database, one corner a session, with sign-off's parasitics of that corner
and the functional SDC without its driving cells. `MANIFEST.txt` gives each
file's size and SHA-256 and the commit, and is written only when every view
has read back. `READBACK.txt` holds the results.

The views, with LEVEL `gcu_lane` or `cancale_gcu` and CORNER `slow`
(slow_1p08V_125C), `typ` (typ_1p20V_25C) or `fast` (fast_1p32V_m40C), are:

| View | File under `build/handoff` | Written by | Read back by |
|---|---|---|---|
| Lane layout | `gcu_lane/gcu_lane.gds` | `final` stage | KLayout: one top cell, every placed cell drawn, outline of the die |
| Top layout, lanes merged | `cancale_gcu/cancale_gcu.gds` | `final` stage (`gds.py` merges the lane) | KLayout: as above, and each of the four lane instances at its database box and orientation, with the lane's shapes under it and the same shape count on every layer as `gcu_lane.gds` |
| Lane abstract | `gcu_lane/gcu_lane.lef` | `views` stage | OpenROAD: class, size, pins and directions against the final database's ports, supply pins, obstructions |
| Lane timing model | `gcu_lane/gcu_lane_CORNER.lib` | `views` stage | OpenROAD and OpenSTA: operating point, pins against the ports, arcs by role, an arc into every output, `report_checks` through a wrapper; OpenSTA also times the top's netlist with it |
| Top abstract | `cancale_gcu/cancale_gcu.lef` | `flow/scripts/handoff_views.tcl` | as the lane's |
| Top timing model | `cancale_gcu/cancale_gcu_CORNER.lib` | `flow/scripts/handoff_views.tcl` | as the lane's |
| Final netlist | `LEVEL/LEVEL.v` | `eco` stage, without fillers and antenna diodes | OpenSTA: linked, ports against the database; its instances against sign-off's netlist |
| Netlist of the parasitics | `LEVEL/LEVEL_layout.v` | sign-off, from the layout (antenna diodes kept) | OpenSTA, with the SPEF |
| Parasitics | `LEVEL/LEVEL_CORNER.spef` | sign-off's extraction | OpenSTA: read on `LEVEL_layout.v` without a warning, every loaded net annotated |
| Constraints | `constraints/*.sdc`, `constraints/lane_budget.csv` | committed | OpenSTA: each mode at every corner on `LEVEL_layout.v`, with constrained paths |

The SPEF names the antenna diodes' pins, so it is read with
`LEVEL_layout.v`. The SDCs take their mode from the Tcl variable
`SIGNOFF_MODE` and propagate the clocks once `clock_tree_built` is 1. The
lane's SDC reads `lane_budget.csv` beside it and sources sign-off's
`/opt/signoff/sdc.tcl` for its port delays, so it reads only where the
signoff command is installed. The timing models are written in functional
mode only, and give the supplies VDD and VSS as plain input pins.
`scripts/handoff.sh --bad-input` reads broken copies of a finished
hand-off (a LEF pin and a Liberty pin renamed, a net renamed in a SPEF, the
lane cell emptied in the top's GDS) and fails on each. `--signoff DIR` takes
the sign-off netlists and parasitics from another folder.

`make handoff` ran on the databases of the make signoff of commit 28eb47c
after that run, from the same clone: all 199 read-back checks passed and
`MANIFEST.txt` was written (25 files). `scripts/handoff.sh --bad-input` on
the same hand-off failed on each of its bad inputs.

`make flat` runs `scripts/flat_timing.sh` alone on the netlists and
parasitics of the sign-off runs, with the same verdict as in `make signoff`.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog: `common/` wrappers and package, `lane/`, `top/` |
| `tb/` | top-level testbench, which also tests the lanes in place |
| `model/` | bit-exact reference model, case generator, protocol models |
| `tests/` | bench vectors written by `model/gen_cases.py`, and the own checks' benches and bad inputs |
| `constraints/` | SDC by mode, lane budget table, lane pin order |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and `flow.mk` |
| `scripts/` | the project's own checks and `signoff.sh` |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table, run records and layout pictures |

## Open items

In the make signoff of commit 28eb47c the lane is signed off and the top
fails only the die area goal, which `signoff/pending` lists with its
figure, so the block is not signed off. Each open item is listed below
with its cause; the figures are those of that run unless another run is
named.

- Top die area. The top's cells take 891,502 um2 at the floorplan stage.
  The outline of 2,752.80 x 3,050.46 um holds them at the starting
  utilization of 55% with one row to spare; its 8,397,306 um2 are 4.8% over
  sign-off's die area goal of 8,012,300 um2, which keeps the outline fixed
  at RTL freeze. Without the spare row the die would be 8,386,901 um2, 4.7%
  over. In that
  outline the next patch table alone started the top at 67.8% of the band
  and spur rows (73.1% after placement repair), and global routing ended
  with 39,579 overflow in a placed-lane trial, 25,270 with the Metal2 and
  Metal3 adjustments at 0.20 (Run Record: Top Placement, First Pass,
  section 5). No smaller row setup that keeps the pixel rate has been
  designed.
- Top setup margin. The top meets setup by 0.00868 ns at `tile_req_valid`,
  whose clock branch is set at 2.95 ns to keep the skew across both levels
  within 0.6 ns. The next endpoints are `scan_in[16]` to an antenna diode
  (+0.033 ns) and `tile_req_tile[2]` (+0.066 ns). Sign-off's path clocks
  `tile_req_valid` (resized to `sg13g2_sdfrbpq_2` in the ECO stage) at
  2.980 ns, takes 0.452 ns from clock to output and 0.281 ns through two
  `sg13g2_buf_16` to the pin. Its margin depends on how the ECO stage
  repairs these outputs in a given run.
- Clock skew margin. Flat timing reads 0.589 ns against 0.6 ns, from the
  pixel stream registers (2.805 ns) to the latest lane flip-flop (3.394
  ns). In the clock ECO stage's terms the tile request registers stand at
  2.951 to 2.963 ns and the earliest pixel register at 2.946 ns. The lane's
  flip-flops spread 0.203 ns after the lane's clock ECO stage, against the
  specification's 0.15 ns. The lane clock pins' arrival follows the
  trunk's routing, whose coupling the spacing rule on the trunk's nets
  holds down (Run Record: Top Clock Tree and Routing, section 10.16).
- Top clocks. Sign-off reads port skew 0.376 ns against 0.5 ns and clock
  slew 121.0 ps. The tile request output registers are resized to
  `sg13g2_sdfrbpq_2` in the ECO stage, since the stage before it bars
  flip-flops from resizing, and their clock leaf is then routed again (Run
  Record: Top Clock Tree and Routing, section 10.14). Sizing them before
  the clock tree has not been tried.
- Open nets after the ECO stage. The router can leave a net open at a pin
  that its wire passes by, with no violation. The reconnect stage finds
  such nets from the ECO stage's last extraction and routes them again.
  The ECO stage itself checks only for wires that start at no pin and nets
  with no wire, so its own timing reads such a net as connected. Why the
  router leaves the pin unvisited has not been read. The reconnect stage
  repeats the ECO stage's six lines that save the database and extract it
  in a session of its own, rather than sharing a procedure with it.
- The ECO stage's estimate scale (1.19 at the slow corner, 0.94 at the
  fast one) was measured on one top database, on one net in twenty, and
  the top's ECO alone uses it; the lane's ECO keeps the unscaled estimate.
  The scaled estimate still reads repaired paths better than their
  extraction (+0.060 ns after repair, +0.008 ns after the reroute).
- Pixel rate margin. The lowest stripe of the workload run, the edge stripe
  with X_OFFSET 63 starting on the last row of patch row 0, reads 2.0105
  pixels a cycle, 40 cycles inside the 7,680 that 2.0 allows. The settling
  age of 12 and the limit of two outstanding requests of the miss arbiter
  were chosen on the ten positions of the bench (Run Record: Workload
  Throughput of the RTL, section 6). The rate of other maps, such as the
  curved-screen warps, and of positions between the ten has not been
  measured.
- The ECO stage's free position search for antenna buffers skips cells
  that lie wholly outside its 40 um window, while a candidate site near
  the window's edge can reach past it. An antenna buffer can then overlap
  a cell by a site, as in one top trial (commit d167d0c), and the stage
  stops on its own placement check. This reading has not been tried on a
  database.
- Top DRC time. The top's main DRC deck runs for about 30 minutes and
  ends last of the top's sign-off groups, 2,214 s into the run. In one make
  signoff (commit d5327c7, a layout with 127 shorts) KLayout was killed in
  rule GFil.d at 10.5 GB after 7,748 s. The cause of the long runs has not
  been read.
- The four-state simulation runs the RTL through the idle block, one register
  read and one stripe of the `short_a` case (9 tile requests, 256 pixels),
  with no unknown output. In that stripe the tile cache's assertion that no
  tile is mapped in two slots fails on unknown hits in 1,618 samples, because
  the extent register also loads from the empty head, whose vertical scale is
  read from a row not yet written. `scripts/four_state.sh` passes over these
  reports only when the bench, judging the same hits, counts as many unknown
  samples and no double hit.
- Both levels are larger than their estimates: the lane's 64-entry pixel
  queue and the row setup sized for one row every 10 cycles.
