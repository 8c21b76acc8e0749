# Timing ECO on a routed level, with the routed level's extracted parasitics

# Repair at global route saw the partition's span and formatter paths within
# its margin, but the extracted layout misses them by up to 0.7 ns. The
# repair is redone here on extracted parasitics, and only the nets that it
# touches are routed again. Buffering on extracted nets crashes the resizer
# here, so setup repair only sizes cells. Sign-off extracts with 12% more and
# less capacitance at the slow and fast corners than the flow's nominal
# rules, so the margins are 0.15 ns for setup and 0.1 ns for hold.
#
# Later rounds set these from the environment (flow/flow.mk names each
# round's values): ECO_SETUP_MARGIN and ECO_CAP_MARGIN; ECO_TRIM_MARGIN,
# below which slack a path's delay cells are made smaller where hold allows;
# ECO_ANTENNA_ITERS, rounds of antenna repair after the reroute; and
# ECO_PORTS_AFTER_REPAIR, which buffers the ports again after hold repair;
# ECO_SRAM_BUFFERS (1 by default), the buffers at far macro inputs below;
# ECO_PORT_SKIP, a pattern of ports that get no buffer;
# ECO_KEEPOUT_TCL, a level's own placement rules for the ECO;
# ECO_CAPTURE_DISTANCE, in um, beyond which a register on a macro output is
# moved next to the pin; ECO_MAX_SLEW, a slew limit for repair_design in ns;
# ECO_CLOCK_REACH, in um, beyond which a register's
# clock pin goes over to a nearer leaf, and ECO_CLOCK_EARLY, which moves
# registers on upper tree nodes to a leaf as well; ECO_SLOW_SPEF and ECO_FAST_SPEF, an
# extraction for each corner; ECO_ROUTE_ESTIMATE, which repairs slew and
# capacitance again on a global route of the edited nets; ECO_HOLD_MARGIN,
# in ns; ECO_PARTIAL_NETS, which mends nets that the extraction reaches
# only in part; ECO_WEAK_DRIVER_MARGIN, which sizes up size-1 drivers near
# their limits; PARTITION_INPUT_DRIVER and PARTITION_INPUT_WEAKER, as at the
# top's resize step; and ECO_REPAIR_DESIGN, below.
proc eco_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}
set setup_margin [eco_setting ECO_SETUP_MARGIN 0.15]
set cap_margin [eco_setting ECO_CAP_MARGIN 10]
set trim_margin [eco_setting ECO_TRIM_MARGIN ""]
set antenna_iters [eco_setting ECO_ANTENNA_ITERS 0]
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
# Each corner can take its own extraction (ECO_SLOW_SPEF, ECO_FAST_SPEF),
# such as sign-off's, whose rules and corner scaling differ from the flow's.
# The parasitics go in ahead of the constraints, which measure the mean
# clock arrival that the port budgets count from.
foreach corner $corners {
  read_spef -corner $corner [eco_setting ECO_[string toupper $corner]_SPEF $::env(ECO_SPEF)]
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
report_worst_slack -max
report_worst_slack -min

proc sta_pin_name { iterm } {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Nets whose pins changed while their cells stayed put
set ::rewired [dict create]
proc touched_nets { block before } {
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $::rewired {
    dict set touched $name $net
  }
  return $touched
}

# Weak drivers on long extracted wires
# repair_design judges a net by its Steiner tree, which on this partition
# can read half the extracted wire, so a buf_1 fanning out 380 um across
# both spans kept 278 fF. A buffer or inverter of size 1 whose
# extracted load is over its library limit (0.3 pF) less the margin takes
# size 2. Nets that this round edited have no valid SPEF and are left to the
# repair below. With sram_inputs, one that drives an SRAM input does too.
proc size_weak_drivers { block before margin { sram_inputs 0 } } {
  set edited [touched_nets $block $before]
  set limit [expr {0.3e-12 * (1 - $margin / 100.0)}]
  set resized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^(sg13g2_(buf|inv))_1$} $master -> base] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isOutputSignal] || $net == "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $edited [$net getName]] } {
        continue
      }
      set sram 0
      if { $sram_inputs } {
        foreach load [$net getITerms] {
          if { [$load isInputSignal] && [string match RM_IHPSG13_* [[[$load getInst] getMaster] getName]] } {
            set sram 1
          }
        }
      }
      set load [[get_nets -of_objects [get_pins [sta_pin_name $iterm]]] capacitance [sta::cmd_scene] max]
      if { $sram || $load > $limit } {
        replace_cell [get_cells [$inst getName]] ${base}_2
        utl::info FLW 14 [format "%s (%s) drives %.0f fF%s: %s_2." [$inst getName] $master [expr {$load * 1e15}] \
          [expr {$sram ? " into an SRAM" : ""}] $base]
        incr resized
      }
    }
  }
  utl::info FLW 15 "$resized weak drivers resized."
}

