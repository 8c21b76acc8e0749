# Scan chains by location within each clock domain

# execute_dft_plan mixes clocks without lockup latches and may end a chain on
# a synchronizer's first stage, so the chains are stitched here instead.

proc scan_clock_root { iterm } {
  # Walk back from a clock pin through buffers, inverters and clock gates to
  # the port that feeds it.
  set net [$iterm getNet]
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [$inst findITerm GATE] != "NULL" } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [$inst findITerm A] != "NULL" && [llength [$inst getITerms]] <= 4 } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_net { block inst pin } {
  # The net on an output pin, made if the pin is open
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] == "NULL" } {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
  }
  return [$iterm getNet]
}

proc scan_connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc port_site { block bterm } {
  # A spot just inside the core next to a port
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 4000)}]
  return [list $x $y]
}

proc place_at_port { block inst bterm } {
  $inst setLocation {*}[port_site $block $bterm]
  $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set max_length 600
# The top buffers its own chains' ports, which the flow's port buffering
# can't see since they are stitched after it.
set port_buffers [expr {[info exists ::env(SCAN_PORT_BUFFERS)] && $::env(SCAN_PORT_BUFFERS)}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set chain_count $::env(SCAN_CHAINS)
set first_port $::env(SCAN_CHAIN_OFFSET)

# Units: a flop, or a synchronizer's stages in order, which keeps every
# first stage ahead of its own second stage inside a chain.
set units [dict create]
foreach inst [$block getInsts] {
  if { [$inst findITerm SCE] == "NULL" || [$inst findITerm SCD] == "NULL" } {
    continue
  }
  set name [$inst getName]
  set domain [scan_clock_root [$inst findITerm CLK]]
  if { $domain == "" } {
    utl::error FLW 901 "No clock port found for scan flop $name."
  }
  if { [regexp {^(.*)/stage\\?\[(\d+)\\?\]} $name -> sync stage] } {
    dict lappend units [list $domain $sync] [list $stage $inst]
  } else {
    dict lappend units [list $domain $name] [list 0 $inst]
  }
}

set domains [dict create]
dict for {key members} $units {
  set ordered [lmap member [lsort -integer -index 0 $members] {lindex $member 1}]
  set xs [lmap inst $ordered {lindex [$inst getLocation] 0}]
  set ys [lmap inst $ordered {lindex [$inst getLocation] 1}]
  set count [llength $ordered]
  dict lappend domains [lindex $key 0] \
    [list [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}] $ordered]
}

# Chains per domain as the constraints give them: SCAN_CHAIN_CLOCKS names the
# clock port of each chain in port order.
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
if { [llength $chain_clocks] != $chain_count } {
  utl::error FLW 902 "SCAN_CHAIN_CLOCKS names [llength $chain_clocks] chains, not $chain_count."
}
dict for {domain list} $domains {
  if { [lsearch -exact $chain_clocks $domain] < 0 } {
    utl::error FLW 905 "No chain is given to clock $domain."
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]

foreach domain [lsort -unique $chain_clocks] {
  set ports {}
  for {set index 0} {$index < $chain_count} {incr index} {
    if { [lindex $chain_clocks $index] eq $domain } {
      lappend ports [expr {$first_port + $index}]
    }
  }
  if { ![dict exists $domains $domain] } {
    utl::error FLW 906 "Chains [join $ports {, }] are given to $domain, which clocks no scan flop."
  }
  set list [dict get $domains $domain]
  set share [llength $ports]
  set flop_count [tcl::mathop::+ {*}[lmap unit $list {llength [lindex $unit 2]}]]

  # Stitch all the same, so that the flow goes on; the floorplan check
  # fails the long chains.
  if { $flop_count > $share * $max_length } {
    utl::warn FLW 903 "$domain has $flop_count scan flops, more than $share chains of $max_length."
  }

  # Serpentine through bands about one unit pitch high, then cut into equal
  # pieces, so that each chain covers a compact patch.
  set xs [lmap unit $list {lindex $unit 0}]
  set ys [lmap unit $list {lindex $unit 1}]
  set y_min [tcl::mathfunc::min {*}$ys]
  set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
                     * ([tcl::mathfunc::max {*}$ys] - $y_min))}]
  set band [expr {max(1000.0, sqrt($area / [llength $list]))}]
  # The top's strip is one long row of logic, 4.3 mm by 0.34 mm, with its
  # chains' ports along the north edge by x. Rows across it would send every
  # chain over the whole die, so there the serpentine runs in columns and
  # each chain covers one stretch of the strip.
  set by_columns [expr {[info exists ::env(SCAN_STITCH_BY_X)] && $::env(SCAN_STITCH_BY_X)}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set keyed {}
  foreach unit $list {
    lassign $unit x y
    if { $by_columns } {
      set row [expr {int(($x - $x_min) / $band)}]
      lappend keyed [list $row [expr {$row % 2 ? -$y : $y}] $unit]
    } else {
      set row [expr {int(($y - $y_min) / $band)}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
  }
  set order [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]

  # Cut between units only, so that no chain ends inside a synchronizer
  set done 0
  set next 0
  for {set chain 0} {$chain < $share} {incr chain} {
    set port [lindex $ports $chain]
    set end [expr {int(round(double($flop_count) * ($chain + 1) / $share))}]
    set members {}
    while { $next < [llength $order] && ($done < $end || $chain == $share - 1) } {
      set unit_flops [lindex $order $next 2]
      lappend members {*}$unit_flops
      incr done [llength $unit_flops]
      incr next
    }

    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set net [$scan_in getNet]
    if { $port_buffers } {
      set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$port"]
      place_at_port $block $buffer $scan_in
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_in_$port"]
      [$buffer findITerm X] connect $net
    }
    foreach inst $members {
      scan_connect $inst SCE $scan_enable
      scan_connect $inst SCD $net
      set net [scan_net $block $inst Q]
    }

    # The top holds scan_out low outside test mode; a partition's chain ends
    # straight on its port, as the top gates it.
    set last [lindex $members end]
    if { $::env(SCAN_OUT_GATE) } {
      # The gate sits at the port, so that it drives no long wire
      set gate [odb::dbInst_create $block $and_master "scan_out_gate_$port"]
      place_at_port $block $gate [$block findBTerm "scan_out\[$port\]"]
      [$gate findITerm A] connect $net
      [$gate findITerm B] connect $test_mode
      set net [odb::dbNet_create $block "scan_out_$port"]
      [$gate findITerm X] connect $net
    }
    if { $port_buffers } {
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
      place_at_port $block $buffer [$block findBTerm "scan_out\[$port\]"]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_out_buffered_$port"]
      [$buffer findITerm X] connect $net
    }
    [$block findBTerm "scan_out\[$port\]"] connect $net

    utl::info FLW 904 "Chain $port: $domain, [llength $members] flops,\
      [[lindex $members 0] getName] to [$last getName]."
  }
}
