# Setup repair at placement

# The stock flow repairs timing only once the tree is built. Placement is
# repaired here too, so that the placed database shows the real misses
# (RTL paths) rather than unsized fanout trees.
estimate_parasitics -placement
repair_timing_helper -setup
