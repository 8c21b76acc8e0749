# Minimum pulse width at every register and SRAM clock pin of the flat chip, both modes and corners

set script [file normalize [info script]]
source [file join [file dirname $script] flat_sta.tcl]

# Figures of one session. The constraints leave their variables in the
# global scope, so the work is done in a procedure.
proc measure {} {
  set name $::env(FLAT_STA_REPORTS)/$::env(FLAT_STA_MODE)_$::env(FLAT_STA_CORNER)
  report_check_types -min_pulse_width -violators -max_count 1000000 > $name.rpt

  # Every check, to count the pins. OpenSTA leaves out the pins of a clock
  # that an exception starts from, so the sinks are compared with them.
  sta::redirect_string_begin
  report_check_types -min_pulse_width -max_count 1000000
  set text [sta::redirect_string_end]
  set checked {}
  set violations 0
  set worst ""
  foreach line [split $text \n] {
    if {![regexp {^(\S+) \((?:high|low)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required actual slack]} {
      continue
    }
    dict set checked $pin 1
    if {$slack < 0} {
      incr violations
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }

  set missing {}
  set sinks [flat_sta::clock_sinks]
  foreach pin $sinks {
    if {![dict exists $checked [get_full_name $pin]]} {
      lappend missing [get_full_name $pin]
    }
  }
  set channel [open $name.missing w]
  puts $channel [join $missing \n]
  close $channel

  flat_sta::record [dict create checked [dict size $checked] sinks [llength $sinks] \
    missing [llength $missing] violations $violations worst $worst]
}

if {[flat_sta::in_session]} {
  flat_sta::load_design
  measure
  exit 0
}

flat_sta::guard pulse_width {
  flat_sta::prepare {slow fast}

  set lines [list [format "%-6s %-6s %8s %8s %8s %8s %9s" mode corner checked sinks missing failing worst]]
  set pass 1
  set worst ""
  foreach corner {slow fast} {
    foreach mode {func shift} {
      set figures [flat_sta::session $script $mode $corner]
      lassign [lmap name {checked sinks missing violations worst} { dict get $figures $name }] \
        checked sinks missing violations slack
      lappend lines [format "%-6s %-6s %8d %8d %8d %8d %9s" $mode $corner $checked $sinks $missing $violations $slack]
      if {!$checked || !$sinks || $missing || $violations || $slack eq ""} {
        set pass 0
      }
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }

  # Summary
  set folder [flat_sta::report_folder]
  lappend lines "Columns: pins with a pulse-width check, register and SRAM clock pins, those of them left unchecked,"
  lappend lines "failing checks, worst slack (ns). Failing checks are in $folder/MODE_CORNER.rpt, unchecked pins in MODE_CORNER.missing."
  set channel [open $folder/summary.rpt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]

  if {$worst eq ""} {
    error "no pulse-width check was reported"
  }
  flat_sta::finish $pass [format %.3f $worst]
}
