# Top clock trunks and channel clock balance, then timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are estimated on Metal4, where the trunks run. The platform's
# clock wire has about four times that resistance.
set_wire_rc -clock -layer Metal4

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Clock fanout
#
# At 800 um repeater spacing the tree builder ends its H-tree early and
# leaves some upper nodes with 16 loads, against the library's fanout limit
# of 8 (top-r2). Each such buffer is cloned beside its own input, and its
# loads are shared out by position, so every sink keeps the same number of
# stages. A parent that then goes over the limit is cloned in the next pass.
proc clone_clock_fanout { block limit } {
  set added 0
  for { set pass 0 } { $pass < 8 } { incr pass } {
    set crowded {}
    foreach net [$block getNets] {
      if { [$net getSigType] ne "CLOCK" } {
        continue
      }
      set driver [$net getFirstOutput]
      if { $driver == "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
        continue
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          lassign [$iterm getAvgXY] found x y
          lappend loads [list $x $y $iterm]
        }
      }
      if { [llength $loads] > $limit } {
        lappend crowded [list $net [$driver getInst] $loads]
      }
    }
    if { [llength $crowded] == 0 } {
      break
    }
    foreach entry $crowded {
      lassign $entry net inst loads
      set xs [lmap load $loads {lindex $load 0}]
      set ys [lmap load $loads {lindex $load 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set sorted [lsort -integer -index $axis $loads]
      set groups [expr {int(ceil([llength $loads] / double($limit)))}]
      set size [expr {int(ceil([llength $loads] / double($groups)))}]
      set input [[$inst findITerm A] getNet]
      for { set group 1 } { $group < $groups } { incr group } {
        set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set name [$inst getName]_clone$group
        set clone [odb::dbInst_create $block [$inst getMaster] $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$clone findITerm A] connect $input
        [$clone findITerm X] connect $output
        foreach member $members {
          set iterm [lindex $member 2]
          $iterm disconnect
          $iterm connect $output
        }
        lassign [$inst getLocation] x y
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr added
      }
    }
  }
  global_connect
  utl::info FLW 17 "$added clock buffers cloned to hold the fanout limit of $limit."
}
clone_clock_fanout $block 8
estimate_parasitics -placement

# Stray registers on branching nodes of a tree, one stage early, go over to
# a leaf (two u_search1 registers set core_clk's skew at 0.533 ns in top-b1).
# Moving every register on a net that also drives buffers, as the
# partition's ECO does, moved 137 here and cost 0.11 ns of hold at an SRAM
# input (top-b2), so only nets with at most two registers are touched, and
# only the tree builder's leaf buffers take them: a sink-only net of a short
# cfg_clk branch left one register 0.64 ns before the mean (top-b3).
source [file dirname [info script]]/clock_sinks.tcl
move_clock_sinks $block 400 8 1 {estimate_parasitics -placement} 2 1
estimate_parasitics -placement

# Trunks
#
# Clock nets longer than 300 um get double width and spacing on Metal4 and
# Metal5. Global routing keeps every clock net on those two layers.
create_ndr -name clock_trunk \
  -width {Metal4 0.40 Metal5 0.40} \
  -spacing {Metal4 0.42 Metal5 0.42}

proc net_span { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if { $found } {
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] < 2 } {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set trunks 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && [net_span $net] > 300 * $dbu } {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
utl::info FLW 2 "Clock trunk rule on $trunks nets."

# Channel clock balance
#
# Each partition's registers are clocked through the root gate and the
# partition's own tree, about 2 ns after the top's ch_clkN registers would
# be. The tree builder balances the top's registers against the partition's
# pin with a chain of delay buffers, which in top-r1 left them 0.36 to
# 0.68 ns after the partition's mean register latency. Every top sink
# of ch_clkN except the root gate is brought to the middle of the
# partition's register latencies, so that the skew across the boundary is the
# partition's own spread.
set latency_file $::env(CHANNEL_VIEWS)/dcr_channel_latency_slow.txt
if { ![file exists $latency_file] } {
  utl::error FLW 3 "$latency_file is missing: the partition's views are written after its clock tree."
}
# The partition's registers spread unevenly about their mean (0.22 ns below
# and 0.36 ns above it in channel-eco4), so the top's registers are brought
# to the middle of that range, where their own spread fits inside it.
set latency [read [open $latency_file]]
if { [llength $latency] >= 4 } {
  set channel_latency [expr {([lindex $latency 2] + [lindex $latency 3]) / 2.0}]
} else {
  set channel_latency [lindex $latency 0]
}
utl::info FLW 11 [format "Partition register latency %s, top target %.3f ns after the pin." $latency $channel_latency]

proc clock_loads { net } {
  # Register clock pins behind a net, through buffers and delay cells
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
      # The tree builder's dummy loads drive nothing
      set output [[$inst findITerm X] getNet]
      if { $output != "NULL" } {
        lappend loads {*}[clock_loads $output]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc sta_pin { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mean_arrival { iterms } {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [sta_pin $iterm] arrival_max_rise]}]
  }
  return [expr {$total / max([llength $iterms], 1)}]
}

proc input_iterms { net } {
  return [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}

proc branch_net { net } {
  # First net below the port that fans out to more than one load
  while { [llength [input_iterms $net]] == 1 } {
    set output [[[lindex [input_iterms $net] 0] getInst] findITerm X]
    if { $output == "NULL" } {
      break
    }
    set net [$output getNet]
  }
  return $net
}

proc unbuffer { block inst } {
  # Loads of a buffer's output go back to its input net, and the buffer goes
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc chain_buffers { inst pattern } {
  # The tree builder's delay buffers in series from an instance on
  set found {}
  while { [string match $pattern [$inst getName]] } {
    lappend found $inst
    set loads [input_iterms [[$inst findITerm X] getNet]]
    if { [llength $loads] != 1 } {
      break
    }
    set inst [[lindex $loads 0] getInst]
  }
  return $found
}

proc balance_to { block net avoid target name } {
  # Every load of the net whose registers don't include the avoided pin is
  # brought to the target on average: the tree builder's own delay buffers
  # ahead of it are taken out while the registers are late, and clock
  # buffers are added while they are early. Buffers rather than delay cells
  # keep the branch tracking the partition's tree across corners.
  set dbu [$block getDbUnitsPerMicron]
  set step 0.1
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] || $iterm == $avoid } {
      continue
    }
    set output [[$iterm getInst] findITerm X]
    if { $output == "NULL" } {
      continue
    }
    set loads [clock_loads [$output getNet]]
    if { [lsearch -exact $loads $avoid] >= 0 } {
      continue
    }
    set removed 0
    set added 0
    set chain [chain_buffers [$iterm getInst] delaybuf_*]
    while { [mean_arrival $loads] > $target + $step / 2 && [llength $chain] > 0 } {
      unbuffer $block [lindex $chain end]
      set chain [lrange $chain 0 end-1]
      estimate_parasitics -placement
      incr removed
    }
    set location [lmap value [[$iterm getInst] getLocation] {expr {$value / double($dbu)}}]
    while { $removed == 0 && [mean_arrival $loads] < $target - $step / 2 && $added < 24 } {
      insert_buffer -buffer_cell sg13g2_buf_8 -net [[$iterm getNet] getName] \
        -load_pins [sta_pin $iterm] -location $location \
        -buffer_name ${name}_balance$added -net_name ${name}_balance${added}_net
      estimate_parasitics -placement
      incr added
    }
    utl::info FLW 4 [format "%s: %d delay buffers removed, %d clock buffers added, %d registers at %.3f ns against %.3f ns" \
      $name $removed $added [llength $loads] [mean_arrival $loads] $target]
  }
}

