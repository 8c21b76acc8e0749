# Port buffers into partition pins
#
# The partition times each of its inputs as driven by the cell that its
# constraints name (set_driving_cell). The flow's port buffering gives every
# input port an sg13g2_buf_1, and where that buffer drives a partition pin
# whose net runs on inside the partition, the pin's edge is slower than the
# partition was closed with. Each buffer between an input port and a
# partition pin is therefore made at least as strong as that cell.
# PARTITION_INPUT_DRIVER names it, and PARTITION_INPUT_WEAKER lists the
# buffers that count as weaker.

proc size_partition_input_drivers {} {
  set driver $::env(PARTITION_INPUT_DRIVER)
  set weaker $::env(PARTITION_INPUT_WEAKER)
  set block [ord::get_db_block]
  if { [[ord::get_db] findMaster $driver] eq "NULL" } {
    utl::error FLW 1201 "Partition input driver $driver is not a cell of the library."
  }
  set sized 0
  set kept 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" } {
      continue
    }
    set net [$bterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![string match sg13g2_buf_* $master] } {
        continue
      }
      set output [$inst findITerm X]
      set load_net [$output getNet]
      if { $load_net eq "NULL" } {
        continue
      }
      set to_partition 0
      foreach load [$load_net getITerms] {
        if { [$load isInputSignal] && [[$load getInst] isBlock] } {
          set to_partition 1
        }
      }
      if { !$to_partition } {
        continue
      }
      if { [lsearch -exact $weaker $master] >= 0 } {
        replace_cell [$inst getName] $driver
        incr sized
      } else {
        incr kept
      }
    }
  }
  puts "Partition input drivers: $sized port buffers sized to $driver, $kept already as strong"
  if { $sized + $kept == 0 } {
    utl::error FLW 1202 "No port buffer drives a partition pin."
  }
}

size_partition_input_drivers
