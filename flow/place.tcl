# Repair and detailed placement
source flow/setup.tcl
read_corners
read_db [file join $out 5_1_global_place.odb]
set block [ord::get_db_block]
read_constraints

# Parasitics, layers and cells for the estimates
source $::env(PLATFORM_DIR)/setRC.tcl
set routing [dict get $settings routing]
set_routing_layers -signal [dict get $routing min_layer]-[dict get $routing max_layer] \
    -clock [dict get $routing clock_min_layer]-[dict get $routing max_layer]
set_dont_use $::env(DONT_USE_CELLS)

# A tie cell beside each load. Synthesis ties every constant to one cell, and the routed database showed that
# cell's net over the die, from the macros' mask pins to the reset synchronizers, at 1 ns of slew.
foreach tie [list $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
    repair_tie_fanout -separation 1.0 [join $tie /]
}
estimate_parasitics -placement

# Port buffers and electrical repair
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design -slew_margin $::env(SLEW_MARGIN_PCT)
detailed_placement
estimate_parasitics -placement
puts "place: worst slack before timing repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup and hold at the slow and fast corners together
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db [file join $out 5_2_place.odb]

# Report slack, setup at the slow corner and hold at the fast one
estimate_parasitics -placement
foreach {side scene} {max ss min ff} {
    report_checks -path_delay $side -scenes $scene -format slack_only
    puts [format "place: %s TNS at %s %.1f ps" [expr {$side eq "max" ? "setup" : "hold"}] $scene \
        [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side] * 1e12}]]
}
report_checks -path_delay max -scenes ss -fields {fanout cap slew} -digits 1 > [file join $reports 5_2_place_setup.txt]
report_checks -path_delay min -scenes ff -fields {fanout cap slew} -digits 1 > [file join $reports 5_2_place_hold.txt]

# Count cells by kind
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    regexp {^([A-Za-z]+)} $master -> kind
    dict incr counts $kind
}
puts "place: [llength [$block getInsts]] instances: [lsort -stride 2 -index 1 -integer -decreasing $counts]"

# Count standard cells by threshold voltage
set flavours {L 0 R 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
        incr cells
    }
}
puts [format "place: %d standard cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    [expr {100.0 * [dict get $flavours L] / $cells}] [expr {100.0 * [dict get $flavours R] / $cells}] \
    [expr {100.0 * [dict get $flavours SL] / $cells}]]

# Picture of the placed design, supplies hidden
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file join $reports 5_2_place.png]
