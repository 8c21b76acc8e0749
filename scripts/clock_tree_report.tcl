# Insertion delay and skew of every clock at its register and SRAM clock pins, flat chip, slow corner

set script [file normalize [info script]]
source [file join [file dirname $script] flat_sta.tcl]

# Edge of the clock that the pin's register or SRAM acts on
proc active_edge {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {"Reg Clk to Q" setup hold}} {
        $edges finish
        return [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
  }
  error "[get_full_name $pin] has no clock-to-output arc or timing check"
}

# Figures of one session. The constraints leave their variables in the
# global scope, so the work is done in a procedure.
proc measure {} {
  set name $::env(FLAT_STA_REPORTS)/$::env(FLAT_STA_MODE)_$::env(FLAT_STA_CORNER)

  # Late arrival of the active edge at each sink, less the edge's time
  set sinks {}
  foreach pin [flat_sta::clock_sinks] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "[get_full_name $pin] has [llength $clocks] clocks, not one"
    }
    set clock [lindex $clocks 0]
    if {![get_property $clock is_propagated]} {
      error "[get_name $clock] is not propagated"
    }
    set edge [active_edge $pin]
    set latency [expr {[get_property $pin arrival_max_$edge] - [sta::time_sta_ui [$clock time $edge]]}]
    set instance [$pin instance]
    set macro [string match RM_* [get_name [$instance cell]]]
    dict lappend sinks [get_name $clock] [list [get_full_name $pin] $latency $macro]
  }

  set figures {}
  set channel [open $name.sinks w]
  dict for {clock items} $sinks {
    set latencies [lmap item $items { lindex $item 1 }]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    dict set figures $clock [dict create sinks [llength $items] low $low high $high \
      mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
    foreach item [lsort -real -index 1 $items] {
      puts $channel [format "%-10s %8.3f %s" $clock [lindex $item 1] [lindex $item 0]]
    }

    # Partition registers against the top's sinks of the same clock
    if {![regexp {^ch_clk(\d)$} $clock -> channel_index]} continue
    set inside {}
    set outside {}
    foreach item $items {
      lassign $item pin latency macro
      if {[string match u_ch$channel_index/* $pin]} {
        if {!$macro} {
          lappend inside $latency
        }
      } else {
        lappend outside [list $pin $latency]
      }
    }
    if {![llength $inside]} {
      error "$clock reaches no register inside u_ch$channel_index"
    }
    dict set figures $clock partition_mean [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]
    dict set figures $clock top_sinks $outside
  }
  close $channel
  flat_sta::record $figures
}

if {[flat_sta::in_session]} {
  flat_sta::load_design
  measure
  exit 0
}

flat_sta::guard insertion_delay_skew {
  set limits [dict create \
    core_clk [list [flat_sta::setting TOP_INSERTION_LIMIT 2.7] [flat_sta::setting TOP_SKEW_LIMIT 0.5]] \
    cfg_clk [list [flat_sta::setting TOP_INSERTION_LIMIT 2.7] [flat_sta::setting TOP_SKEW_LIMIT 0.5]]]
  foreach channel_index {0 1 2 3} {
    dict set limits ch_clk$channel_index [list [flat_sta::setting CHANNEL_INSERTION_LIMIT 4.6] \
      [flat_sta::setting CHANNEL_SKEW_LIMIT 0.6]]
  }

  flat_sta::prepare slow
  set figures [flat_sta::session $script func slow]

  set lines [list [format "%-9s %6s %8s %8s %9s %6s %8s %6s" clock sinks min mean insertion limit skew limit]]
  set margin ""
  dict for {clock limit} $limits {
    if {![dict exists $figures $clock]} {
      error "$clock reaches no register or SRAM clock pin"
    }
    lassign $limit insertion_limit skew_limit
    set clock_figures [dict get $figures $clock]
    set low [dict get $clock_figures low]
    set high [dict get $clock_figures high]
    set skew [expr {$high - $low}]
    lappend lines [format "%-9s %6d %8.3f %8.3f %9.3f %6.2f %8.3f %6.2f" $clock \
      [dict get $clock_figures sinks] $low [dict get $clock_figures mean] $high $insertion_limit $skew $skew_limit]
    foreach value [list [expr {$insertion_limit - $high}] [expr {$skew_limit - $skew}]] {
      if {$margin eq "" || $value < $margin} {
        set margin $value
      }
    }
  }
  lappend lines "Latencies in ns are late arrivals of the active edge, derated by 5%. Insertion is the largest, skew the spread."

  # Top sinks of the channel clocks against the partition's mean register latency
  set listing {}
  foreach channel_index {0 1 2 3} {
    set clock_figures [dict get $figures ch_clk$channel_index]
    set mean [dict get $clock_figures partition_mean]
    set top_sinks [lsort -real -index 1 [dict get $clock_figures top_sinks]]
    if {![llength $top_sinks]} {
      error "ch_clk$channel_index reaches no register at the top"
    }
    set first [lindex $top_sinks 0 1]
    set last [lindex $top_sinks end 1]
    lappend lines [format "ch_clk%d: partition register mean %.3f ns, %d top sinks from %.3f to %.3f ns (%+.3f to %+.3f)" \
      $channel_index $mean [llength $top_sinks] $first $last [expr {$first - $mean}] [expr {$last - $mean}]]
    lappend listing "" "ch_clk$channel_index top sinks, latency and difference from the partition register mean:"
    foreach item $top_sinks {
      lassign $item pin latency
      lappend listing [format "  %8.3f %+7.3f  %s" $latency [expr {$latency - $mean}] $pin]
    }
  }

  set folder [flat_sta::report_folder]
  lappend lines "Top sinks of the channel clocks in $folder/summary.rpt, every sink in $folder/func_slow.sinks."
  set channel [open $folder/summary.rpt w]
  puts $channel [join [concat $lines $listing] \n]
  close $channel
  puts [join $lines \n]

  flat_sta::finish [expr {$margin >= 0}] [format %.3f $margin]
}
