# Global and detailed routing
source flow/setup.tcl
source flow/backend_common.tcl
source flow/strap_clearance.tcl
set stage $::env(ROUTE_STAGE)
read_corners
read_db [file join $out [expr {$stage eq "global" ? "6_cts.odb" : "7_1_global_route.odb"}]]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# Layers, parasitics and cells
source $::env(PLATFORM_DIR)/setRC.tcl
set routing [dict get $settings routing]
set_wire_rc -clock -layer [dict get $routing clock_min_layer]
set_routing_layers -signal [dict get $routing min_layer]-[dict get $routing max_layer] \
    -clock [dict get $routing clock_min_layer]-[dict get $routing max_layer]
set_global_routing_layer_adjustment [dict get $routing min_layer]-[dict get $routing max_layer] $::env(ROUTE_ADJUSTMENT)
set_dont_use $::env(DONT_USE_CELLS)

# Stop on macro pins off the tracks, which the floorplan must avoid
set off_track [off_track_macro_pins]
if {$off_track} {
    error "route: $off_track macro pin shapes lie off the tracks of their layer; place the macros on them"
}

if {$stage eq "global"} {
    # Global route, stopping on overflow so that the congestion map can be read
    global_route -congestion_report_file [file join $reports 7_1_congestion.rpt] -verbose
    estimate_parasitics -global_routing
    report_slack global_route_before_repair

    # Electrical repair, then setup at the slow corner and hold at the fast one, each legalized and routed again
    repair_design -slew_margin $::env(SLEW_MARGIN_PCT)
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file [file join $reports 7_1_congestion_design.rpt]
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100

    # Hold on the global routes' parasitics, read back as SPEF, with placement estimates as the source for new nets.
    # With the global routes as the source, every hold buffer was routed again at once (updateDirtyRoutes under
    # makeHoldDelay), and the repair of 10,034 endpoints had not finished after 35 minutes.
    # The new buffers are routed when the incremental route ends.
    estimate_parasitics -global_routing -spef_file [file join $out 7_1_global_route.spef]
    estimate_parasitics -placement
    foreach corner {ss ff} {
        read_spef -corner $corner [file join $out 7_1_global_route_$corner.spef]
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_PS)
    detailed_placement
    global_route -end_incremental -congestion_report_file [file join $reports 7_1_congestion_timing.rpt]
    check_placement -verbose
    global_connect
    write_db [file join $out 7_1_global_route.odb]

    # Clock nets above the leaves whose guides left the clock layers
    lassign [low_clock_guides [[[[ord::get_db] getTech] findLayer [dict get $routing clock_min_layer]] getRoutingLevel]] \
        low_nets low_length worst worst_length
    puts [format "route: %d clock nets above the leaves with guides below %s, %.1f um in all (most %.1f um on %s)" \
        $low_nets [dict get $routing clock_min_layer] $low_length $worst_length $worst]

    # Report
    estimate_parasitics -global_routing
    report_clock_arrivals
    report_slack global_route
    report_cells global_route
    save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        [file join $reports 7_1_global_route.png]
} else {
    # Fill every row before routing, so that the router sees the fill cells' rails
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect

    # Detailed route
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -output_drc [file join $reports 7_2_route_drc.rpt] -output_maze [file join $reports 7_2_maze.log] \
        -drc_report_iter_step 5 -verbose 1
    set_thread_count 4

    # Antennas: the kit has no rules, so the check must find nothing
    set violations [check_antennas -report_file [file join $reports 7_2_antennas.txt]]
    puts "route: $violations antenna violations"
    if {$violations} {
        error "route: check_antennas found $violations violations"
    }
    write_db [file join $out 7_2_route.odb]
    write_def [file join $out 7_2_route.def]
    report_cells route
}
