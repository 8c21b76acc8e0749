# Sourced by eco_timing.tcl at the top, ahead of its detailed placement.
#
# The rows between the partitions' north edges and the strip (y = 1,770 to
# 1,800 um) reach the supply grid only at the channels, since the top's
# TopMetal1 straps stop at the partitions and no VDD TopMetal2 strap crosses
# those rows. The channel clock delay cells placed there drew their current
# along up to 600 um of Metal1 rail: 4.2% static drop on VDD in the first
# sign-off pass of the top. Here the clock cells in those rows (every cell
# that drives a clock net), which switch every cycle, move into the strip
# above: a hard blockage over each band keeps the legaliser from putting
# them back. Every other cell in the band that the ECO has not touched is
# held in place, the antenna diodes by the partition pins among them; cells
# that the ECO added there are legalised outside the band. The blockages are
# removed again after placement. The ECO script's table of the cells as they
# were (before) tells the untouched ones.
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
proc drives_clock { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] && $net != "NULL" && [$net getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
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
      set name [$inst getName]
      if { [drives_clock $inst] } {
        # Start it in the strip's first row, above where it stood
        $inst setLocation $x $strip_y0
        incr moved
      } elseif { [dict exists $::before $name] && [dict get $::before $name] eq [list [$inst getLocation] [$master getName]] } {
        # Legal already and untouched by the ECO
        $inst setPlacementStatus FIRM
        lappend held $inst
      }
    }
  }
}
utl::info FLW 11 "$moved clock cells moved out of the rows above the partitions, [llength $held] untouched cells held."
proc release_supply_keepout {} {
  upvar #0 keepouts keepouts held held
  foreach {band x0 y0 x1} $keepouts {
    odb::dbBlockage_destroy $band
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
