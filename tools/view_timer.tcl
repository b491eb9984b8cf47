# Sign-off times each input of a gate on its own, also where two inputs share a net, and laypnr
# by default times such inputs as switching together.
set_joint_inputs 0
