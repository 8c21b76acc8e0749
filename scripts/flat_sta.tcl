# Flat chip for the timing scripts: netlists and parasitics of both levels, and one session per mode and corner

namespace eval flat_sta {
  variable root [file dirname [file dirname [file normalize [info script]]]]
  variable source_file [file normalize [info script]]
  variable partitions {u_ch0 u_ch1 u_ch2 u_ch3}
  variable levels {dcr_channel pitcairn_dcr}
  variable key ""
  variable boundary {}
}

proc flat_sta::setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc flat_sta::platform {} {
  return [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
}

proc flat_sta::sram {} {
  if {![info exists ::env(PDK_ROOT)]} {
    error "PDK_ROOT is not set"
  }
  return $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
}

proc flat_sta::existing {path} {
  if {![file isfile $path]} {
    error "$path not found"
  }
  return $path
}

proc flat_sta::libraries {corner} {
  set name(slow) {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  set name(fast) {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
  if {![info exists name($corner)]} {
    error "unknown corner $corner"
  }
  lassign $name($corner) cells macros
  set files [list [platform]/lib/$cells.lib]
  foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    lappend files [sram]/lib/${macro}_$macros.lib
  }
  return [lmap file $files { existing $file }]
}

proc flat_sta::signoff_folder {} {
  variable root
  return [setting SIGNOFF_OUT $root/build/signoff]
}

proc flat_sta::netlist {level} {
  return [existing [signoff_folder]/$level/layout/final.v]
}

proc flat_sta::parasitics {level corner} {
  set name(slow) slow_1p08V_125C
  set name(fast) fast_1p32V_m40C
  if {![info exists name($corner)]} {
    error "unknown corner $corner"
  }
  return [existing [signoff_folder]/$level/parasitics/$name($corner).spef]
}

proc flat_sta::parasitics_folder {} {
  variable root
  return [setting PARASITICS_DIR $root/build/own/parasitics]
}

proc flat_sta::report_folder {} {
  variable root
  variable key
  return [setting REPORT_DIR $root/build/own/$key]
}

# Child sessions

proc flat_sta::openroad {script log} {
  set program [auto_execok openroad]
  if {$program eq ""} {
    error "openroad not found on PATH"
  }
  if {[catch {exec {*}$program -exit -no_init -no_splash -threads 4 $script < /dev/null >& $log} message]} {
    set channel [open $log]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    puts [join [lrange $lines end-15 end] \n]
    error "session failed, see $log"
  }
}

proc flat_sta::with_environment {settings body} {
  foreach {name value} $settings {
    set ::env($name) $value
  }
  catch {uplevel 1 $body} message options
  foreach {name value} $settings {
    unset ::env($name)
  }
  return -options $options $message
}

proc flat_sta::unchanged {stamp_file stamp} {
  if {![file exists $stamp_file]} {
    return 0
  }
  set channel [open $stamp_file]
  set previous [string trim [read $channel]]
  close $channel
  return [expr {$previous eq $stamp}]
}

proc flat_sta::stamp {stamp_file stamp} {
  set channel [open $stamp_file w]
  puts $channel $stamp
  close $channel
}

# Parasitics of the flat chip at each corner, joined from sign-off's
# extraction of both levels, each written once and kept while its sources
# are unchanged
proc flat_sta::prepare {corners} {
  variable levels
  variable source_file

  # Netlists, read in each session
  foreach level $levels {
    netlist $level
  }

  set folder [parasitics_folder]
  file mkdir $folder

  foreach corner $corners {
    set top [parasitics pitcairn_dcr $corner]
    set partition [parasitics dcr_channel $corner]
    set stamp [lmap path [list $top $partition $source_file] {
      list [file normalize $path] [file size $path] [file mtime $path]
    }]
    if {[file exists $folder/chip_$corner.spef] && [file exists $folder/boundary_$corner.tcl]
        && [unchanged $folder/chip_$corner.source $stamp]} {
      puts "$corner: flat parasitics already in $folder"
      continue
    }
    file delete -force $folder/chip_$corner.source
    puts "$corner: flat parasitics from $top and $partition"
    set boundary [flatten $top $partition $folder/chip_$corner.spef]
    set channel [open $folder/boundary_$corner.tcl w]
    puts $channel [list set flat_sta::boundary $boundary]
    close $channel
    stamp $folder/chip_$corner.source $stamp
  }
}

# Runs the calling script for one mode and corner; returns the figures it recorded
proc flat_sta::session {script mode corner} {
  set reports [report_folder]
  file mkdir $reports
  set figures $reports/${mode}_$corner.figures
  file delete -force $figures
  puts "$mode $corner: session, log in $reports/${mode}_$corner.log"
  with_environment [list FLAT_STA_MODE $mode FLAT_STA_CORNER $corner \
      FLAT_STA_PARASITICS [parasitics_folder] FLAT_STA_FIGURES $figures FLAT_STA_REPORTS $reports] {
    openroad [file normalize $script] $reports/${mode}_$corner.log
  }
  if {![file exists $figures]} {
    error "$mode $corner: the session recorded no figures"
  }
  set channel [open $figures]
  set result [read $channel]
  close $channel
  return $result
}

proc flat_sta::in_session {} {
  return [info exists ::env(FLAT_STA_MODE)]
}

proc flat_sta::record {figures} {
  set channel [open $::env(FLAT_STA_FIGURES) w]
  puts $channel $figures
  close $channel
}

proc flat_sta::finish {pass figure} {
  variable key
  if {$pass} {
    puts "RESULT $key PASS $figure"
    exit 0
  }
  puts "RESULT $key FAIL $figure"
  exit 1
}

# Runs the body and ends the script with a failing result when anything in it can't run
proc flat_sta::guard {name body} {
  variable key $name
  if {[catch {uplevel 1 $body} message]} {
    puts "error: $message"
    puts "RESULT $key FAIL error"
    exit 2
  }
}

# Design of one session

proc flat_sta::load_design {} {
  variable root
  variable partitions
  set mode $::env(FLAT_STA_MODE)
  set corner $::env(FLAT_STA_CORNER)
  set folder $::env(FLAT_STA_PARASITICS)

  read_lef [existing [platform]/lef/sg13g2_tech.lef]
  read_lef [existing [platform]/lef/sg13g2_stdcell.lef]
  foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_lef [existing [sram]/lef/$macro.lef]
  }
  foreach library [libraries $corner] {
    read_liberty $library
  }

  # The partition's netlist is linked into the top's, flat. With -hier the
  # parasitics of a net through a partition pin are filed under its
  # hierarchical net and never found, so the nets of both levels are joined
  # into one SPEF instead.
  read_verilog [netlist dcr_channel]
  read_verilog [netlist pitcairn_dcr]
  link_design pitcairn_dcr
  read_spef [existing $folder/chip_$corner.spef]
  check_annotation $::env(FLAT_STA_REPORTS)/${mode}_${corner}_annotation.rpt
  source [existing $folder/boundary_$corner.tcl]

  # Sign-off holds scan_en and test_mode at the mode's values. The flow's
  # TEST_CONTROLS=free, if still set, would time shift paths in func.
  set ::env(TEST_CONTROLS) held
  set ::clock_tree_built 1
  read_sdc [flat_constraints $mode]
  set_propagated_clock [all_clocks]

  # On-chip variation
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

# The top's constraints end some exceptions at partition pins (the settings'
# bound at u_ch*/set_*), which are gone from the flat netlist, and read_sdc
# would drop them with a warning. A copy of the constraints sets them
# through the pins just inside the partitions instead, so that each mode's
# bound covers the whole path to the partition's registers. Through nets,
# OpenSTA crashed in shift.
proc flat_sta::flat_constraints {mode} {
  variable root
  set folder $::env(FLAT_STA_REPORTS)/constraints
  file mkdir $folder
  foreach path [glob $root/constraints/pitcairn_dcr_*.sdc $root/constraints/neighbours.tcl] {
    set channel [open $path]
    set text [read $channel]
    close $channel
    regsub -all {\-to \[get_pins \{(u_ch[^/\}]*)/([^\}]*)\}\]} $text \
      {-through [flat_sta::boundary_pins {\2} {\1}]} text
    if {[regexp {u_ch[^/\s]*/} $text pin]} {
      error "[file tail $path] still names the partition pin $pin, which the flat netlist does not have"
    }
    set channel [open $folder/[file tail $path] w]
    puts -nonewline $channel $text
    close $channel
  }
  return [existing $folder/pitcairn_dcr_$mode.sdc]
}

