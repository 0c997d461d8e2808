# Setup at the slow corner of one mode on a placed or routed database, with the committed constraints:
# every failing endpoint with its worst path's startpoint, logic depth and slack, for scripts/timing_groups.py.
# A placed database is timed with ideal clocks and placement parasitics, as the placement stage times it; a
# routed one with propagated clocks and the SPEF named in TIMING_SPEF.
source flow/setup.tcl
read_corners ss
read_db $::env(TIMING_ODB)
set block [ord::get_db_block]
set routed [expr {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""}]
set ::clock_tree_built $routed
foreach sdc $::env(MODE_SDC) {
    puts "timing_groups: reading $sdc"
    read_sdc $sdc
}
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(TIMING_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set routing [dict get $settings routing]
    set_routing_layers -signal [dict get $routing min_layer]-[dict get $routing max_layer] \
        -clock [dict get $routing clock_min_layer]-[dict get $routing max_layer]
    estimate_parasitics -placement
    puts "timing_groups: parasitics estimated"
}

# One line an endpoint whose slack is below the bound: slack, logic depth, startpoint and endpoint.
# Depth counts the cells on the data path after the startpoint, other than buffers and inverters.
# find_timing_paths takes the bound in the Liberty time unit (ps); slacks come back in seconds
set bound $::env(SLACK_BOUND_PS)
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound]
set handle [open $::env(TIMING_OUT) w]
puts $handle "# mode $::env(MODE) odb $::env(TIMING_ODB) routed $routed endpoints [llength $ends]"
foreach end $ends {
    # The path's pins run from the endpoint back to the clock source. The data path starts at the first
    # output of a register or macro, seen from the source, or at an input port.
    set pins [lreverse [[$end path] pins]]
    set start [lindex $pins 0]
    set first 0
    for {set index 0} {$index < [llength $pins]} {incr index} {
        set pin [lindex $pins $index]
        if {[$pin is_top_level_port]} continue
        if {[sta::pin_direction $pin] eq "output" && [regexp {^(SDF|DFF|DLL|fake)} [[[$pin instance] cell] name]]} {
            set start $pin
            set first $index
            break
        }
    }
    set depth 0
    foreach pin [lrange $pins [expr {$first + 1}] end] {
        if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
        if {![regexp {^(BUF|INV|HB)} [[[$pin instance] cell] name]]} {
            incr depth
        }
    }
    puts $handle [format "%.1f %d %s %s" [expr {[$end slack] * 1e12}] $depth \
        [get_full_name $start] [get_full_name [$end pin]]]
}
# The worst slack of the mode, last: asked before the paths are found, it leaves them unusable
puts $handle "# worst [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
close $handle
# Named path groups (TIMING_PATHS, one line each: name, start pattern, end pattern). A pattern is a glob on
# instance names without escapes (registers and macros: clock pins at the start, data pins at the end) or
# port:GLOB on port names. Each group's worst path is reported in full, with the number of its failing
# endpoints. A pattern that matches nothing fails.
if {[info exists ::env(TIMING_PATHS)] && $::env(TIMING_PATHS) ne ""} {
    set names {}
    foreach inst [get_cells *] {
        dict set names [string map {\\ {}} [get_full_name $inst]] $inst
    }
    proc matching {pattern names} {
        if {[string match port:* $pattern]} {
            set found [get_ports -quiet [string range $pattern 5 end]]
        } else {
            set found {}
            dict for {name inst} $names {
                if {[string match $pattern $name]} {
                    lappend found $inst
                }
            }
        }
        if {![llength $found]} {
            error "timing_groups: $pattern matches nothing"
        }
        return $found
    }
    close [open $::env(TIMING_PATHS_OUT) w]
    set handle [open $::env(TIMING_PATHS)]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {[llength $line] != 3} {
            error "timing_groups: path line does not parse: $line"
        }
        lassign $line name from to
        set from_objects [matching $from $names]
        set to_objects [matching $to $names]
        set failing [llength [find_timing_paths -path_delay max -from $from_objects -to $to_objects \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
        set worst [find_timing_paths -path_delay max -from $from_objects -to $to_objects]
        if {![llength $worst]} {
            set report [open $::env(TIMING_PATHS_OUT) a]
            puts $report "== $name: $from -> $to, no constrained path in mode $::env(MODE)"
            close $report
            continue
        }
        set report [open $::env(TIMING_PATHS_OUT) a]
        puts $report "== $name: $from -> $to, worst slack [format %.1f [expr {[[lindex $worst 0] slack] * 1e12}]] ps, failing endpoints $failing"
        close $report
        report_checks -path_delay max -from $from_objects -to $to_objects -fields {fanout cap slew} \
            -digits 1 -format full_clock_expanded >> $::env(TIMING_PATHS_OUT)
    }
    close $handle
    puts "timing_groups: named paths written to $::env(TIMING_PATHS_OUT)"
}
puts "timing_groups: [llength $ends] endpoints below $::env(SLACK_BOUND_PS) ps written to $::env(TIMING_OUT)"
