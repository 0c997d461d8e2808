# Detailed route of a repaired database, in a session without timing views
source flow/setup.tcl
read_db [file join $out $::env(ROUTE_INPUT)]
set block [ord::get_db_block]
set routing [dict get $settings routing]
set_routing_layers -signal [dict get $routing min_layer]-[dict get $routing max_layer] \
    -clock [dict get $routing clock_min_layer]-[dict get $routing max_layer]

# After the incremental run stopped on DRT-1231, every signal net is routed again from its guides
if {$::env(ROUTE_FRESH)} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "detail_route: wires of $cleared signal nets taken out, every net is routed again from its guides"
}

# Route what the repair changed, on the router's threads
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc [file join $reports [file rootname $::env(ROUTE_OUTPUT)]_drc.rpt] -verbose 1
set_thread_count 4

# Antennas: the kit has no rules, so the check must find nothing
set violations [check_antennas -report_file [file join $reports [file rootname $::env(ROUTE_OUTPUT)]_antennas.txt]]
puts "detail_route: $violations antenna violations"
if {$violations} {
    error "detail_route: check_antennas found $violations violations"
}
write_db [file join $out $::env(ROUTE_OUTPUT)]
