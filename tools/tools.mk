SYNTHESIS = gatesyn --run-record $(BUILD)/synth.run.json tools/synth.tcl
LAYOUT = laypnr -exit