# Size-1 drivers near their limits (ECO_WEAK_DRIVER_MARGIN, in percent)
# A round that routes the whole level again moves each net's load and slew
# on sign-off's extraction. On the top (top-v6-eco1) a buf_1 on a 910 um net
# went from 0.30 to 0.304 pF against its 0.3 pF limit, and a buf_1 on the
# search SRAM's address from 0.53 to 0.60 ns of slew against the SRAM's
# 0.595 ns. Before any edit, every buffer or inverter of size 1 whose
# extracted load is over that limit less the margin, or that drives an input
# of a kit SRAM, whose slew limit is a quarter of the cells', takes size 2
# (size_weak_drivers, above).
if { [eco_setting ECO_WEAK_DRIVER_MARGIN ""] ne "" } {
  size_weak_drivers $block $before [eco_setting ECO_WEAK_DRIVER_MARGIN ""] 1
}
# At the top, buffers and inverters that repair added after placement on
# partition pins get the partition's assumed drive, as at the resize step
if { [eco_setting PARTITION_INPUT_DRIVER ""] ne "" } {
  source [file dirname [info script]]/partition_input_drivers.tcl
}

# Pins that the extraction leaves off their net
# The router can start a branch in the middle of another segment of the same
# net without a junction, and the extraction then drops the branch and its
# pin (a tie net to three neighbouring SRAM pins in the top's first routing
# with the corrected partition views). A tie pin so dropped gets a tie cell
# of its own beside it, so that its route changes shape, and any other such
# net is routed again.
proc mend_partial_nets { block } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set partial 0
  set tie_nets 0
  set rerouted 0
  set driver ""
  foreach line [split $annotation "\n"] {
    if { [regexp {^Found [0-9]+ partially} $line] } {
      set partial 1
      continue
    }
    if { [regexp {^Found} $line] } {
      set partial 0
      continue
    }
    if { !$partial } {
      continue
    }
    if { [regexp {^  (\S+)} $line -> load_name] } {
      set master [[$driver getInst] getMaster]
      set load [sta::sta_to_db_pin [get_pins $load_name]]
      set net [$driver getNet]
      dict set ::rewired [$net getName] $net
      if { [regexp {^sg13g2_tie(lo|hi)$} [$master getName]] } {
        incr tie_nets
        set tie [odb::dbInst_create $block $master "tie_split_$tie_nets"]
        lassign [$load getAvgXY] found x y
        $tie setLocation $x [expr {$y - 5 * [$block getDbUnitsPerMicron]}]
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block "tie_split_${tie_nets}_net"]
        $load disconnect
        $load connect $tie_net
        [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
        utl::info FLW 22 "$load_name left off [$net getName] by the extraction: tie cell of its own."
      } else {
        incr rerouted
        utl::info FLW 22 "$load_name left off [$net getName] by the extraction: net routed again."
      }
    } elseif { [regexp {^ (\S+)} $line -> driver_name] } {
      set driver [sta::sta_to_db_pin [get_pins $driver_name]]
    }
  }
  utl::info FLW 23 "Partly extracted nets: $tie_nets tie pins split off, $rerouted pins routed again."
}
remove_fillers
# ECO_FULL_REROUTE routes the whole level again after the edits. At the top,
# the incremental global route of the edited nets had not ended after 45
# minutes in three tries, while the flow's whole global route takes under a
# minute there.
set full_reroute [eco_setting ECO_FULL_REROUTE 0]
set route_estimate [eco_setting ECO_ROUTE_ESTIMATE 0]
if { !$full_reroute } {
  global_route -start_incremental
}
set_dont_use $::env(DONT_USE_CELLS)

# Nets made before the incremental route starts get no route
if { [eco_setting ECO_PARTIAL_NETS 0] } {
  mend_partial_nets $block
}

