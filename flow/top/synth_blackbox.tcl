# PARTITION PARAMETERS
# The partitions stay black boxes, and the OpenROAD netlist reader refuses a
# parameter on a cell instance. The partition is hardened from the same RTL
# default, so the override is dropped here.
foreach module $::env(SYNTH_BLACKBOXES) {
  setparam -unset NUM_SEGMENTS t:$module
}
