# Hand-off constraints on the hand-off netlist: every object found, every endpoint constrained

proc fail {reason} {
  puts "RESULT handoff_sdc FAIL $reason"
  exit 1
}

# Level and mode
foreach name {CHECK_NETLIST CHECK_TOP CHECK_SDC CHECK_LIBS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set level $::env(CHECK_TOP)
set sdc_file $::env(CHECK_SDC)
set name [file rootname [file tail $sdc_file]]
set mode [string range $name [string length $level]+1 end]
if {$name ne "${level}_$mode" || $mode ni {func shift}} {
  fail "[file tail $sdc_file] is not the func or shift file of $level"
}

# Stand-alone text
if {[catch {open $sdc_file} channel]} {
  fail $channel
}
set text [read $channel]
close $channel
foreach {pattern reason} {
  {(?n)^\s*source\M} "sources another file"
  {::env\(} "reads the environment"
} {
  if {[regexp $pattern $text]} {
    fail "[file tail $sdc_file] $reason"
  }
}

# Design
if {[catch {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $level
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
  }
} message]} {
  fail "design not read: $message"
}

# Constraints
# A clean read prints nothing, so every line that it prints is a failure.
sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc_file} message]
set printed [sta::redirect_string_end]
set problems {}
foreach line [split $printed \n] {
  if {[string trim $line] ne ""} {
    lappend problems $line
  }
}
if {$read_failed} {
  lappend problems $message
}
if {[llength $problems]} {
  puts [join $problems \n]
  set more [expr {[llength $problems] > 1 ? " and [expr {[llength $problems] - 1}] more" : ""}]
  fail "reading [file tail $sdc_file]: [lindex $problems 0]$more"
}
if {![llength [all_clocks]]} {
  fail "[file tail $sdc_file] defines no clock"
}

# Unconstrained endpoints
sta::redirect_string_begin
set setup_failed [catch {check_setup -verbose -unconstrained_endpoints} clean]
set printed [string trim [sta::redirect_string_end]]
if {$setup_failed} {
  fail "check_setup: $clean"
}
if {!$clean || $printed ne ""} {
  puts $printed
  fail "[lindex [split $printed \n] 0]"
}

puts "RESULT handoff_sdc PASS $level $mode"