# Ports that meet logic directly get a buffer of their own. The scan ports
# were stitched after the flow buffered its ports, and hold repair can hang
# a flop straight on a port again, so this runs before and after repair.
proc is_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc buffer_ports { block } {
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set name [$bterm getName]
    if { [string match [eco_setting ECO_PORT_SKIP ""] $name] } {
      continue
    }
    set stem port_buffer_[regsub -all {[][]} $name _]
    if { [$bterm getIoType] eq "INPUT" } {
      # Each pin is looked up alone: a list of names quotes the backslashes
      # of escaped instance names again, and those pins then match nothing.
      # Antenna diodes stay on the port's own net.
      set loads {}
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if { ![is_buffer [$iterm getInst]] && ![string match sg13g2_antenna* [$master getName]] } {
          lappend loads [get_pins [sta_pin_name $iterm]]
        }
      }
      if { [llength $loads] > 0 } {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $loads \
          -buffer_name $stem -net_name ${stem}_net
        incr count
      }
    } elseif { [$bterm getIoType] eq "OUTPUT" } {
      set driver [$net getFirstOutput]
      if { $driver != "NULL" && ![is_buffer [$driver getInst]] } {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins [get_ports $name] \
          -buffer_name $stem -net_name ${stem}_net
        incr count
      }
    }
  }
  utl::info FLW 8 "$count ports buffered."
}
buffer_ports $block

# Register clock pins far from their driver (ECO_CLOCK_REACH, in um) or one
# stage early (ECO_CLOCK_EARLY) go over to a leaf of their tree
if { [eco_setting ECO_CLOCK_REACH ""] ne "" } {
  source [file dirname [info script]]/clock_sinks.tcl
  move_clock_sinks $block [eco_setting ECO_CLOCK_REACH ""] 8 [eco_setting ECO_CLOCK_EARLY 0]
}

# Capacitance is held to 0.25 pF here, under the library's 0.3 pF, because
# sign-off extracts 12% more at the slow corner.
set_max_capacitance 0.25 [current_design]

# The library has o21ai and several other gates in size 1 only, so sizing
# can't mend one that drives a long wire (u_formatter's _2913_ at 2.8 ns of
# slew and 2.3 ns of delay on sign-off's extraction). ECO_MAX_SLEW, in ns,
# sets a slew limit under which repair_design buffers such nets, since
# timing repair can't buffer on extracted nets here.
if { [eco_setting ECO_MAX_SLEW ""] ne "" } {
  set_max_transition [eco_setting ECO_MAX_SLEW ""] [current_design]
}
# ECO_REPAIR_DESIGN=0 leaves slew and capacitance as routed. On the top,
# this repair on sign-off's extraction buffered 413 nets, clock and port
# nets with their trunk rule and antenna diodes among them, and their
# incremental routes came out open.
if { [eco_setting ECO_REPAIR_DESIGN 1] } {
  repair_design -slew_margin $cap_margin -cap_margin $cap_margin
}

