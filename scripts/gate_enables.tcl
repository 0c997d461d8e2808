# Setup slack of every clock gate's enable at SS in one mode
source flow/setup.tcl
read_corners ss
read_db $::env(ENABLE_ODB)
set block [ord::get_db_block]
set ::clock_tree_built $::env(ENABLE_PROPAGATED)
foreach sdc $::env(MODE_SDC) {
    read_sdc $sdc
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set routing [dict get $settings routing]
set_routing_layers -signal [dict get $routing min_layer]-[dict get $routing max_layer] \
    -clock [dict get $routing clock_min_layer]-[dict get $routing max_layer]
estimate_parasitics -placement
puts "gate_enables: $::env(ENABLE_ODB), clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"

# Worst enable slack of each RTL gate over its copies
set worst [dict create]
set copies [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set base [regsub {_copy[0-9]+$} [string map {\\ {}} $name] {}]
    set ends [find_timing_paths -to [get_pins -of_objects [get_cells $name] -filter {lib_pin_name == ENA}] -path_delay max]
    set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "inf"}]
    dict incr copies $base
    if {![dict exists $worst $base] || ($slack ne "inf" && ([dict get $worst $base] eq "inf" || $slack < [dict get $worst $base]))} {
        dict set worst $base $slack
    }
}
set out [open $::env(ENABLE_OUT) w]
puts $out "# gate copies worst_enable_slack_ps"
dict for {base slack} $worst {
    puts $out [format "%s %d %s" $base [dict get $copies $base] [expr {$slack eq "inf" ? "unconstrained" : [format %.1f $slack]}]]
}
close $out
puts "gate_enables: [dict size $worst] gates, [llength [join [dict values $copies]]] entries written to $::env(ENABLE_OUT)"
