+incdir+tb
model/hibc_model_pkg.sv
tb/hibc_stimulus_pkg.sv
tb/hibc_lane_clock.sv
tb/hibc_lane_driver.sv
tb/hibc_frame_store.sv
tb/hibc_decoder.sv
tb/hibc_pred_checker.sv
tb/hibc_reg_port.sv
tb/hibc_tb.sv
