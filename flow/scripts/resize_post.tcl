# Setup repair at placement

# At the top, the buffers and inverters that drive partition pins first get
# the drive that the partition's constraints assume.
if { [info exists ::env(PARTITION_INPUT_DRIVER)] } {
  source [file join [file dirname [info script]] partition_input_drivers.tcl]
}

# The stock flow repairs timing only once the tree is built. Placement is
# repaired here too, so that the placed database shows the real misses
# (RTL paths) rather than unsized fanout trees.
estimate_parasitics -placement
repair_timing_helper -setup
