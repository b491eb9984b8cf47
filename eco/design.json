{
 "top": "hailsham_ibc",
 "files": [
  "build/hailsham_ibc_eco1/src/rtl/hibc_pkg.sv",
  "build/hailsham_ibc_eco1/src/rtl/ack_table.sv",
  "build/hailsham_ibc_eco1/src/rtl/aligner.sv",
  "build/hailsham_ibc_eco1/src/rtl/clock_gate.sv",
  "build/hailsham_ibc_eco1/src/rtl/data_bank.sv",
  "build/hailsham_ibc_eco1/src/rtl/data_path.sv",
  "build/hailsham_ibc_eco1/src/rtl/gather_gen.sv",
  "build/hailsham_ibc_eco1/src/rtl/gather_queue.sv",
  "build/hailsham_ibc_eco1/src/rtl/hailsham_ibc.sv",
  "build/hailsham_ibc_eco1/src/rtl/ibc_core.sv",
  "build/hailsham_ibc_eco1/src/rtl/illegal_capture.sv",
  "build/hailsham_ibc_eco1/src/rtl/intake.sv",
  "build/hailsham_ibc_eco1/src/rtl/landing_slots.sv",
  "build/hailsham_ibc_eco1/src/rtl/legality.sv",
  "build/hailsham_ibc_eco1/src/rtl/link.sv",
  "build/hailsham_ibc_eco1/src/rtl/link_sync.sv",
  "build/hailsham_ibc_eco1/src/rtl/link_tx.sv",
  "build/hailsham_ibc_eco1/src/rtl/pred_buffer.sv",
  "build/hailsham_ibc_eco1/src/rtl/read_queue.sv",
  "build/hailsham_ibc_eco1/src/rtl/regs.sv",
  "build/hailsham_ibc_eco1/src/rtl/reset_sync.sv",
  "build/hailsham_ibc_eco1/src/rtl/rx_lane.sv",
  "build/hailsham_ibc_eco1/src/rtl/rx_merge.sv",
  "build/hailsham_ibc_eco1/src/rtl/sc_check.sv",
  "build/hailsham_ibc_eco1/src/rtl/scoreboard.sv",
  "build/hailsham_ibc_eco1/src/rtl/slice_divider.sv",
  "build/hailsham_ibc_eco1/src/rtl/sram_data.sv",
  "build/hailsham_ibc_eco1/src/rtl/sram_tag.sv",
  "build/hailsham_ibc_eco1/src/rtl/store_path.sv",
  "build/hailsham_ibc_eco1/src/rtl/sync_2ff.sv",
  "build/hailsham_ibc_eco1/src/rtl/tag_pipe.sv",
  "build/hailsham_ibc_eco1/src/rtl/thru_bus.sv",
  "build/hailsham_ibc_eco1/src/rtl/thru_stage.sv"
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
   "build/hailsham_ibc_eco1/src/model/hibc_model_pkg.sv",
   "build/hailsham_ibc_eco1/src/tb/hibc_stimulus_pkg.sv",
   "build/hailsham_ibc_eco1/src/tb/hibc_lane_clock.sv",
   "build/hailsham_ibc_eco1/src/tb/hibc_lane_driver.sv",
   "build/hailsham_ibc_eco1/src/tb/hibc_frame_store.sv",
   "build/hailsham_ibc_eco1/src/tb/hibc_decoder.sv",
   "build/hailsham_ibc_eco1/src/tb/hibc_pred_checker.sv",
   "build/hailsham_ibc_eco1/src/tb/hibc_reg_port.sv",
   "build/hailsham_ibc_eco1/src/tb/hibc_tb.sv"
  ],
  "inc": [
   "build/hailsham_ibc_eco1/src/tb"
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
 "model": "build/hailsham_ibc_eco1/src/model/hibc_model_pkg.sv",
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
