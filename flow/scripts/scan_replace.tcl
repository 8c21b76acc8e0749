# Scan flops

# pdngen's grid makes scan_replace crash on this kit, so the swap runs here,
# at the end of the floorplan step and ahead of the grid.
set_dft_config -max_length 600 -clock_mixing no_mix
scan_replace

# scan_replace makes new instances, and the exceptions that named the old
# flops come out of write_sdc with empty lists. Later stages read the
# constraints file itself instead, which finds the scan flops by name.
proc orfs_write_sdc { output_file } {
  file copy -force $::env(FLOW_SDC_FILE) $output_file
}
