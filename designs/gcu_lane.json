{
 "top": "gcu_lane",
 "files": [
  "rtl/common/gcu_pkg.sv",
  "rtl/common/gcu_clock_gate.sv",
  "rtl/common/gcu_fifo.sv",
  "rtl/common/gcu_reset_sync.sv",
  "rtl/common/gcu_sram_1p.sv",
  "rtl/common/gcu_sram_2p.sv",
  "rtl/common/gcu_sync.sv",
  "rtl/lane/gcu_filter.sv",
  "rtl/lane/gcu_footprint_axis.sv",
  "rtl/lane/gcu_footprint_cover.sv",
  "rtl/lane/gcu_footprint_seq.sv",
  "rtl/lane/gcu_gated_fifo.sv",
  "rtl/lane/gcu_lane.sv",
  "rtl/lane/gcu_lane_out.sv",
  "rtl/lane/gcu_lane_stepper.sv",
  "rtl/lane/gcu_tile_cache.sv",
  "rtl/lane/gcu_tile_match.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.14,
   "target_ns": 7.14
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": null,
 "bench": {
  "top": "cancale_gcu_tb",
  "files": [
   "rtl/top/cancale_gcu.sv",
   "rtl/top/gcu_merge.sv",
   "rtl/top/gcu_miss_arbiter.sv",
   "rtl/top/gcu_patch_store.sv",
   "rtl/top/gcu_reg_port.sv",
   "rtl/top/gcu_row_setup.sv",
   "tb/gcu_tb_host.sv",
   "tb/gcu_tb_memory.sv",
   "tb/gcu_tb_sink.sv",
   "tb/cancale_gcu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=resets",
   "+test=fill_errors",
   "+test=backpressure +seed=3",
   "+test=footprint_limit +seed=5",
   "+test=frame_edges",
   "+test=run_writes",
   "+test=rounding",
   "+test=restart",
   "+test=constant_step",
   "+test=evict_stress +seed=7"
  ],
  "instance": "dut.u_lane0",
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/gcu_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/gcu_lane.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}