# Registers on macro outputs
# The plan registers every SRAM output at its pin, but placement left some
# capture registers up to 220 um away, where the macro's own output drives
# the wire (64 fF limit). Each is moved to the nearest free row site beside
# its pin, and the wire moves to the register's output.
proc pin_offset { mterm orient } {
  set master [$mterm getMaster]
  set box [$mterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if { $orient in {MY R180} } {
    set x [expr {[$master getWidth] - $x}]
  }
  if { $orient in {MX R180} } {
    set y [expr {[$master getHeight] - $y}]
  }
  return [list $x $y]
}

proc free_gaps { segments used } {
  set gaps {}
  foreach segment $segments {
    lassign $segment start end
    foreach interval [lsort -integer -index 0 $used] {
      lassign $interval low high
      if { $high <= $start || $low >= $end } {
        continue
      }
      if { $low > $start } {
        lappend gaps [list $start $low]
      }
      set start [expr {max($start, $high)}]
    }
    if { $end > $start } {
      lappend gaps [list $start $end]
    }
  }
  return $gaps
}

proc move_capture_registers { block distance } {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round($distance * $dbu)}]
  set reach [expr {150 * $dbu}]

  set registers [dict create]
  foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
  }

  # Row segments and the intervals that cells and blockages take in each row
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set used [dict create]
  set boxes {}
  foreach inst [$block getInsts] {
    lappend boxes [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  set row_ys [lsort -integer [dict keys $segments]]
  foreach box $boxes {
    set index [expr {max(0, [lsearch -bisect -integer $row_ys [expr {[$box yMin] - $row_height + 1}]])}]
    foreach row_y [lrange $row_ys $index end] {
      if { $row_y >= [$box yMax] } {
        break
      }
      if { $row_y + $row_height > [$box yMin] } {
        dict lappend used $row_y [list [$box xMin] [$box xMax]]
      }
    }
  }

  # Farthest first. A register moves only to a site within the distance or
  # at half its old distance, so that near misses keep their wires.
  set candidates {}
  foreach macro [$block getInsts] {
    if { ![[$macro getMaster] isBlock] } {
      continue
    }
    foreach output [$macro getITerms] {
      set net [$output getNet]
      if { ![$output isOutputSignal] || $net == "NULL" } {
        continue
      }
      lassign [$output getAvgXY] found pin_x pin_y
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if { $inst == $macro || ![dict exists $registers [$inst getName]] || [$inst isFixed] } {
          continue
        }
        lassign [$load getAvgXY] found load_x load_y
        set before [expr {abs($load_x - $pin_x) + abs($load_y - $pin_y)}]
        if { $before > $limit } {
          lappend candidates [list $before $load $output $pin_x $pin_y]
        }
      }
    }
  }

  set moved 0
  foreach candidate [lsort -integer -decreasing -index 0 $candidates] {
    lassign $candidate before load output pin_x pin_y
    set inst [$load getInst]
    set pin_name [[$output getInst] getName]/[[$output getMTerm] getName]
    set width [[$inst getMaster] getWidth]
    set old_box [$inst getBBox]
    set old_interval [list [$old_box xMin] [$old_box xMax]]
    set best {}
    dict for {row_y row_segments} $segments {
      if { abs($row_y - $pin_y) > $reach } {
        continue
      }
      set orient [lindex $row_segments 0 2]
      lassign [pin_offset [$load getMTerm] $orient] offset_x offset_y
      set row_used {}
      if { [dict exists $used $row_y] } {
        set row_used [dict get $used $row_y]
      }
      if { $row_y == [$old_box yMin] } {
        set row_used [lsearch -exact -all -inline -not $row_used $old_interval]
      }
      foreach gap [free_gaps $row_segments $row_used] {
        lassign $gap low high
        if { $high - $low < $width } {
          continue
        }
        set x [expr {min(max($pin_x - $offset_x, $low), $high - $width)}]
        set origin [lindex $row_segments 0 0]
        set x [expr {$origin + ($x - $origin) / $site_width * $site_width}]
        if { $x < $low } {
          incr x $site_width
        }
        set cost [expr {abs($x + $offset_x - $pin_x) + abs($row_y + $offset_y - $pin_y)}]
        if { $best eq "" || $cost < [lindex $best 0] } {
          set best [list $cost $x $row_y $orient]
        }
      }
    }
    if { $best eq "" || ([lindex $best 0] > $limit && 2 * [lindex $best 0] > $before) } {
      utl::warn FLW 12 [format "No free site nearer %s than %.1f um for %s." $pin_name \
        [expr {$before / double($dbu)}] [$inst getName]]
      continue
    }
    lassign $best cost x y orient
    dict set used [$old_box yMin] [lsearch -exact -all -inline -not [dict get $used [$old_box yMin]] $old_interval]
    dict lappend used $y [list $x [expr {$x + $width}]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    utl::info FLW 11 [format "%s moved to %.1f um from %s (was %.1f um)." [$inst getName] \
      [expr {$cost / double($dbu)}] $pin_name [expr {$before / double($dbu)}]]
    incr moved
  }
  utl::info FLW 13 "$moved capture registers moved next to their macro pins."
}

set capture_distance [eco_setting ECO_CAPTURE_DISTANCE ""]
if { $capture_distance ne "" } {
  move_capture_registers $block $capture_distance
}


# SRAM inputs whose driver stands more than 150 um away get a buffer at
# their pins. Left to repair_design, the read addresses, which come round the
# stack from the logic south of it, kept 0.95 ns of slew against 0.6 ns.
set dbu [$block getDbUnitsPerMicron]
set sram_buffers 0
set sram_nets [expr {[eco_setting ECO_SRAM_BUFFERS 1] ? [$block getNets] : {}}]
foreach net $sram_nets {
  if { [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] == "NULL" } {
    continue
  }
  set pins {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] && ![string match *CLK [[$iterm getMTerm] getName]] } {
      lassign [$iterm getAvgXY] found x y
      lappend pins [sta_pin_name $iterm]
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $pins] == 0 } {
    continue
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  if { abs($driver_x - $x) + abs($driver_y - $y) > 150 * $dbu } {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins [get_pins $pins] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_buffer_$sram_buffers -net_name sram_buffer_${sram_buffers}_net
    incr sram_buffers
  }
}
utl::info FLW 7 "$sram_buffers buffers at SRAM inputs."

