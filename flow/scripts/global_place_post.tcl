# After global placement: scan chains and shared ties by location

set script_dir [file dirname [info script]]
source $script_dir/scan_stitch.tcl
source $script_dir/tie_share.tcl
global_connect
