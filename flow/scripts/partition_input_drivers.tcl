# Drivers of partition pins
#
# The partition times each of its inputs as driven by the cell that its
# constraints name (set_driving_cell, PARTITION_INPUT_DRIVER). The flow's
# port buffering gives every input port an sg13g2_buf_1, and repair at
# placement buffers the long nets from the register file to the partitions
# with buf_1 too. Where such a buffer drives a partition pin whose net runs
# on inside the partition, the pin's edge is slower than the partition was
# closed with, and the top's own long wire to the pin comes near the
# buffer's 0.3 pF limit. Each buffer or inverter that drives a partition pin
# and is weaker than that cell (PARTITION_INPUT_WEAKER) takes its size.

proc size_partition_input_drivers {} {
  set driver $::env(PARTITION_INPUT_DRIVER)
  set weaker $::env(PARTITION_INPUT_WEAKER)
  if { ![regexp {_(\d+)$} $driver -> drive] } {
    utl::error FLW 1203 "Partition input driver $driver has no drive strength in its name."
  }
  set db [ord::get_db]
  if { [$db findMaster $driver] eq "NULL" } {
    utl::error FLW 1201 "Partition input driver $driver is not a cell of the library."
  }
  set block [ord::get_db_block]
  set sized 0
  set kept 0
  set done [dict create]
  foreach partition [$block getInsts] {
    if { ![$partition isBlock] } {
      continue
    }
    foreach pin [$partition getITerms] {
      set net [$pin getNet]
      if { ![$pin isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach source [$net getITerms] {
        if { ![$source isOutputSignal] } {
          continue
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if { ![regexp {^(sg13g2_(buf|inv))_\d+$} $master -> base] || [dict exists $done [$inst getName]] } {
          continue
        }
        dict set done [$inst getName] 1
        if { [lsearch -exact $weaker $master] >= 0 } {
          set stronger ${base}_$drive
          if { [$db findMaster $stronger] eq "NULL" } {
            utl::error FLW 1204 "No cell $stronger for $master."
          }
          replace_cell [$inst getName] $stronger
          incr sized
        } else {
          incr kept
        }
      }
    }
  }
  puts "Partition input drivers: $sized buffers and inverters sized to drive $drive, $kept already as strong"
  if { $sized + $kept == 0 } {
    utl::error FLW 1202 "No buffer or inverter drives a partition pin."
  }
}

size_partition_input_drivers
