# Top global route: wire estimate, the partitions' antenna diodes, fanout

# The platform gives Metal5 half the capacitance that extraction finds on
# the top's long nets (0.086 against 0.171 fF/um, fitted over 1,200 routed
# nets of top-t1), so repair at global route let the register file's nets to
# the partitions through at up to 0.33 pF against the library's 0.3 pF.
set_layer_rc -layer Metal5 -capacitance 1.71E-04

source [file dirname [info script]]/partition_antennas.tcl

# Partition outputs over the fanout limit
# res_data[45] of u_ch2 feeds 16 result FIFO gates, each with its diode, and
# repair at global route buffered the long wire with all 16 behind one
# buffer (wire16525 in top-b3), against the library's fanout limit of 8. Such
# gates are split by position into groups under the limit, each group with
# the diodes beside it behind a buffer of its own.
estimate_parasitics -placement
set split 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "dcr_channel" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set gates {}
    set diodes {}
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } {
        continue
      }
      lassign [$load getAvgXY] found x y
      if { [string match sg13g2_antenna* [[[$load getInst] getMaster] getName]] } {
        lappend diodes [list $x $y $load]
      } else {
        lappend gates [list $x $y $load]
      }
    }
    if { [llength $gates] <= 8 } {
      continue
    }
    set groups [expr {int(ceil([llength $gates] / 8.0))}]
    set size [expr {int(ceil([llength $gates] / double($groups)))}]
    set sorted [lsort -integer -index 0 $gates]
    for { set group 0 } { $group < $groups } { incr group } {
      set members [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set low [lindex $members 0 0]
      set high [lindex $members end 0]
      set pins {}
      set xs {}
      set ys {}
      foreach member $members {
        lassign $member x y load
        lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        lappend xs $x
        lappend ys $y
      }
      foreach diode $diodes {
        lassign $diode x y load
        if { $x >= $low && $x <= $high } {
          lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
      }
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $pins \
        -location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}] \
                        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]] \
        -buffer_name partition_fanout_$split -net_name partition_fanout_${split}_net
      incr split

      # The new buffer is itself a top gate on the partition's net, and
      # without a diode beside it one collected 355 times its gate area of
      # Metal4 from the partition's pin before Metal5 joined its driver
      # (res_last[0] in top-v3-eco1, on the kit's deck without diode credit).
      foreach driver [[[lindex $members 0 2] getNet] getITerms] {
        if { [$driver isOutputSignal] } {
          lassign [[$driver getInst] getLocation] x y
          add_diode $block [[ord::get_db] findMaster sg13g2_antennanp] $net $x $y
        }
      }
    }
  }
}
utl::info FLW 21 "$split buffers split partition outputs over the fanout limit."
if { $split > 0 } {
  global_connect
  detailed_placement
  check_placement
}
