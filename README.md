# Cancale-GCU

Cancale-GCU is the keystone and curved-screen geometry corrector of a laser
projector controller, built in IHP SG13G2 for a 140 MHz core clock. It reads a
source frame from memory as 16 x 4 tiles of 30-bit RGB texels and writes the
corrected picture as 32-pixel stripes on a 120-bit pixel stream. The top level,
`cancale_gcu`, holds the register port, the patch store, row setup, the miss
arbiter and the merge. The lane partition, `gcu_lane`, is hardened once and
placed four times.

<img src="runs/cancale_gcu_gds.png" width="320" alt="cancale_gcu, the assembled block from its GDS, with the four lanes merged">

The picture is the assembled block, drawn from the top's GDS of the release
run with the four lane layouts merged in place (`scripts/gds_picture.py`).

The design is **not signed off**. Release 1.0 is commit 27f2e64, built by one
`make signoff` from a clean checkout with an empty build folder, end to end
in 4 h 21 min (runs/make_signoff.rst, section 1.1). Its verdicts are
**SIGNOFF OPEN** at `gcu_lane` (23 passed; routing, LVS, parasitics, slack
and electrical open) and **SIGNOFF FAIL** at `cancale_gcu` (24 passed; LVS
failed because the lane's own LVS is open; slack, clocks, electrical and
levels open). Flat timing, clock skew and the lane budgets fail; scan shift,
summed IR, four-state, fill latency and both floorplan checks pass.
`signoff run --release` was not run. Every open item stands in
`signoff/pending` with its figure and cause, and below.

Commits after the release change the flow and have not had a `make
signoff`. Their trials (runs/lane_route.rst, section 12, and
runs/top_route.rst, section 10) mend the lane's open nets, take the lane
to setup -0.253 ns with no slew pin over its limit, the top's typical clock
slew to 8 pins, and the top's setup to -0.012 ns on the routed database of
the 0415ae0 trial with the ECO stage of a6c1ece, which misses hold by
0.091 ns at one port; `signoff/pending` holds those figures.

## Targets and results

The table below gives each target of the requirements against the release
run's figure (runs/make_signoff.rst, section 1.1), unless another run is named.

