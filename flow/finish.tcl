# Final database, netlists, parasitics and abstract
source flow/setup.tcl
source flow/backend_common.tcl
read_corners
# The last ECO round's database: round 2's, or round 3's after a sign-off run (make signoff-eco)
set finish_input [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "8_4_eco"}]
read_db [file join $out $finish_input.odb]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# Give each net that bears an instance's name a name of its own. The result ports' nets are named like the
# registers that drive them (res_data[i]), and the SPEF's internal nodes of such a net (res_data[i]:8) were read
# as pins of the register, so sign-off's timing, power and drop runs lost those nets' parasitics.
# The database keeps a register's brackets escaped (res_data\[11\]) and a bus bit's plain (res_data[11]), so names
# are compared without the escapes.
set instance_names {}
foreach inst [$block getInsts] {
    dict set instance_names [string map {\\ {}} [$inst getName]] 1
}
set renamed 0
foreach net [$block getNets] {
    if {[dict exists $instance_names [string map {\\ {}} [$net getName]]]} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "finish: $renamed nets renamed apart from the instances whose names they bore"

# Check and save the final database
check_placement -verbose
global_connect
set violations [check_antennas -report_file [file join $reports 9_final_antennas.txt]]
if {$violations} {
    error "finish: check_antennas found $violations violations"
}
write_db [file join $out 9_final.odb]
write_def [file join $out 9_final.def]

# Netlists: with supplies and every cell, and without supplies or cells that have no logic
set physical {}
foreach master [concat $::env(FILL_CELLS) $::env(TAP_CELL)] {
    lappend physical $master
}
write_verilog -include_pwr_gnd [file join $out 9_final_pg.v]
write_verilog -remove_cells $physical [file join $out 9_final.v]
write_abstract_lef -bloat_occupied_layers [file join $out 9_final.lef]

# Parasitics at both corners, from the platform's one set of extraction rules
extract_routed [file join $out 9_final.odb] [file join $out 9_final.spef]
write_sdc -no_timestamp [file join $out 9_final.sdc]

# Report slack, the tree and cells with the extracted parasitics
report_clock_arrivals
report_slack final
report_cells final
report_design_area

# Picture of the routed block, supplies hidden
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file join $reports 9_final.png]
