# Shared tie cells

# repair_tie_fanout gives every constant pin a tie cell of its own, about
# 4,000 in the partition (the unused resets of flops without one and the
# SRAMs' BIST inputs). Neighbouring pins share one instead, up to the
# library's fanout limit of 8.

set block [ord::get_db_block]
set share 8
set band 20000

# An SRAM input reaches its gate through the macro's own Metal2. Two such
# inputs joined on Metal2, with the tie cell reached only through Metal3,
# put both pins' Metal2 on one gate (ratio 216.6 against 200 at the top in
# signoff-top-7), which the flow's antenna check does not see from the
# macro's abstract. Where TIE_MACRO_PINS_ALONE is set, every macro input
# gets a tie cell of its own.
set macro_pins_alone [expr {[info exists ::env(TIE_MACRO_PINS_ALONE)] && $::env(TIE_MACRO_PINS_ALONE)}]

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

  # Groups of neighbouring pins
  set groups {}
  set cell_loads {}
  foreach load $loads {
    if { $macro_pins_alone && [[[[lindex $load 4] getInst] getMaster] isBlock] } {
      lappend groups [list $load]
    } else {
      lappend cell_loads $load
    }
  }
  for {set first 0} {$first < [llength $cell_loads]} {incr first $share} {
    lappend groups [lrange $cell_loads $first [expr {$first + $share - 1}]]
  }

  set kept 0
  foreach group $groups {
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
