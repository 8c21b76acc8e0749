# Setup and hold of the flat chip, partitions as modules, in both modes at both corners

set script [file normalize [info script]]
source [file join [file dirname $script] flat_sta.tcl]

# Figures of one session. The constraints leave their variables in the
# global scope, so the work is done in a procedure.
proc measure {} {
  set report $::env(FLAT_STA_REPORTS)/$::env(FLAT_STA_MODE)_$::env(FLAT_STA_CORNER).rpt
  set boundary [flat_sta::boundary_pins]

  set figures {}
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e10} {
      error "no $check path was timed"
    }
    dict set figures ${check}_wns [sta::time_sta_ui $worst]
    dict set figures ${check}_tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    dict set figures ${check}_failing [sta::endpoint_violation_count $side]

    set slacks [lmap path [find_timing_paths -path_delay $side -through $boundary -group_path_count 1] {
      get_property $path slack
    }]
    if {![llength $slacks]} {
      error "no $check path crosses a partition pin"
    }
    dict set figures ${check}_boundary [tcl::mathfunc::min {*}$slacks]
  }

  # Reports
  set channel [open $report w]
  dict for {name value} $figures {
    puts $channel [format "%-20s %s" $name $value]
  }
  close $channel
  foreach side {max min} {
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end >> $report
    report_checks -path_delay $side -through $boundary -group_path_count 20 -endpoint_path_count 1 \
      -format end >> $report
    report_checks -path_delay $side -through $boundary -group_path_count 3 -fields {slew cap fanout} \
      -digits 3 >> $report
  }
  flat_sta::record $figures
}

if {[flat_sta::in_session]} {
  flat_sta::load_design
  measure
  exit 0
}

flat_sta::guard flat_timing {
  flat_sta::prepare {slow fast}

  set rows {}
  set worst ""
  foreach corner {slow fast} {
    foreach mode {func shift} {
      set figures [flat_sta::session $script $mode $corner]
      set row [list $mode $corner]
      foreach name {setup_wns setup_tns setup_failing setup_boundary hold_wns hold_tns hold_failing hold_boundary} {
        lappend row [dict get $figures $name]
      }
      lappend rows $row
      foreach check {setup hold} {
        set slack [dict get $figures ${check}_wns]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
  }

  # Summary
  set lines [list [format "%-6s %-6s %9s %10s %7s %9s %9s %10s %7s %9s" mode corner \
    "setup WNS" "setup TNS" failing boundary "hold WNS" "hold TNS" failing boundary]]
  foreach row $rows {
    lassign $row mode corner setup_wns setup_tns setup_failing setup_boundary hold_wns hold_tns hold_failing hold_boundary
    lappend lines [format "%-6s %-6s %9.3f %10.3f %7d %9.3f %9.3f %10.3f %7d %9.3f" $mode $corner \
      $setup_wns $setup_tns $setup_failing $setup_boundary $hold_wns $hold_tns $hold_failing $hold_boundary]
  }
  lappend lines "Slack in ns. Boundary is the worst path through a partition pin."
  lappend lines "Every driver with a load had parasitics for its whole net in every session."
  lappend lines "Reports in [flat_sta::report_folder]."
  set channel [open [flat_sta::report_folder]/summary.rpt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]

  flat_sta::finish [expr {$worst >= 0}] [format %.3f $worst]
}
