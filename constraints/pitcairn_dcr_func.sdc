# Pitcairn-DCR top, functional mode (the shift mode sets sdc_mode and reads this file too)

set shift [expr {[info exists sdc_mode] && $sdc_mode eq "shift"}]

# Test controls
# Sign-off holds scan_en and test_mode at their mode's value. The flow sets
# TEST_CONTROLS=free so that repair also sees the paths that only shift uses.
set test_controls held
if {[info exists ::env(TEST_CONTROLS)]} { set test_controls $::env(TEST_CONTROLS) }

# Clocks
# The channel clocks are taken at the fast end of their +/-100 ppm range.
# In shift every clock pin runs at the tester's 40 ns.
set channels {0 1 2 3}
set channel_clocks {ch_clk0 ch_clk1 ch_clk2 ch_clk3}
if {$shift} {
    set period(core_clk) 40.0
    set period(cfg_clk) 40.0
    foreach clock $channel_clocks { set period($clock) 40.0 }
} else {
    set period(core_clk) 7.5
    set period(cfg_clk) 15.0
    foreach clock $channel_clocks { set period($clock) 7.499 }
}

foreach clock [array names period] {
    create_clock -name $clock -period $period($clock) [get_ports $clock]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [get_clocks {core_clk ch_clk*}]
set_clock_uncertainty -setup 0.45 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# cfg_clk and core_clk share aligned edges and are timed together. A path
# between them takes the larger setup uncertainty of cfg_clk.
set_clock_uncertainty -setup 0.45 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -setup 0.45 -from [get_clocks core_clk] -to [get_clocks cfg_clk]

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

# Drivers and loads
set clock_ports [get_ports {core_clk cfg_clk ch_clk*}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input" {rst_n fe* s_axil_* m_axis_* scan_* test_mode}]
set_load 0.010 [all_outputs]

# Neighbours' clock arrival
# The front-end, DMA and host neighbours are balanced to the insertion
# limits, so at the slow corner their registers are clocked 2.7 ns (core_clk,
# cfg_clk) or 4.6 ns (ch_clkN) after our clock pins. Our own registers sit
# earlier, at their mean arrival, which the delays below are written against.
# Each input's -max therefore grows by the difference and each output's -min
# falls by it. The -min of an input and the -max of an output keep the
# specification's figures, which is the stricter side. The scan ports face
# the chip's test access, which the specification does not balance to these
# figures, and keep their budgets from our mean.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] neighbours.tcl]

set balance(core_clk) 2.7
set balance(cfg_clk) 2.7
foreach clock $channel_clocks { set balance($clock) 4.6 }

foreach clock [array names period] {
    set outside($clock) [at_mean_arrival $clock]
    lassign [neighbour_offsets $clock $balance($clock)] input_offset($clock) output_offset($clock)
}

# Front-end samples and phase commands
foreach n $channels {
    set inputs [get_ports "fe${n}_sample* fe${n}_frame"]
    set outputs [get_ports "fe${n}_phase*"]
    set clock ch_clk$n
    if {$shift} {
        set_input_delay {*}$outside($clock) -max [expr {8.0 + $input_offset($clock)}] $inputs
        set_output_delay {*}$outside($clock) -max 8.0 $outputs
    } else {
        set_input_delay {*}$outside($clock) -max [expr {3.0 + $input_offset($clock)}] $inputs
        set_output_delay {*}$outside($clock) -max 3.4 $outputs
    }
    set_input_delay {*}$outside($clock) -min 0.0 $inputs
    set_output_delay {*}$outside($clock) -min [expr {-$output_offset($clock)}] $outputs
}

# AXI4-Lite
set inputs [get_ports -filter "direction == input" s_axil_*]
set outputs [get_ports -filter "direction == output" s_axil_*]
set budget [expr {$shift ? 8.0 : 8.25}]
set_input_delay {*}$outside(cfg_clk) -max [expr {$budget + $input_offset(cfg_clk)}] $inputs
set_input_delay {*}$outside(cfg_clk) -min 0.0 $inputs
set_output_delay {*}$outside(cfg_clk) -max $budget $outputs
set_output_delay {*}$outside(cfg_clk) -min [expr {-$output_offset(cfg_clk)}] $outputs

# AXI4-Stream
set inputs [get_ports m_axis_tready]
set outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set budget [expr {$shift ? 8.0 : 3.75}]
set_input_delay {*}$outside(core_clk) -max [expr {$budget + $input_offset(core_clk)}] $inputs
set_input_delay {*}$outside(core_clk) -min 0.0 $inputs
set_output_delay {*}$outside(core_clk) -max $budget $outputs
set_output_delay {*}$outside(core_clk) -min [expr {-$output_offset(core_clk)}] $outputs

# Scan
# Every chain stays in one clock domain. Bits [31:0] are the partitions'
# chains, eight per channel, and the top's own chains are stitched as
# [37:32] core_clk, [39:38] cfg_clk and two per channel from [41:40] on.
set budget_fraction 0.2
set chain_clocks {}
foreach n $channels { lappend chain_clocks {*}[lrepeat 8 ch_clk$n] }
lappend chain_clocks {*}[lrepeat 6 core_clk] {*}[lrepeat 2 cfg_clk]
foreach n $channels { lappend chain_clocks {*}[lrepeat 2 ch_clk$n] }

foreach clock [array names period] {
    set inputs {}
    set outputs {}
    for {set bit 0} {$bit < 48} {incr bit} {
        if {[lindex $chain_clocks $bit] eq $clock} {
            lappend inputs [get_ports "scan_in\[$bit\]"]
            lappend outputs [get_ports "scan_out\[$bit\]"]
        }
    }
    set budget [expr {$budget_fraction * $period($clock)}]
    set_input_delay {*}$outside($clock) -max $budget $inputs
    set_input_delay {*}$outside($clock) -min 0.0 $inputs
    set_output_delay {*}$outside($clock) -max $budget $outputs
    set_output_delay {*}$outside($clock) -min 0.0 $outputs
}

set inputs [get_ports {scan_en test_mode}]
set budget [expr {$budget_fraction * $period(core_clk)}]
set_input_delay {*}$outside(core_clk) -max $budget $inputs
set_input_delay {*}$outside(core_clk) -min 0.0 $inputs

if {$test_controls eq "free"} {
    # Left free for the flow only, scan_en and test_mode reach every domain.
    # They change only between shift and capture, which the tester runs at
    # the 25 MHz shift clock, so every register gets one shift period
    # without a hold check. Sign-off holds both per mode instead.
    set_max_delay 40.0 -ignore_clock_latency -from $inputs
    set_false_path -hold -from $inputs
}

# Chip reset
# rst_n is asynchronous and enters only the ten reset synchronizers, whose
# first stage is there to resolve an edge at any time. Its route to them is
# bounded at one core_clk period, so that every domain sees the chip reset
# within the cycle that the interface's release bound allows for. Removal
# against an unrelated edge has no meaning, so hold is not checked. The
# synchronized releases are timed as recovery and removal.
set synchronizers [get_cells {*u_core_reset?stage* *u_cfg_reset?stage* *u_free_reset?stage* *u_gated_reset?stage*}]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n] -to $synchronizers
set_false_path -hold -from [get_ports rst_n] -to $synchronizers

# The input delay only completes the port set. It is zero in func, so that
# the bound above is the route from the pin, and the usual 20% in shift,
# where test_mode keeps rst_n away from every register.
set budget [expr {$shift ? $budget_fraction * $period(cfg_clk) : 0.0}]
set_input_delay {*}$outside(cfg_clk) -max $budget [get_ports rst_n]
set_input_delay {*}$outside(cfg_clk) -min 0.0 [get_ports rst_n]

# Channel crossings
# Every crossing between a channel clock and core_clk or cfg_clk is
# asynchronous. Each keeps a setup bound on the data path alone
# (-ignore_clock_latency), while a hold check between unrelated edges has no
# meaning. Gray pointer bits and handshake levels are bounded at 5.0 ns, so
# that launch skew plus the bound stays under one source period and the
# receiver never sees two pointer steps at once. FIFO words and the held
# template tap are bounded at one destination period, since they are stable
# before the pointer or request that qualifies them is synchronized.
set pointer_bound 5.0

# Synthesis merges the top bit of each Gray pointer with the top bit of its
# binary count, which is the same value, so the pointers are named by both
# registers. Only that merged bit of the binary count reaches the other domain.

foreach n $channels {
    set channel_clock [get_clocks ch_clk$n]
    set core_clock [get_clocks core_clk]
    set cfg_clock [get_clocks cfg_clk]

    # Envelope and result FIFOs, channel to core
    set pointers [get_cells "*u_slice$n?u_env_fifo?write_gray?* *u_slice$n?u_result_fifo?write_gray?* *u_slice$n?u_env_fifo?write_binary?* *u_slice$n?u_result_fifo?write_binary?*"]
    set words [get_cells "*u_slice$n?u_env_fifo?storage* *u_slice$n?u_result_fifo?storage*"]

    # Write pointers into the core synchronizers
    set_max_delay $pointer_bound -ignore_clock_latency -from $pointers -to $core_clock
    set_false_path -hold -from $pointers -to $core_clock

    # Read pointers back into the channel synchronizers
    set returns [get_cells "*u_slice$n?u_env_fifo?read_gray?* *u_slice$n?u_result_fifo?read_gray?* *u_slice$n?u_env_fifo?read_binary?* *u_slice$n?u_result_fifo?read_binary?*"]
    set_max_delay $pointer_bound -ignore_clock_latency -from $returns -to $channel_clock
    set_false_path -hold -from $returns -to $channel_clock

    # Words read from channel-domain storage into core registers
    set_max_delay $period(core_clk) -ignore_clock_latency -from $words -to $core_clock
    set_false_path -hold -from $words -to $core_clock

    # Placement FIFO, core to channel
    set pointers [get_cells "*u_slice$n?u_place_fifo?write_gray?* *u_slice$n?u_place_fifo?write_binary?*"]
    set returns [get_cells "*u_slice$n?u_place_fifo?read_gray?* *u_slice$n?u_place_fifo?read_binary?*"]
    set words [get_cells "*u_slice$n?u_place_fifo?storage*"]

    # Write pointer into the channel synchronizers
    set_max_delay $pointer_bound -ignore_clock_latency -from $pointers -to $channel_clock
    set_false_path -hold -from $pointers -to $channel_clock

    # Read pointer back into the core synchronizers
    set_max_delay $pointer_bound -ignore_clock_latency -from $returns -to $core_clock
    set_false_path -hold -from $returns -to $core_clock

    # Placement words read from core-domain storage into channel registers
    set_max_delay $period(ch_clk$n) -ignore_clock_latency -from $words -to $channel_clock
    set_false_path -hold -from $words -to $channel_clock

    # Template handshake, cfg to channel and back
    set request [get_cells "*u_slice$n?u_template?request$*"]
    set acknowledge [get_cells "*u_slice$n?u_template?acknowledge$*"]
    set tap [get_cells "*u_slice$n?u_template?tap_hold*"]

    # Request level into the channel synchronizer
    set_max_delay $pointer_bound -ignore_clock_latency -from $request -to $channel_clock
    set_false_path -hold -from $request -to $channel_clock

    # Acknowledge level into the cfg synchronizer
    set_max_delay $pointer_bound -ignore_clock_latency -from $acknowledge -to $cfg_clock
    set_false_path -hold -from $acknowledge -to $cfg_clock

    # Held tap, taken by channel registers once the request is synchronized
    set_max_delay $period(ch_clk$n) -ignore_clock_latency -from $tap -to $channel_clock
    set_false_path -hold -from $tap -to $channel_clock

    # Stop acknowledge into the cfg synchronizer
    set acknowledge [get_cells "*u_slice$n?u_stop?stop_ack$*"]
    set_max_delay $pointer_bound -ignore_clock_latency -from $acknowledge -to $cfg_clock
    set_false_path -hold -from $acknowledge -to $cfg_clock
}

# Stop request levels into the channel synchronizers, one bit per channel
set request [get_cells *u_regs?stop_request*]
set_max_delay $pointer_bound -ignore_clock_latency -from $request -to [get_clocks $channel_clocks]
set_false_path -hold -from $request -to [get_clocks $channel_clocks]

# Channel settings
# A settings write is accepted only while the channel is stopped with its
# clock gate closed, and the restart that follows takes another register
# write and a synchronized request, over 50 ns, before the gate opens again.
# The settings are therefore static whenever the partition's clock runs, so
# no transition can travel from these registers into the partition (False
# path, Timing exception). Sign-off still wants every crossing bounded, so
# they keep one cfg_clk period on the data path and no hold check, or one
# shift period in shift, where they are scan flops on the 40 ns test clock.
# Their paths into cfg and core logic stay timed as usual.
set settings [get_cells *u_regs?*setting_*]
set_max_delay [expr {$shift ? 40.0 : 15.0}] -ignore_clock_latency -from $settings -to [get_pins {u_ch*/set_*}]
set_false_path -hold -from $settings -to [get_pins {u_ch*/set_*}]
