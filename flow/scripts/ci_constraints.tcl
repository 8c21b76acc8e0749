# Constraints against the placed partition: every endpoint constrained,
# every object that the SDC names found

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

set log_dir [file dirname $::env(CHECK_LOG)]
tee -file $log_dir/ci_sdc.log [list read_sdc $::env(CHECK_SDC)]
tee -file $log_dir/ci_setup.log { check_setup -verbose -unconstrained_endpoints -generated_clocks -loops }

set failures 0
foreach {file pattern} [list $log_dir/ci_sdc.log {WARNING|ERROR|not found} $log_dir/ci_setup.log {[Ww]arning|ERROR}] {
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if { [regexp $pattern $line] } {
      puts "FAIL $line"
      incr failures
    }
  }
  close $channel
}
if { $failures > 0 } {
  error "$failures constraint problems"
}
puts "constraints check: PASS"