# Delay cells that hold repair put on a path that now misses setup are made
# one size smaller, each kept only if its own hold slack stays above 0.1 ns.
proc trim_delay_cells { margin } {
  set smaller [dict create sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1]
  set trimmed 0
  set kept 0
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set cells [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
      foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        set cell [$inst liberty_cell]
        if { $cell ne "NULL" && [dict exists $smaller [$cell name]] } {
          dict set cells [get_full_name $inst] 1
        }
      }
    }
    if { [dict size $cells] == 0 } {
      break
    }
    set changed 0
    foreach name [dict keys $cells] {
      set inst [get_cells $name]
      set master [get_property $inst ref_name]
      if { ![dict exists $smaller $master] } {
        continue
      }
      replace_cell $inst [dict get $smaller $master]
      if { [get_property [get_pins $name/X] slack_min] < 0.1 } {
        replace_cell $inst $master
        incr kept
      } else {
        incr trimmed
        incr changed
      }
    }
    if { $changed == 0 } {
      break
    }
  }
  utl::info FLW 9 "$trimmed delay cells made smaller, $kept kept for hold."
}
if { $trim_margin ne "" } {
  trim_delay_cells $trim_margin
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose
repair_timing -hold -hold_margin [eco_setting ECO_HOLD_MARGIN 0.1] -verbose
if { [eco_setting ECO_PORTS_AFTER_REPAIR 0] } {
  buffer_ports $block
}

# Slew and capacitance on a global route of the edited nets
# The nets that a round creates or moves have no extracted parasitics, so
# repair on the SPEF sized their drivers on pin loads alone (a buf_1 on the
# scan enable tree came out at 175 fF). They are routed globally here and
# the design is repaired again on estimates from that route. Timing repair
# stays above on the SPEF, because the global route estimate was up to 0.7
# ns off. The resizer builds its buffer trees from Steiner trees here, since
# the routes of unedited nets come from the database's guides, which miss
# pins on some nets, and it stops on those (RSZ-0074).
if { $route_estimate } {
  size_weak_drivers $block $before $cap_margin
  dict for {name net} [touched_nets $block $before] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  if { $full_reroute } {
    global_route -congestion_iterations 30
  } else {
    global_route -end_incremental
  }
  estimate_parasitics -global_routing
  est::set_parasitics_src placement
  if { !$full_reroute } {
    global_route -start_incremental
  }
  repair_design -slew_margin $cap_margin -cap_margin $cap_margin
}

# A level's own placement rules for the ECO (ECO_KEEPOUT_TCL): it defines
# release_supply_keepout, which undoes them after placement
if { [eco_setting ECO_KEEPOUT_TCL ""] ne "" } {
  source $::env(ECO_KEEPOUT_TCL)
}
detailed_placement
if { [eco_setting ECO_KEEPOUT_TCL ""] ne "" } {
  release_supply_keepout
}
check_placement

# New, moved and resized cells lose the wires of every net on them
set touched [touched_nets $block $before]
if { $full_reroute } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 6 "Every net routed again ([dict size $touched] touched by the ECO)."
  global_route -congestion_iterations 30 -congestion_report_file $::env(ECO_DIR)/eco_congestion.rpt
} else {
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 6 "[dict size $touched] nets routed again."
  global_route -end_incremental -congestion_report_file $::env(ECO_DIR)/eco_congestion.rpt
}

detailed_route -output_drc $::env(ECO_DIR)/eco_route_drc.rpt -verbose 1

# Rerouted nets can break the antenna rules again: repair with diodes and
# route the repaired nets, as the flow's routing step does.
for { set iter 0 } { $iter < $antenna_iters } { incr iter } {
  set violations [check_antennas]
  utl::info FLW 10 "Antenna round $iter: $violations nets over the rule."
  if { $violations == 0 || ![repair_antennas -ratio_margin 10] } {
    break
  }
  detailed_route -output_drc $::env(ECO_DIR)/eco_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(ECO_DIR)/eco_antennas.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_DIR)/6_1_fill.sdc
