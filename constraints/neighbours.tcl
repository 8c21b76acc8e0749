# Neighbours' clock arrival, read by the constraints of both levels

# The corner that each scene of the session stands for. Sign-off loads one
# unnamed corner, so its standard-cell library tells. The constraints run in
# the caller's scope, so the work is done in procs, to leave its variables
# alone.
proc neighbour_corner_kinds {} {
    set found {}
    foreach scene [sta::scenes] {
        if {[regexp {slow|fast|typ} $scene kind]} {
            dict set found $scene $kind
            continue
        }
        set kinds {}
        foreach library [get_libs sg13g2_stdcell_*] {
            if {[regexp {_(slow|fast|typ)_} [get_name $library] -> kind]} { lappend kinds $kind }
        }
        if {[llength [lsort -unique $kinds]] != 1} {
            error "corner $scene: no single standard-cell corner among the libraries ($kinds)"
        }
        dict set found $scene [lindex $kinds 0]
    }
    return $found
}

# How much later than our mean arrival a neighbour's registers are clocked,
# given their point at the slow corner. A neighbour's tree is taken to scale
# between corners like a tree of this kit: 0.5 of its slow delay at the fast
# corner and 0.7 at typical. A chain of sg13g2_buf_16 gives 0.44 and 0.65
# from the kit's Liberty, and the partition's routed tree 0.48 and 0.67
# (channel-eco10). We round up, which asks more hold at the outputs.
#
# With several corners loaded, as in the flow, an input takes the slow
# corner's difference and an output the fast corner's, each the corner at
# which that check binds. An ideal clock has no tree on either side, and the
# difference is zero.
proc neighbour_offsets {clock slow_point} {
    set scale {slow 1.0 typ 0.7 fast 0.5}
    set offsets {}
    dict for {scene kind} [neighbour_corner_kinds] {
        set mean [mean_clock_arrival $clock $scene]
        set point [expr {[dict get $scale $kind] * $slow_point}]
        dict set offsets $kind [expr {$mean > 0.0 ? max(0.0, $point - $mean) : 0.0}]
    }
    set input [tcl::mathfunc::max {*}[dict values $offsets]]
    set output [expr {[dict exists $offsets fast] ? [dict get $offsets fast] : $input}]
    return [list $input $output]
}