# Pins just inside the partitions on the nets of the ports that match the
# patterns. Every path across a partition pin passes one of them.
proc flat_sta::boundary_pins {{pattern *} {instances *}} {
  variable boundary
  set pins {}
  dict for {instance ports} $boundary {
    if {![string match $instances $instance]} continue
    foreach item $ports {
      lassign $item port inside
      if {![string match $pattern $port]} continue
      foreach name $inside {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
          error "pin $name at $instance/$port not found"
        }
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    error "no pin inside a partition is on a port that matches $instances/$pattern"
  }
  return $pins
}

# Fails unless every driver with a load has parasitics for the whole net
proc flat_sta::check_annotation {report} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]

  set unannotated {}
  set partial {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      if {[load_count $name] > 0} {
        lappend unannotated $name
      }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
      lappend partial $name
    }
  }

  set channel [open $report w]
  puts $channel "Drivers with loads and no parasitics: [llength $unannotated]"
  puts $channel [join $unannotated \n]
  puts $channel "Drivers with parasitics missing some loads: [llength $partial]"
  puts $channel [join $partial \n]
  close $channel
  if {[llength $unannotated] || [llength $partial]} {
    error "parasitics missing: [llength $unannotated] drivers without, [llength $partial] with part of their loads (see $report)"
  }
  puts "parasitics: every driver with a load is annotated"
}

