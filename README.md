# Cancale-GCU

Cancale-GCU is the keystone and curved-screen geometry corrector of a laser
projector controller, built in IHP SG13G2 for a 140 MHz core clock. It reads a
source frame from memory as 16 x 4 tiles of 30-bit RGB texels and writes the
corrected picture as 32-pixel stripes on a 120-bit pixel stream. The top level,
`cancale_gcu`, holds the register port, the patch store, row setup, the miss
arbiter and the merge. The lane partition, `gcu_lane`, is hardened once and
placed four times.

<img src="runs/gcu_lane_route.png" width="320" alt="gcu_lane routed">

The design is **not signed off**. `make signoff` now runs end to end from
a clean checkout: at commit 131ef7a it took 2 h 9 min (runs/make_signoff.rst,
section 1). The lane's verdict is OPEN: it passes 26 checks, DRC, LVS,
antenna, routing, equivalence and gate-level simulation among them, and
its two failures, setup -0.0066 ns on one endpoint at the slow corner and
the slew at the banks' shared write address, are listed in
`signoff/pending`. The top's verdict is FAIL: its detailed routing is
stopped after 8 iterations with 2,075 violations over the patch SRAMs,
its port and pix_ready paths miss setup by up to 14.5 ns, and the
crossings and clocks checks failed; every item now has a pending row.
Of the project's checks, flat timing, clock insertion and skew, and the
lane budgets fail; the scan shift, IR sum, four-state, fill latency and
floorplan checks pass.

## Targets and results

The table below gives each target of the requirements against the latest
measured figure and the run that gave it. Figures marked sign-off and the
project's checks come from the `make signoff` run of commit 131ef7a
(runs/make_signoff.rst, section 1).

| Target | Required | Measured | Run |
|---|---|---|---|
| Pixel rate, workload stripe, fills included | >= 2.0 pixels per cycle | 2.17 (fill bus 96% busy) | bench `test=workload`, runs/throughput.rst |
| Pixel rate, edge stripe (reported) | reported | 2.03 | bench `test=edge` |
| Core clock, slow corner, lane | 7.14 ns | setup -0.0066 ns (1 endpoint, tile cache), hold +0.248 ns | sign-off |
| Core clock, fast corner, lane | hold met | hold +0.094 ns, setup +1.87 ns | sign-off |
| Core clock, top | 7.14 ns | setup -14.50 ns (pix_ready), port outputs -2.72 ns, hold -3.15 ns (fill inputs, unrepaired) at the slow corner; 2,075 routing violations left | sign-off |
| Flat timing with extracted parasitics | every target | setup -14.499 ns (func, slow), hold -3.502 ns (shift, slow) | `scripts/flat_timing.sh` |
| Clock insertion / skew | <= 5.1 ns / 0.6 ns | 4.575 ns / 0.898 ns (clk, slow); reg_clk 1.017 ns / 0.504 ns | `scripts/flat_timing.sh` |
| Lane budgets on all four placements | every port | 2 port checks missed, worst -1.069 ns (`scan_out` maximum) | `scripts/flat_timing.sh` |
| Fill latency, port to farthest bank | <= 5 cycles | 5 cycles on every lane | `scripts/fill_latency.sh` |
| Starting utilization | 53% lane, 55% top regions | 53% lane (66.7% routed), 55% band and spur at floorplan (60.7% after placement) | runs/lane_route.rst, runs/top_route.rst |
| Aspect ratio | 1:1 to 1.25:1 | 1.06 (2,752.80 x 2,910.60 um) | top floorplan |
| Plain channels | <= 40 um | 39.84 um | floorplan check |
| Static IR drop, both levels added | 3% a rail | VDD 0.44%, VSS 0.50% (lane 0.16% + top 0.28% on VDD) | `scripts/ir_sum.py` |
| Scan shift through every chain | every chain | 20 chains, 29,409 flops, all delivered (184 s) | `scripts/scan_shift.sh` |
| Unknown control outputs after reset | none | none | `scripts/four_state.sh` |
| Coverage, CI | 90% lines and branches | lane 100% lines, 98.3% branches; top 99.6%, 98.9% | sign-off, CI |
| Lane cells (estimate 19,000, planned 38,000) | at most 1.5 x planned | 30,027 after synthesis (27,829 logic cells) | sign-off size check passes |
| Top cells (estimate 13,000, planned 26,000) | at most 1.5 x planned | 39,523 after synthesis (36,176 without buffers); size check passes | sign-off |
| Power, workload | reported | 267.5 mW in all; the lane 49.5 mW (14.3 mW in its banks) | sign-off |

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
commit ab5fa8f took 10 min 48 s. Other targets:

| Command | Does |
|---|---|
| `make signoff` | both levels to GDS, the full sign-off run of each, then the project's own checks (`scripts/signoff.sh`) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model-test` | the reference model's own checks |
| `make checks` | the four-state simulation and the fill latency measurement |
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
| `make check-place LEVEL=...` | utilization, outline, channels, macro orientation, pin sides and the keep-outs over the lanes |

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
their figures. The others are listed here.

- The top's routing is limited by the wires that cross the band's ends
  vertically over the patch SRAMs, between the lanes' pins and the band's
  logic, where only TopMetal1 is free (runs/top_route.rst, section 6).
  With Metal4 blocked over the SRAMs and TopMetal1 tracks at a legal
  pitch, global routing shows 1,617 congested gcells, 1,323 of them over
  the SRAMs, and detailed routing is stopped after 8 iterations with the
  violations left for sign-off. It needs a floorplan change: logic or
  lane pin positions that keep those wires off the SRAMs, or a vertical
  channel beside them.
- Clock insertion is about 3.9 ns at the slow corner against the planned
  2.7 ns: the trunk takes about 1.96 ns to the lane pins (buffers of
  0.18 ns a 400 um stage at the estimate's clock wire), the lane's
  flip-flops add 1.93 ns on average, of which about 1.0 ns is a chain of
  nine delay buffers at the lane's register root that the tree builder
  adds to balance the register tree against the gated branches, and the
  top's register tree is 12 to 13 buffers deep. Every input whose minimum
  delay is 0 ns at its pin then needs hold delay of about the insertion at
  the fast corner, which is two to three times as long at the slow corner:
  pix_ready, which enables the merge's 120 output registers, takes up to
  nine delay cells. The fill inputs' hold is left to sign-off for the
  same reason. The tile request and pixel outputs miss setup too.
- The lane's own flip-flops spread over 1.52 to 2.24 ns, which alone
  exceeds the 0.6 ns skew target.
- The lane's banks share one write address: a single buffer, placed about
  630 um from its flip-flop, drives it to all four banks across both pin
  channels (1.26 ns of slew at the slow corner, against the SRAM pin's
  own limit of 0.595 ns in its Liberty). The flow's slew repair in the ECO
  round leaves the net as it is; why was not found. One driver for each
  pin channel, placed beside it, would mend it.
- The top's gate-level simulation failed on the lanes' assertions in test
  mode; the RTL change of 28dbf27 addresses it, and a gate-level run of the
  earlier top netlist with the changed lane RTL is recorded in
  runs/make_signoff.rst.
- The four-state simulation covers the idle block and one register read, not
  a stripe.
- Both levels are larger than their estimates: the lane's 64-entry pixel
  queue and the row setup sized for one row every 10 cycles.
