# Antenna diodes at the partitions' edges, before global routing

# The partition's abstract has no antenna values, so a long top route into a
# partition input, or from a partition output to a top gate, can break the
# antenna rule in the GDS while check_antennas passes. A diode goes beside
# each partition input pin and beside each top gate that a partition drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc add_diode { block diode net x y } {
  upvar count count
  set inst [odb::dbInst_create $block $diode partition_antenna_$count]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr count
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "dcr_channel" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      # Just outside the partition's edge, below it for the front-end pins
      lassign [$iterm getAvgXY] found x y
      set box [$inst getBBox]
      set dbu [$block getDbUnitsPerMicron]
      if { $y - [$box yMin] < [$box yMax] - $y } {
        set y [expr {[$box yMin] - 8 * $dbu}]
      } else {
        set y [expr {[$box yMax] + 2 * $dbu}]
      }
      add_diode $block $diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && [$load getInst] != $inst } {
          lassign [[$load getInst] getLocation] x y
          add_diode $block $diode $net $x $y
        }
      }
    }
  }
}
utl::info FLW 5 "Added $count antenna diodes at the partitions' edges."

global_connect
detailed_placement
check_placement
