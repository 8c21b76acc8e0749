# Register clock pins far from their driver or one stage early
#
# A register that the tree builder hung on an upper node, or that an ECO
# moved, can stand hundreds of um from its driver, and its clock pin then
# misses sign-off's clock slew limit (u_span1's readout_odd[16] at 230 ps
# against 150 ps, 360 um away). A register on a net that also drives the
# next level of buffers is clocked one stage early, which alone set the
# skew of ch_clk at 0.609 ns and of core_clk at 0.533 ns. Each such register
# goes over to the nearest leaf of the same tree, below the same root and
# clock gate, that has room under the fanout limit, or takes a clock buffer
# of its own where no such leaf is near. Clock gates stay where the tree
# builder put them.

proc clock_root { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Buffers below the net that drive a net of their own; the tree builder's
# dummy loads drive nothing
proc drives_clock_buffers { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      set output [[$inst findITerm X] getNet]
      if { $output != "NULL" && [llength [$output getITerms]] > 1 } {
        return 1
      }
    }
  }
  return 0
}

proc sink_count { net } {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
}

# refresh runs before each buffer insertion: with placement estimates, the
# resizer refuses to insert on a design whose nets changed since the last one.
# named takes only the tree builder's leaf buffers as leaves, since a net
# that drives only sinks can also hang from a low level of a short branch.
# stray, when above 0, leaves early registers alone on a net that carries
# more of them than that, as on the top's leaf nets that the tree builder's
# delay buffers branch from.
proc register_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]] } {
      incr count
    }
  }
  return $count
}

proc move_clock_sinks { block reach limit early {refresh {}} {stray 0} {named 0} } {
  set dbu [$block getDbUnitsPerMicron]

  # Leaves: with early set, every buffered clock net that drives no further
  # buffer; otherwise the tree builder's leaf buffers by name
  set leaves {}
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if { $output == "NULL" || [$output getSigType] ne "CLOCK" } {
      continue
    }
    if { $early && !$named ? ![drives_clock_buffers $output] && [sink_count $output] > 0 : [string match clkbuf_leaf_* [$inst getName]] } {
      lappend leaves [list $output [clock_root $output]]
    }
  }

  set moved 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set root [clock_root $net]
    set upper [expr {$early && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] \
      && [drives_clock_buffers $net] && ($stray == 0 || [register_count $net] <= $stray)}]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"
           || ![string match sg13g2_*df* [$master getName]] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if { !$upper && abs($x - $driver_x) + abs($y - $driver_y) <= $reach * $dbu } {
        continue
      }
      set best ""
      set best_distance [expr {$reach * $dbu}]
      foreach leaf $leaves {
        lassign $leaf output leaf_root
        if { $output == $net || $leaf_root != $root } {
          continue
        }
        lassign [[$output getFirstOutput] getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if { [sink_count $output] < $limit && $distance < $best_distance } {
          set best $output
          set best_distance $distance
        }
      }
      set name [[$iterm getInst] getName]
      if { [info exists ::rewired] } {
        dict set ::rewired [$net getName] $net
      }
      if { $best eq "" } {
        eval $refresh
        insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
          -load_pins [get_pins $name/[[$iterm getMTerm] getName]] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name clock_reach_$moved -net_name clock_reach_${moved}_net
        utl::info FLW 18 "$name has no leaf of its tree within $reach um and takes a clock buffer."
      } else {
        if { [info exists ::rewired] } {
          dict set ::rewired [$best getName] $best
        }
        $iterm disconnect
        $iterm connect $best
        utl::info FLW 19 [format "%s moved to %s, %.1f um away." $name [$best getName] \
          [expr {$best_distance / double($dbu)}]]
      }
      incr moved
    }
  }
  utl::info FLW 20 "$moved register clock pins moved to a nearer leaf or given a clock buffer."
}
