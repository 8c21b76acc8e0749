# Placed timing at both corners, worst paths, cells and a global route for
# congestion

set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
estimate_parasitics -placement

foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    puts [format "corner %s %s wns %.3f tns %.3f" $corner $check \
      [expr {1e9 * [sta::worst_slack_scene $scene $side]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
  }
}

report_checks -scenes slow -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {fanout slew cap} -digits 3
report_checks -scenes fast -path_delay min -group_path_count 3 -digits 3

# Cells, with and without buffers and ties
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  dict incr counts total
  if { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
    dict incr counts buffers
  } elseif { [regexp {^sg13g2_tie} $master] } {
    dict incr counts ties
  } elseif { [regexp {^sg13g2_s?df} $master] } {
    dict incr counts flops
  }
}
dict for {kind count} $counts {
  puts "cells $kind $count"
}

global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORT_DIR)/congestion.rpt