| Target | Required | Measured | Run |
|---|---|---|---|
| Pixel rate, workload stripe, fills included | >= 2.0 pixels per cycle | 2.17 (7,086 cycles), now held by the bench | bench `test=workload` at both levels' sign-off |
| Core clock, slow corner, lane | 7.14 ns | setup -0.833 ns (23 of 11,712 endpoints, seed data to the stepper) | sign-off |
| Core clock, fast corner, lane | hold met | hold +0.089 ns | sign-off |
| Core clock, top | 7.14 ns | setup -0.635 ns (35 of 14,964 endpoints: 13 row setup clock gate enables, 16 fill inputs at up to -0.129 ns, 2 behind `pix_ready`, 4 registers); tile request output -0.076 ns (1 of 195); hold +0.035 ns; patch SRAM read paths pass | sign-off |
| Flat timing with extracted parasitics | every target | setup -0.833 ns (func, slow, inside u_lane), hold +0.035 ns | `scripts/flat_timing.sh` |
| Clock insertion / skew | <= 5.1 ns / 0.6 ns | 3.758 ns / 1.107 ns (clk, slow); reg_clk 0.602 ns / 0.012 ns | `scripts/flat_timing.sh` |
| Lane budgets on all four placements | every port | 4 port checks missed: `scan_in` minimum (worst -0.086 ns, u_lane0, func, fast) and `seed_data` minimum (-0.001 ns, shift, slow) | `scripts/flat_timing.sh` |
| Fill latency, port to farthest bank | <= 5 cycles | 5 cycles on every lane | `scripts/fill_latency.sh` |
| Starting utilization | 53% lane, 55% top regions | 53% lane at floorplan (74.1% of the rows with macros at sign-off); band 59.6% with the spur blocked (Design Review, R28) | floorplan, sign-off |
| Aspect ratio | 1:1 to 1.25:1 | 1.06 (2,752.80 x 2,910.60 um) | top floorplan |
| Plain channels | <= 40 um | 39.84 um | floorplan check |
| Static IR drop, both levels added | 3% a rail | VDD 0.46% (lane 0.23 + top 0.24), VSS 0.53% (0.29 + 0.24) | `scripts/ir_sum.py` |
| Scan shift through every chain | every chain | 20 chains, 29,410 flops, all delivered (208 s) | `scripts/scan_shift.sh` |
| Unknown control outputs after reset | none | none | `scripts/four_state.sh` |
| Mutants | bar of the sign-off command | lane 29 of 30, top 27 of 30 | sign-off |
| Lane cells and area | reported | 37,413 cells, 736,421 um2, 53.17 mW | sign-off |
| Top cells and area | reported | 866,518 um2 of cells, 62.9% of the rows (flow's ECO stage) | top ECO stage |

## RTL freeze and outline

The RTL is frozen at commit 3b84224. Later RTL changes need a reason from a
report, a review or a failing test. The outline that the starting
utilizations give for the frozen RTL is:

| Level | Die | Area |
|---|---|---|
| `gcu_lane` | 1,316.64 x 1,190.70 um | 1.568 mm2 |
| `cancale_gcu` | 2,752.80 x 2,910.60 um | 8.012 mm2 |

`die_size` in each level's `config.tcl` holds this outline.

RTL changes after the freeze, each with its reason:

| Commit | Change | Reason |
|---|---|---|
| 28dbf27 | The lane units' protocol assertions hold in functional mode only (each unit with assertions takes `test_mode`) | the top's gate-level simulation failed `test=run_writes`: in the bench's scan phase the top's scan chains shift arbitrary data into the lanes and `gcu_tile_cache`'s miss credit assertion fired. The lane's synthesized netlist is byte-identical. |
| aded15b | `gcu_reg_port`: a request that the host withdraws while its access is in flight ends without `reg_ack` (flag `withdrawn`) | a register port simulation on its own: a settings write withdrawn after one or two `reg_clk` cycles and followed one or two cycles later by a second write had the second write acknowledged and never performed, against Cancale-GCU Interface, section 2.1, which serves the next request once the withdrawn one is closed. With the change the second write is performed. The bench's `resets` run now withdraws register accesses and fails on the port before this change. |
| 4230669 | `gcu_lane_stepper`: both scales are clamped by `clamp_magnitude`, which decides the clamps on the inverted upper bits of a negative offset and increments only their six low bits, in place of the full 14- and 16-bit increment ahead of `clamp_scale` | every setup miss of the lane (11 endpoints, -0.253 ns at sign-off, lane trial of commit fc59cee, Run Record: Lane Clock Tree and Routing, sections 12.3 and 13) lay on the two clamps. `scripts/scale_clamp.sh` proves the new function equal to the frozen expressions for every offset; the lane trial of the change met setup at sign-off (+0.168 ns). |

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
commit 487656e with an empty HOME took 9 min 58 s. Other targets:

| Command | Does |
|---|---|
| `make signoff` | both levels to GDS, the full sign-off run of each, then the project's own checks (`scripts/signoff.sh`) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model-test` | the reference model's own checks |
| `make checks` | the four-state simulation, the fill latency measurement and the scale clamp proof |
| `make model` | the two protocol models (about five minutes, outside CI) |
| `make final views LEVEL=gcu_lane` | the lane to GDS and its timing views (`synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `final`, `views`) |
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
| `scripts/four_state.sh` | a four-state Icarus simulation in which no control output is unknown after reset |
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

`make handoff` ran on the databases of release 1.0 after its `make signoff`, from the same clean checkout (168 of 192 read-back
checks passed; the 24 failures are the SPEF annotation items named under
Open items), so `MANIFEST.txt` was not written. Before that, with no routed
top, it had not run on real inputs. The lane's part ran on the routed lane with the
parasitics of a timing-only sign-off run, and `handoff_views.tcl` run on the
lane gave Liberty files identical to the `views` stage's. The top's part
ran on the top's clock tree database, with placement estimates for its
parasitics and a GDS streamed from it, and the four bad inputs each failed
there. The top's SPEF read-back has not run.

`make flat` runs `scripts/flat_timing.sh` alone on the netlists and
parasitics of the sign-off runs, and fails as it does in `make signoff`.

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

Misses that the sign-off command judges stand in `signoff/pending`, with
their figures from the trials of the current flow (runs/lane_route.rst,
section 12, and runs/top_route.rst, section 10). Each is listed here with
its cause.

- Lane setup -0.253 ns (11 endpoints; -0.833 ns in the release run): the
  stepper's `u_d1` registers to `u_footprint.box_start_x`, 37 cells deep
  with a ripple carry, the worst path at global route in every run, then
  the seed data registers to `u_stepper.row_sy` (-0.214 ns). The ECO stage
  no longer strings rebuffer chains on it (fc59cee trial,
  runs/lane_route.rst, section 12.4); the rest lies in the synthesis of
  that adder or in the RTL.
- Lane slew: the bank pins pass sign-off's electrical group in the lane
  trial of fc59cee (4 pins over the limit before), since nets with a
  single bank pin get a driver beside it too. Not yet in a make signoff.
- Top setup -0.012 ns (3 endpoints; -0.635 ns in the release run, -1.238 ns
  in the 0415ae0 trial) at the enables of row setup's first ring clock
  gate copies, and hold -0.091 ns at `scan_in[0]` to `u_lane0` (func,
  fast), in ECO round 2 of runs/top_route.rst, section 10.3. The gate
  copies take their clock about 1 ns ahead of the registers that launch the
  enable. The ECO stage now times the nets it changes with the placement
  estimate and keeps `sg13g2_buf_1` out of its slew and setup repair; the
  hold cells at `scan_in[0]` read +0.100 ns on that estimate. A 0.3 ns
  hold margin changed 7,133 cells and was stopped.
- Top clocks: 8 register clock pins at 163 ps of slew at the typical
  corner against 150 ps (548 at 281 ps in the release run).
- Top electrical: two data inputs of patch SRAM 0 at 1.017 ns of slew
  (limit 0.595 ns) and one hold cell output at 305.4 fF (limit 300 fF).
- Clock skew 1.123 ns against 0.6 ns. The tile request registers must be
  clocked by about 2.95 ns for their output delay while the latest lane
  flip-flop arrives at 3.70 ns, so no arrival satisfies both
  (Design Review, R24). Cutting the insertion to the latest sink (a shorter
  path to the lane pins, a shallower lane tree) is not tried.
- Lane budgets: the top delivers `scan_in` and `seed_data` up to 0.186 ns
  earlier than the 0 ns minimum that the lane was padded for.
- `make handoff` has not passed: in the release run its SPEF read-back
  failed on the lane's two open nets and on the top's unread
  `reg_wdata[31:30]`. The ECO stage mends such open nets since 31666bd, and
  the read-back counts an unread input port as unloaded since bdfc04b (it
  still fails on a loaded port without parasitics), but no `make handoff`
  has run on a build with both.
- Global routing of the top leaves 52 congested gcells at the spur's north
  end (111 in the release run); the lane's is clear.
- The four-state simulation covers the idle block and one register read, not
  a stripe.
- Both levels are larger than their estimates: the lane's 64-entry pixel
  queue and the row setup sized for one row every 10 cycles.
