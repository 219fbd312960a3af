{
 "top": "dsc_culler",
 "files": [
  "rtl/dsc_pkg.sv",
  "rtl/dsc_fp_pkg.sv",
  "rtl/dsc_apb.sv",
  "rtl/dsc_apb_config.sv",
  "rtl/dsc_apb_counters.sv",
  "rtl/dsc_apb_regs.sv",
  "rtl/dsc_base_intake.sv",
  "rtl/dsc_base_setup.sv",
  "rtl/dsc_base_transform.sv",
  "rtl/dsc_clock_gate.sv",
  "rtl/dsc_context.sv",
  "rtl/dsc_culler.sv",
  "rtl/dsc_fill.sv",
  "rtl/dsc_fp_add.sv",
  "rtl/dsc_fp_add_align.sv",
  "rtl/dsc_fp_add_round.sv",
  "rtl/dsc_fp_convert.sv",
  "rtl/dsc_fp_mul.sv",
  "rtl/dsc_fp_mul_product.sv",
  "rtl/dsc_fp_mul_round.sv",
  "rtl/dsc_fp_mul_small_product.sv",
  "rtl/dsc_fp_unorm.sv",
  "rtl/dsc_lane.sv",
  "rtl/dsc_output.sv",
  "rtl/dsc_parent.sv",
  "rtl/dsc_ray_divider.sv",
  "rtl/dsc_ray_free_list.sv",
  "rtl/dsc_ray_queue.sv",
  "rtl/dsc_ray_setup.sv",
  "rtl/dsc_reset_sync.sv",
  "rtl/dsc_sequencer.sv",
  "rtl/dsc_sequencer_root_queue.sv",
  "rtl/dsc_sequencer_tag_stage.sv",
  "rtl/dsc_sequencer_work_fetch.sv",
  "rtl/dsc_sram_pyramid.sv",
  "rtl/dsc_sram_queue.sv",
  "rtl/dsc_sram_ray.sv",
  "rtl/dsc_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "clk_apb",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_apb_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "dsc_culler_tb",
  "files": [
   "model/dsc_model_pkg.sv",
   "tb/dsc_culler_tb_pkg.sv",
   "tb/dsc_culler_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random +seed=1",
   "+test=stall",
   "+test=banks",
   "+test=cull",
   "+test=special",
   "+test=malformed",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=both_resets",
   "+test=latency",
   "+test=schedule"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/dsc_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_child_tests_per_lane_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 },
 "defines": {
  "DSC_LANES": "4"
 }
}