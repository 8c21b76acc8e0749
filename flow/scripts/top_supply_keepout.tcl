# Sourced by eco_timing.tcl at the top, ahead of its detailed placement.
#
# The rows between the partitions' north edges and the strip (y = 1,770 to
# 1,800 um) reach the supply grid only at the channels, since the top's
# TopMetal1 straps stop at the partitions and no VDD TopMetal2 strap crosses
# those rows. The channel clock delay cells placed there drew their current
# along up to 600 um of Metal1 rail: 4.2% static drop on VDD in the first
# sign-off pass of the top. Here those rows take no cell that draws current:
# a hard blockage over each band moves the cells into the strip, while the
# antenna diodes, which draw none and must stay by the partition pins, are
# held in place. The blockages are removed again after placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_y0 [expr {round(1800.0 * $dbu)}]
set keepouts {}
set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "dcr_channel" } {
    continue
  }
  set box [$inst getBBox]
  set band [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] $strip_y0]
  lappend keepouts $band [$box xMin] [$box yMax] [$box xMax]
}
set held {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach {band x0 y0 x1} $keepouts {
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $strip_y0 } {
      if { [string match sg13g2_antenna* [$master getName]] } {
        $inst setPlacementStatus FIRM
        lappend held $inst
      } else {
        # Start it in the strip's first row, above where it stood
        $inst setLocation $x $strip_y0
        incr moved
      }
    }
  }
}
utl::info FLW 11 "$moved cells moved out of the rows above the partitions, [llength $held] diodes held."
proc release_supply_keepout {} {
  upvar #0 keepouts keepouts held held
  foreach {band x0 y0 x1} $keepouts {
    odb::dbBlockage_destroy $band
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
