# Views of a routed level: LEF and one corner's Liberty

# Run once for each corner, in a session of its own. With both corners
# loaded, the fast view takes the slow corner's clock-to-output and hides
# hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
set name dcr_channel
if { [info exists ::env(ABSTRACT_NAME)] } {
  set name $::env(ABSTRACT_NAME)
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

set ::clock_tree_built [expr {[string index [file tail $::env(ABSTRACT_DB)] 0] >= 4}]

# write_timing_model counts an input's driving cell into every arc from it,
# and set_input_transition does not clear it: with the constraints' buf_8 on
# ch_clk, every clock arc came out 0.13 ns late at the slow corner. The
# driving cells are left out of the views, since the level above drives the
# pins with its own cells.
rename set_driving_cell constraint_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(ABSTRACT_SDC)
rename set_driving_cell {}
rename constraint_set_driving_cell set_driving_cell
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
# A routed level's views come from sign-off's extraction of this corner, whose
# capacitance factor differs by corner. Only views of a placed level, with
# ABSTRACT_SPEF empty, are estimated.
if { [info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne "" } {
  if { ![file exists $::env(ABSTRACT_SPEF)] } {
    error "ABSTRACT_SPEF $::env(ABSTRACT_SPEF) not found"
  }
  read_spef $::env(ABSTRACT_SPEF)

  # Drivers with loads and no parasitics; unused SRAM outputs have none
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if { ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]
       || ![regexp {Found \d+ unannotated drivers} $annotation] } {
    error "no annotation report for $::env(ABSTRACT_SPEF)"
  }
  set missing 0
  set section ""
  foreach line [split $annotation "\n"] {
    if { [regexp {^Found \d+ unannotated} $line] } {
      set section unannotated
    } elseif { [regexp {^Found \d+ partially} $line] } {
      set section partial
    } elseif { $section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver] } {
      set pin [sta::find_pin $driver]
      if { $pin eq "NULL" } {
        error "driver $driver not found"
      }
      set loads 0
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while { [$edges has_next] } {
          if { [[$edges next] role] eq "wire" } {
            incr loads
          }
        }
        $edges finish
      }
      if { $loads } {
        puts "no parasitics: $driver"
        incr missing
      }
    }
  }
  if { $missing || $partial } {
    error "$::env(ABSTRACT_SPEF): $missing drivers with loads and no parasitics, $partial with part of them"
  }
} else {
  estimate_parasitics -placement
}

# Register clock latency: mean, count, earliest and latest. The top
# balances its own ch_clk sinks to the middle of that range.
if { $::clock_tree_built } {
  set total 0.0
  set count 0
  set earliest 1e9
  set latest -1e9
  foreach pin [get_pins -hierarchical */CLK] {
    if { ![string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]] } {
      set arrival [get_property $pin arrival_max_rise]
      set total [expr {$total + $arrival}]
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
      incr count
    }
  }
  set channel [open $::env(ABSTRACT_DIR)/${name}_latency_$corner.txt w]
  puts $channel [format "%.4f %d %.4f %.4f" [expr {$total / $count}] $count $earliest $latest]
  close $channel
}

# Ideal inputs
set_input_transition 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

set view $::env(ABSTRACT_DIR)/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner $view

# Before the tree, ch_clk is one unbuffered net to every register, and the
# view would give it 3.6 to 13.8 ns of clock tree. Its clock tree arcs are
# dropped, so that the top sees the ideal clock that the partition was
# placed with.
if { !$::clock_tree_built } {
  set channel [open $view]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set group {}
  set depth 0
  foreach line $lines {
    if { $depth == 0 && [regexp {^\s*timing\(\) \{} $line] } {
      set group [list $line]
      set depth 1
      continue
    }
    if { $depth > 0 } {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if { $depth == 0 && ![string match *clock_tree_path* [join $group]] } {
        lappend kept {*}$group
      }
      continue
    }
    lappend kept $line
  }
  set channel [open $view w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
}
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$name.lef
}
