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
# and ECO_KEEPOUT_TCL, a level's own placement rules for the ECO.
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
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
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

remove_fillers
# ECO_FULL_REROUTE routes the whole level again after the edits. At the top,
# the incremental global route of the edited nets had not ended after 45
# minutes in three tries, while the flow's whole global route takes under a
# minute there.
set full_reroute [eco_setting ECO_FULL_REROUTE 0]
if { !$full_reroute } {
  global_route -start_incremental
}
set_dont_use $::env(DONT_USE_CELLS)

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

# Capacitance is held to 0.25 pF here, under the library's 0.3 pF, because
# sign-off extracts 12% more at the slow corner.
set_max_capacitance 0.25 [current_design]
repair_design -slew_margin $cap_margin -cap_margin $cap_margin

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
repair_timing -hold -hold_margin 0.1 -verbose
if { [eco_setting ECO_PORTS_AFTER_REPAIR 0] } {
  buffer_ports $block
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
