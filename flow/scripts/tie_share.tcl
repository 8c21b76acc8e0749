# Shared tie cells

# repair_tie_fanout gives every constant pin a tie cell of its own, about
# 4,000 in the partition (the unused resets of flops without one and the
# SRAMs' BIST inputs). Neighbouring pins share one instead, up to the
# library's fanout limit of 8.

set block [ord::get_db_block]
set share 8
set band 20000

foreach {master_name pin_name} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set ties {}
  set old_nets {}
  set loads {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    lappend ties $inst
    lappend old_nets $net
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        set row [expr {$y / $band}]
        lappend loads [list $row [expr {$row % 2 ? -$x : $x}] $x $y $iterm]
      }
    }
  }
  if { [llength $loads] == 0 } {
    continue
  }
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]

  set kept 0
  for {set first 0} {$first < [llength $loads]} {incr first $share} {
    set group [lrange $loads $first [expr {$first + $share - 1}]]
    set tie [lindex $ties $kept]
    incr kept
    if { $tie eq "" } {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "tie_${master_name}_cell_$kept"]
      $tie setPlacementStatus PLACED
      lappend ties $tie
    }
    set net [odb::dbNet_create $block "tie_${master_name}_$kept"]
    [$tie findITerm $pin_name] disconnect
    [$tie findITerm $pin_name] connect $net
    foreach load $group {
      set iterm [lindex $load 4]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [lindex $group 0] row key x y
    $tie setLocation $x $y
  }

  # Surplus ties and the nets they drove
  foreach tie [lrange $ties $kept end] {
    odb::dbInst_destroy $tie
  }
  foreach net $old_nets {
    if { [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
  utl::info FLW 910 "$master_name: [llength $loads] pins on $kept cells, [expr {[llength $ties] - $kept}] removed."
}
