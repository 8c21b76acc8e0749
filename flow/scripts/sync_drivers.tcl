# Synchronizer inputs

# A register whose data comes, through buffers only, from a register on an
# asynchronous clock is a synchronizer's first stage. Its data net needs a sharp
# edge, but the crossing's bound leaves it untimed, so repair never sizes it
# (a size-1 scan flop and buf_2 stages gave 0.97 ns at the first stage in
# signoff-top-7). Every stage on the way whose load sees more than SYNC_SLEW
# at the flow's estimate is sized up.
# Hooks are sourced inside a procedure, so what the procedures share is global.
set ::sync_slew $::env(SYNC_SLEW)
set ::sync_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sync_block [ord::get_db_block]

proc sync_clocks { pin } {
  if { $pin eq "" || [catch { get_property $pin clocks } clocks] } {
    return {}
  }
  return [lsort [lmap clock $clocks { get_name $clock }]]
}

# {driver load} pairs from the first stage's D pin back to the launching
# register, or nothing when the data is not a crossing
proc sync_path { register } {
  set data [get_pins -quiet [get_full_name $register]/D]
  set capture [sync_clocks [get_pins -quiet [get_full_name $register]/CLK]]
  if { $data eq "" || $capture eq "" } {
    return {}
  }
  set load $data
  set path {}
  while { 1 } {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      return {}
    }
    set cell [get_cells -of_objects $driver]
    lappend path [list $cell $load]
    if { ![get_property [get_lib_cells -of_objects $cell] is_buffer] } {
      break
    }
    set load [get_pins [get_full_name $cell]/A]
  }
  set launch [sync_clocks [get_pins -quiet [get_full_name $cell]/CLK]]
  if { $launch eq "" || $launch eq $capture } {
    return {}
  }

  # cfg_clk and core_clk are timed together, so only a path under the
  # crossing's own bound counts
  foreach end [find_timing_paths -to $data -path_delay max] {
    if { [$end is_path_delay] } {
      return [lreverse $path]
    }
  }
  return {}
}

proc sync_worst { paths } {
  set worst 0.0
  foreach path $paths {
    set worst [expr {max($worst, [get_property [lindex $path end 1] slew_max])}]
  }
  return $worst
}

estimate_parasitics -placement
set sync_paths {}
foreach register [all_registers -edge_triggered -cells] {
  set path [sync_path $register]
  if { [llength $path] } {
    lappend sync_paths $path
  }
}
set sync_before [sync_worst $sync_paths]

# Drivers
set ::sync_added 0
set ::sync_resized 0
set ::sync_dbu [$sync_block getDbUnitsPerMicron]

proc sync_location { object } {
  if { [sta::object_type $object] eq "Pin" } {
    set inst [[sta::sta_to_db_pin $object] getInst]
  } else {
    set inst [sta::sta_to_db_inst $object]
  }
  return [lmap value [$inst getLocation] { expr {$value / double($::sync_dbu)} }]
}

proc sync_driver { load } {
  return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]]
}

proc sync_buffer { load location } {
  set name sync_drive$::sync_added
  insert_buffer -buffer_cell [lindex $::sync_buffers 0] -load_pins $load -location $location \
    -buffer_name $name -net_name ${name}_net
  estimate_parasitics -placement
  incr ::sync_added
  return [sync_driver $load]
}

proc sync_size { cell load } {
  foreach master $::sync_buffers {
    if { [get_property $load slew_max] <= $::sync_slew } {
      return
    }
    set current [get_name [get_lib_cells -of_objects $cell]]
    if { [lsearch $::sync_buffers $current] >= [lsearch $::sync_buffers $master] } {
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    estimate_parasitics -placement
    incr ::sync_resized
  }
}

# Only the synchronizer's own part of the way is sized. Its first driver
# that is a register or gate, or that also drives other loads, gets a
# buffer of its own beside it for the branch instead: upsizing a shared
# buffer sped up a timed path beside it (stop_request[3] into u_search3's
# stop_request_last missed hold by 0.005 ns in top-v2). A wire too long for
# one buffer gets repeaters half way to the load.
proc sync_shared { load } {
  return [expr {[llength [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == input"]] > 1}]
}

foreach path $sync_paths {
  set own {}
  foreach stage [lreverse $path] {
    lassign $stage cell load
    if { [get_property [get_lib_cells -of_objects $cell] is_buffer] && ![sync_shared $load] } {
      set own [linsert $own 0 $stage]
      continue
    }
    if { [get_property $load slew_max] > $::sync_slew } {
      set own [linsert $own 0 [list [sync_buffer $load [sync_location $cell]] $load]]
    }
    break
  }

  foreach stage $own {
    lassign $stage cell load
    if { [get_property $load slew_max] <= $::sync_slew } {
      continue
    }
    sync_size $cell $load
    for { set repeat 0 } { $repeat < 3 && [get_property $load slew_max] > $::sync_slew } { incr repeat } {
      lassign [sync_location $cell] x y
      lassign [sync_location $load] load_x load_y
      set cell [sync_buffer $load [list [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}]]]
      sync_size $cell $load
    }
  }
}
estimate_parasitics -placement
utl::info FLW 920 [format "synchronizer inputs: %d paths, worst slew %.3f ns before, %.3f ns after, %d buffers added, %d resized" \
  [llength $sync_paths] $sync_before [sync_worst $sync_paths] $::sync_added $::sync_resized]
foreach path $sync_paths {
  lassign [lindex $path end] cell load
  if { [get_property $load slew_max] > $::sync_slew } {
    utl::warn FLW 921 [format "%s: %.3f ns at the flow's estimate" [get_full_name $load] [get_property $load slew_max]]
  }
}
