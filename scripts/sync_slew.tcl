# Slew at every synchronizer's first stage, on sign-off's extraction of the top

set root [file dirname [file dirname [file normalize [info script]]]]
set signoff_out $root/build/signoff/pitcairn_dcr
if { [info exists ::env(SIGNOFF_OUT)] } {
  set signoff_out $::env(SIGNOFF_OUT)/pitcairn_dcr
}
set views $root/build/dcr_channel
if { [info exists ::env(CHANNEL_VIEWS)] } {
  set views $::env(CHANNEL_VIEWS)
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $views/dcr_channel_slow.lib
read_db $signoff_out/layout/final.odb
read_spef $signoff_out/parasitics/slow_1p08V_125C.spef

set ::env(TEST_CONTROLS) held
set ::clock_tree_built 1
read_sdc $root/constraints/pitcairn_dcr_func.sdc
set_propagated_clock [all_clocks]

# First stages as sign-off's crossing report names them
set targets {}
set report [open $signoff_out/crossings/crossings.tsv]
gets $report
while { [gets $report line] >= 0 } {
  lassign [split $line "\t"] mode - - to - entry
  if { $mode eq "func" && [string match synchroniser/* $entry] } {
    dict set targets $to 1
  }
}
close $report
if { [dict size $targets] == 0 } {
  error "no synchronizer in $signoff_out/crossings/crossings.tsv"
}

# Registers carry the cell type after $ and the hierarchy in /
set rows {}
foreach register [all_registers -edge_triggered -cells] {
  set name [get_full_name $register]
  regsub {\$.*$} $name {} short
  set short [string map {/ .} $short]
  if { ![dict exists $targets $short] } {
    continue
  }
  set data [get_pins $name/D]
  lappend rows [list [get_property $data slew_max] $short]
  dict unset targets $short
}
if { [dict size $targets] } {
  error "first stages not found: [dict keys $targets]"
}

set rows [lsort -real -decreasing -index 0 $rows]
foreach row $rows {
  puts [format "%.3f %s" {*}$row]
}
puts [format "worst slew at a synchronizer's first stage, slow: %.3f ns at %s (%d stages)" \
  {*}[lindex $rows 0] [llength $rows]]