proc flat_sta::load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "driver $name not found"
  }
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

# Register and SRAM clock pins
proc flat_sta::clock_sinks {} {
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    if {![string match *lgcp* [get_name [[$pin instance] cell]]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# One SPEF for the flat chip

# Header, units, name map and text of one SPEF
proc flat_sta::spef_read {path} {
  set channel [open [existing $path]]
  fconfigure $channel -translation lf -buffersize 4194304
  set text [read $channel]
  close $channel

  set body [string first "\n*D_NET " $text]
  set units [string first "\n*L_UNIT" $text]
  if {$body < 0 || $units < 0} {
    error "$path has no units or no nets"
  }
  set head [string range $text 0 [string first "\n" $text $units+1]]
  foreach {field scale} {C_UNIT {FF 1e-3 PF 1 NF 1e3} R_UNIT {OHM 1 KOHM 1e3 MOHM 1e6}} {
    if {![regexp "\\*$field\\s+(\\S+)\\s+(\\S+)" $head -> number unit]
        || ![dict exists $scale [string toupper $unit]]} {
      error "$path: no usable *$field"
    }
    dict set spef $field [expr {$number * [dict get $scale [string toupper $unit]]}]
  }
  foreach field {DIVIDER DELIMITER BUS_DELIMITER} {
    if {![regexp "\\*$field\\s+(\[^\\n\]+)" $head -> value]} {
      error "$path: no *$field"
    }
    dict set spef $field [string trim $value]
  }

  set divider [dict get $spef DIVIDER]
  set names {}
  set map [string first "\n*NAME_MAP" $text]
  if {$map >= 0 && $map < $body} {
    foreach line [split [string range $text $map $body] \n] {
      if {[scan $line {*%d %s} index name] == 2} {
        dict set names *$index [slash_divided $name $divider]
      }
    }
  }

  set ranges {}
  set start $body
  while {$start >= 0} {
    set end [string first "\n*END" $text $start]
    if {$end < 0} {
      error "$path: a net has no *END"
    }
    lappend ranges [list [expr {$start + 1}] $end]
    set start [string first "\n*D_NET " $text $end]
  }
  return [dict create path $path head $head text $text names $names ranges $ranges \
    C_UNIT [dict get $spef C_UNIT] R_UNIT [dict get $spef R_UNIT] \
    DIVIDER [dict get $spef DIVIDER] DELIMITER [dict get $spef DELIMITER] \
    BUS_DELIMITER [dict get $spef BUS_DELIMITER]]
}

# A name in the form of a SPEF whose divider is a slash. Sign-off writes its
# SPEF with the divider |, and the slashes in its names are those of the
# flattened RTL hierarchy, which the flat SPEF has to escape.
proc flat_sta::slash_divided {name divider} {
  if {$divider eq "/"} {
    return $name
  }
  return [string map [list \\\\ \\\\ \\$divider $divider \\/ \\/ / \\/ $divider /] $name]
}

proc flat_sta::resolve {names divider token} {
  if {[string index $token 0] ne "*"} {
    return [slash_divided $token $divider]
  }
  set colon [string first : $token]
  if {$colon < 0} {
    return [dict get $names $token]
  }
  return [dict get $names [string range $token 0 $colon-1]][string range $token $colon end]
}

# {name total connections capacitors resistors}: names resolved, values in pF and ohm.
# Coupling capacitance goes to ground at this net's node, as read_spef does
# by default, so that no node of another net is named.
proc flat_sta::net_parse {spef range} {
  set names [dict get $spef names]
  set divider [dict get $spef DIVIDER]
  set capacitance_scale [dict get $spef C_UNIT]
  set resistance_scale [dict get $spef R_UNIT]
  set lines [split [string range [dict get $spef text] {*}$range] \n]
  lassign [regexp -all -inline {\S+} [lindex $lines 0]] - name total
  set name [resolve $names $divider $name]
  set prefix $name:
  set length [string length $prefix]
  set connections {}
  set pins {}
  set capacitors {}
  set resistors {}
  set section ""
  foreach line [lrange $lines 1 end] {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [llength $fields] {
      0 continue
      1 {
        set section [lindex $fields 0]
        continue
      }
    }
    switch -- $section {
      *CONN {
        set pin [resolve $names $divider [lindex $fields 1]]
        lappend connections [list [lindex $fields 0] $pin [lrange $fields 2 end]]
        dict set pins $pin 1
      }
      *CAP {
        if {[llength $fields] == 3} {
          lappend capacitors [list [resolve $names $divider [lindex $fields 1]] [expr {[lindex $fields 2] * $capacitance_scale}]]
        } else {
          set value [expr {[lindex $fields 3] * $capacitance_scale}]
          foreach token [lrange $fields 1 2] {
            set node [resolve $names $divider $token]
            if {[dict exists $pins $node] || [string equal -length $length $prefix $node]} {
              lappend capacitors [list $node $value]
            }
          }
        }
      }
      *RES {
        lappend resistors [list [resolve $names $divider [lindex $fields 1]] [resolve $names $divider [lindex $fields 2]] \
          [expr {[lindex $fields 3] * $resistance_scale}]]
      }
    }
  }
  return [dict create name $name total [expr {$total * $capacitance_scale}] connections $connections capacitors $capacitors resistors $resistors]
}

# Highest internal node index of a net
proc flat_sta::node_top {net} {
  set prefix [dict get $net name]:
  set length [string length $prefix]
  set top 0
  foreach item [concat [dict get $net capacitors] [dict get $net resistors]] {
    foreach node [lrange $item 0 end-1] {
      if {[string equal -length $length $prefix $node]} {
        set index [string range $node $length end]
        if {[string is integer -strict $index] && $index > $top} {
          set top $index
        }
      }
    }
  }
  return $top
}

# A partition name below its instance. The partition's names carry the
# levels of its flattened RTL hierarchy, so the divider in them is escaped.
proc flat_sta::below {instance name} {
  return $instance/[string map {/ \\/} [string map {\\/ /} $name]]
}

# A partition node below its instance: a pin, or an internal node of the
# net, which is renumbered when the net is joined to a top net
proc flat_sta::partition_node {instance net node {joined ""} {offset 0}} {
  set prefix [dict get $net name]:
  set length [string length $prefix]
  if {[string equal -length $length $prefix $node]} {
    set index [string range $node $length end]
    if {[string is integer -strict $index]} {
      if {$joined ne ""} {
        return $joined:[expr {$index + $offset}]
      }
      return [below $instance [dict get $net name]]:$index
    }
  }
  set split [string last : $node]
  if {$split < 0} {
    error "[dict get $net name]: port node $node on a net without the port"
  }
  return [below $instance [string range $node 0 $split-1]][string range $node $split end]
}

proc flat_sta::unescaped {name} {
  return [string map {\\ {}} $name]
}

proc flat_sta::net_write {channel name total connections capacitors resistors} {
  puts $channel "*D_NET $name [format %.6g $total]\n*CONN"
  foreach connection $connections {
    puts $channel [join [concat [lrange $connection 0 1] [lindex $connection 2]]]
  }
  puts $channel "*CAP"
  set index 0
  foreach item $capacitors {
    puts $channel "[incr index] [lindex $item 0] [format %.6g [lindex $item 1]]"
  }
  puts $channel "*RES"
  set index 0
  foreach item $resistors {
    puts $channel "[incr index] [lindex $item 0] [lindex $item 1] [format %.6g [lindex $item 2]]"
  }
  puts $channel "*END\n"
}

# Writes the top's nets, the partition's nets once for each instance, and
# every net through a partition pin as one net, joined at that pin. Returns
# {instance {{port {pin ...}} ...}}, with the pins on each port's net inside
# the partition.
proc flat_sta::flatten {top_path partition_path out_path} {
  variable partitions
  set top [spef_read $top_path]
  set partition [spef_read $partition_path]
  foreach spef [list $top $partition] {
    if {[dict get $spef DELIMITER] ne ":"} {
      error "[dict get $spef path]: *DELIMITER is [dict get $spef DELIMITER], not :"
    }
  }
  if {[dict get $top BUS_DELIMITER] ne [dict get $partition BUS_DELIMITER]} {
    error "the SPEFs differ in *BUS_DELIMITER"
  }

  set channel [open $out_path.tmp w]
  fconfigure $channel -translation lf -buffersize 4194304
  set head [dict get $top head]
  regsub {\*C_UNIT[^\n]*} $head {*C_UNIT 1 PF} head
  regsub {\*R_UNIT[^\n]*} $head {*R_UNIT 1 OHM} head
  regsub {\*DIVIDER[^\n]*} $head {*DIVIDER /} head
  puts $channel "[string trimright $head]\n"

  # Partition nets, those of ports kept for joining
  set port_nets {}
  foreach range [dict get $partition ranges] {
    set net [net_parse $partition $range]
    set ports [lmap connection [dict get $net connections] {
      if {[lindex $connection 0] ne "*P"} continue
      unescaped [lindex $connection 1]
    }]
    if {[llength $ports] > 1} {
      error "partition net [dict get $net name] joins the ports $ports, which can't be flattened"
    } elseif {[llength $ports]} {
      dict set port_nets [lindex $ports 0] $net
      continue
    }
    foreach instance $partitions {
      set connections [lmap connection [dict get $net connections] {
        lreplace $connection 1 1 [partition_node $instance $net [lindex $connection 1]]
      }]
      set capacitors [lmap item [dict get $net capacitors] {
        lreplace $item 0 0 [partition_node $instance $net [lindex $item 0]]
      }]
      set resistors [lmap item [dict get $net resistors] {
        lreplace $item 0 1 [partition_node $instance $net [lindex $item 0]] [partition_node $instance $net [lindex $item 1]]
      }]
      net_write $channel [below $instance [dict get $net name]] [dict get $net total] $connections $capacitors $resistors
    }
  }

  # Top nets
  set boundary {}
  set joined 0
  foreach range [dict get $top ranges] {
    set net [net_parse $top $range]
    set name [dict get $net name]
    set connections {}
    set capacitors [dict get $net capacitors]
    set resistors [dict get $net resistors]
    set total [dict get $net total]
    set junctions {}
    set next [expr {[node_top $net] + 1}]
    foreach connection [dict get $net connections] {
      lassign $connection kind pin rest
      set split [string last : $pin]
      set owner [string range $pin 0 $split-1]
      if {$kind ne "*I" || $owner ni $partitions} {
        lappend connections $connection
        continue
      }
      set port [unescaped [string range $pin $split+1 end]]
      set junction $name:$next
      dict set junctions $pin $junction
      incr next
      incr joined
      if {![dict exists $port_nets $port]} {
        # Nothing inside the partition
        dict lappend boundary $owner [list $port {}]
        continue
      }
      set inner [dict get $port_nets $port]
      set offset $next
      incr next [expr {[node_top $inner] + 1}]
      set total [expr {$total + [dict get $inner total]}]
      set ends {}
      set inside {}
      foreach inner_connection [dict get $inner connections] {
        lassign $inner_connection inner_kind inner_pin inner_rest
        if {$inner_kind eq "*P"} {
          dict set ends $inner_pin $junction
        } else {
          set outer [partition_node $owner $inner $inner_pin]
          dict set ends $inner_pin $outer
          lappend connections [list *I $outer $inner_rest]
          set split [string last : $outer]
          regsub -all {\\([^/])} [string range $outer 0 $split-1]/[string range $outer $split+1 end] {\1} path
          lappend inside $path
        }
      }
      dict lappend boundary $owner [list $port $inside]
      foreach item [dict get $inner capacitors] {
        lassign $item node value
        if {![dict exists $ends $node]} {
          set node [partition_node $owner $inner $node $name $offset]
        } else {
          set node [dict get $ends $node]
        }
        lappend capacitors [list $node $value]
      }
      foreach item [dict get $inner resistors] {
        set nodes [lmap node [lrange $item 0 1] {
          expr {[dict exists $ends $node] ? [dict get $ends $node] : [partition_node $owner $inner $node $name $offset]}
        }]
        lappend resistors [list {*}$nodes [lindex $item 2]]
      }
    }
    if {[dict size $junctions]} {
      set capacitors [lmap item $capacitors {
        set node [lindex $item 0]
        expr {[dict exists $junctions $node] ? [list [dict get $junctions $node] [lindex $item 1]] : $item}
      }]
      set resistors [lmap item $resistors {
        lassign $item first second value
        if {[dict exists $junctions $first]} {
          set first [dict get $junctions $first]
        }
        if {[dict exists $junctions $second]} {
          set second [dict get $junctions $second]
        }
        list $first $second $value
      }]
    }
    net_write $channel $name $total $connections $capacitors $resistors
  }
  close $channel
  if {!$joined} {
    error "no top net in $top_path reaches a partition pin"
  }
  dict for {port net} $port_nets {
    if {[llength [dict get $net connections]] < 2} continue
    foreach instance $partitions {
      if {![dict exists $boundary $instance] || [lsearch -index 0 -exact [dict get $boundary $instance] $port] < 0} {
        error "no top net in $top_path reaches $instance/$port, whose net has parasitics inside the partition"
      }
    }
  }
  file rename -force $out_path.tmp $out_path
  puts "flat parasitics: $joined partition pins joined to top nets"
  return $boundary
}
