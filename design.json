{
 "top": "hailsham_ibc",
 "files": [
  "rtl/hibc_pkg.sv",
  "rtl/ack_table.sv",
  "rtl/aligner.sv",
  "rtl/clock_gate.sv",
  "rtl/data_bank.sv",
  "rtl/data_path.sv",
  "rtl/gather_gen.sv",
  "rtl/gather_queue.sv",
  "rtl/hailsham_ibc.sv",
  "rtl/ibc_core.sv",
  "rtl/illegal_capture.sv",
  "rtl/intake.sv",
  "rtl/landing_slots.sv",
  "rtl/legality.sv",
  "rtl/link.sv",
  "rtl/link_sync.sv",
  "rtl/link_tx.sv",
  "rtl/pred_buffer.sv",
  "rtl/read_queue.sv",
  "rtl/regs.sv",
  "rtl/reset_sync.sv",
  "rtl/rx_lane.sv",
  "rtl/rx_merge.sv",
  "rtl/sc_check.sv",
  "rtl/scoreboard.sv",
  "rtl/slice_divider.sv",
  "rtl/sram_data.sv",
  "rtl/sram_tag.sv",
  "rtl/store_path.sv",
  "rtl/sync_2ff.sv",
  "rtl/tag_pipe.sv",
  "rtl/thru_bus.sv",
  "rtl/thru_stage.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  },
  {
   "port": "rx_lclk0",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  },
  {
   "port": "rx_lclk1",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  },
  {
   "port": "rx_lclk2",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  },
  {
   "port": "rx_lclk3",
   "period_ns": 0.8888,
   "target_ns": 0.8888
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst_n0",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n1",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n2",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n3",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "hibc_tb",
  "files": [
   "model/hibc_model_pkg.sv",
   "tb/hibc_stimulus_pkg.sv",
   "tb/hibc_lane_clock.sv",
   "tb/hibc_lane_driver.sv",
   "tb/hibc_frame_store.sv",
   "tb/hibc_decoder.sv",
   "tb/hibc_pred_checker.sv",
   "tb/hibc_reg_port.sv",
   "tb/hibc_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 4,
  "plusargs": [
   "+test=workload",
   "+test=misses",
   "+test=illegal",
   "+test=core_reset",
   "+test=lane_reset",
   "+test=backpressure",
   "+test=registers",
   "+test=new_picture",
   "+test=thru_bus",
   "+test=tag_hazards",
   "+test=store_order",
   "+test=random +seed=7"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/hibc_model_pkg.sv",
 "macros": [
  "fakeram7_128x64",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_mixed_blocks_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}