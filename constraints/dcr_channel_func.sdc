# Channel partition, functional mode (the shift mode sets sdc_mode and reads this file too)

set shift [expr {[info exists sdc_mode] && $sdc_mode eq "shift"}]

# Test controls
# Sign-off holds scan_en and test_mode at their mode's value. The flow sets
# TEST_CONTROLS=free so that repair also sees the paths that only shift uses.
set test_controls held
if {[info exists ::env(TEST_CONTROLS)]} { set test_controls $::env(TEST_CONTROLS) }

# Clock
# ch_clk is the top's gated channel clock, taken at the fast end of its
# +/-100 ppm range. In shift it runs at the tester's 40 ns.
set period [expr {$shift ? 40.0 : 7.499}]
create_clock -name ch_clk -period $period [get_ports ch_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.25 [get_clocks ch_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ch_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Case analysis
# scan_en and test_mode are static in each mode: 0 in normal operation,
# 1 while the tester shifts.
if {$test_controls ne "free"} {
    set_case_analysis $shift [get_ports {scan_en test_mode}]
}

# In shift the top holds its reset synchronizer's output, and so rst_n,
# inactive through test_mode.
if {$shift} {
    set_case_analysis 1 [get_ports rst_n]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports ch_clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input" {rst_n fe_* stop_req res_ready place_* tmpl_* set_* scan_* test_mode}]
set_load 0.010 [all_outputs]

# Port budgets count from the mean arrival of ch_clk at our own registers.
# The top balances its channel-clock registers to that mean, so the north
# edge's logic ports need nothing more.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival ch_clk]

# Front-end arrival
# The south ports reach the front-end, whose registers are clocked 4.6 ns
# after the top's ch_clkN pin at the slow corner. The top brings every
# channel's clock to our ch_clk pin at least 1.8 ns after its own, so those
# registers are clocked up to 2.8 ns after our pin, later than our own mean.
# An input's -max grows by the difference and an output's -min falls by it,
# as at the top.
source [file join [file dirname [info script]] neighbours.tcl]
lassign [neighbour_offsets ch_clk 2.8] input_offset output_offset

set south_inputs [get_ports {fe_sample* fe_frame}]
set south_outputs [get_ports {fe_phase*}]
set north_inputs [get_ports {stop_req res_ready place_* tmpl_* set_* scan_in* scan_en test_mode}]
set north_outputs [get_ports {stat_idle env_* res_valid res_last res_data* scan_out*}]

if {$shift} {
    # Shift: every port has the top's 8.0 ns (20%) plus 2.5 ns for the
    # longest route at the top, from its north-edge scan pins to a partition.
    set_input_delay {*}$outside -max 10.5 $north_inputs
    set_output_delay {*}$outside -max 10.5 [concat $south_outputs $north_outputs]
    set_input_delay {*}$outside -max [expr {10.5 + $input_offset}] $south_inputs
} else {
    # Front-end, south edge
    # The top gives these ports 3.0 ns in and 3.4 ns out at its own pins,
    # which sit right below ours. Its port buffer and the 10 um wire between
    # the pins take up to 0.2 ns more.
    set_input_delay {*}$outside -max [expr {3.2 + $input_offset}] $south_inputs
    set_output_delay {*}$outside -max 3.6 $south_outputs

    # Top logic, north edge
    # Each path across the north edge is split about evenly: 4.0 ns outside
    # leaves us 3.5 ns (47% of the period) before uncertainty. The scan and
    # test pins come from the top's north-edge ports above each partition
    # instead, whose 1.5 ns budget (20%) plus up to 2.5 ns of route fit the
    # same 4.0 ns.
    set_input_delay {*}$outside -max 4.0 $north_inputs
    set_output_delay {*}$outside -max 4.0 $north_outputs

    # res_ready is the result FIFO's write-side ready, a compare of two
    # registered Gray pointers in the slice right above this edge, so it
    # arrives within 2.0 ns. It gets 3.0 ns outside, because the routed
    # partition missed by up to 0.66 ns on its paths through the formatter
    # and span readout at 4.0 ns.
    set_input_delay {*}$outside -max 3.0 [get_ports res_ready]

    # Reset
    # rst_n comes from the last stage of the top's synchronizer, placed at
    # this pin and clocked within 0.3 ns of our mean arrival. Its clock to
    # output, slow, plus that offset gives 1.0 ns, and the fast output can
    # be as early as 0.2 ns before the mean. Recovery and removal are timed.
    set_input_delay {*}$outside -max 1.0 [get_ports rst_n]
    set_input_delay {*}$outside -min -0.2 [get_ports rst_n]
}
set_input_delay {*}$outside -min 0.0 [concat $south_inputs $north_inputs]
set_output_delay {*}$outside -min 0.0 $north_outputs
set_output_delay {*}$outside -min [expr {-$output_offset}] $south_outputs

# Channel settings
# The top accepts a settings write only while this partition is stopped
# with its clock gate closed, so set_* are static whenever ch_clk runs and no
# transition on them can reach a register (False path, Timing exception).
# Sign-off still wants every asynchronous input bounded, so they keep the
# top's bound of 15.0 ns, which counts from the input delay and so leaves the
# partition 11.0 ns. There is no hold check. In shift the top's settings
# registers are scan flops, and a capture from them comes on the 40 ns test
# clock, so the bound is one shift period.
set settings [get_ports set_*]
set settings_bound [expr {$shift ? 40.0 : 15.0}]
set_max_delay $settings_bound -ignore_clock_latency -from $settings
set_false_path -hold -from $settings