# Channel clock padding
# The partitions stand at different distances from the clock pins, so the
# nearer ones see their channel clock earlier, and their front-ends, which
# are balanced to 4.6 ns at the pins, later than their own registers. Each
# channel's root net takes sg13g2_buf_16 clock buffers next to its driver
# until its partition pin sees the clock as late as the latest one, and at
# least 1.8 ns after the port, which the partition's port budgets count on.
set pad_floor 1.8
set pad_step 0.1
set pin_arrivals {}
for { set channel 0 } { $channel < 4 } { incr channel } {
  set partition_clock [[$block findInst u_ch$channel] findITerm ch_clk]
  lappend pin_arrivals [get_property [sta_pin $partition_clock] arrival_max_rise]
}
set pad_target [expr {max($pad_floor, [tcl::mathfunc::max {*}$pin_arrivals])}]
for { set channel 0 } { $channel < 4 } { incr channel } {
  set partition_clock [[$block findInst u_ch$channel] findITerm ch_clk]
  set added 0
  while { [get_property [sta_pin $partition_clock] arrival_max_rise] < $pad_target - $pad_step / 2 && $added < 24 } {
    set root [branch_net [[$block findBTerm ch_clk$channel] getNet]]
    set driver [$root getFirstOutput]
    if { $driver == "NULL" } {
      utl::error FLW 13 "ch_clk$channel: the root net [$root getName] has no driving cell"
    }
    set location [lmap value [[$driver getInst] getLocation] {expr {$value / double($dbu)}}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$root getName] -location $location \
      -buffer_name ch${channel}_pad$added -net_name ch${channel}_pad${added}_net
    estimate_parasitics -placement
    incr added
  }
  utl::info FLW 12 [format "ch_clk%d: %d clock buffers added, partition pin at %.3f ns against %.3f ns" \
    $channel $added [get_property [sta_pin $partition_clock] arrival_max_rise] $pad_target]
}

# The tree builder gives the root gate and the partition's clock pin trees of
# their own beside the register trees, so only the register trees are
# delayed.
for { set channel 0 } { $channel < 4 } { incr channel } {
  set gate [$block findInst u_slice$channel/u_clock_gate/u_gate]
  set partition_clock [[$block findInst u_ch$channel] findITerm ch_clk]
  set target [expr {[get_property [sta_pin $partition_clock] arrival_max_rise] + $channel_latency}]

  set root [branch_net [[$block findBTerm ch_clk$channel] getNet]]
  balance_to $block $root [$gate findITerm CLK] $target ch${channel}_free_clock
  set root [branch_net [[$gate findITerm GCLK] getNet]]
  balance_to $block $root $partition_clock $target ch${channel}_gated_clock
}

source [file dirname [info script]]/sync_drivers.tcl
source [file dirname [info script]]/post_cts.tcl
