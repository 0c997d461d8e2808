# Power by group and the clock network's power by part, at one corner with a gate-level run's activity.
#
# Inputs (environment):
#   POWER_ODB       database to read
#   POWER_SPEF      parasitics to read; empty: estimated from placement, clock wires as CLOCK_LAYER
#   POWER_ACTIVITY  the activity file of a sign-off run (activity/activity.tcl in its folder): the toggle density
#                   and duty of every pin of its final netlist over the peak window of the workload
#   POWER_SDC       the mode's constraints
#   CORNER_LIBS     the corner's Liberty, the kit's own clock gate views
#   POWER_REPORT    text report to write; POWER_REPORT.tsv gets one row per clock network instance
#
# Groups follow sign-off's power check: sequential is every register cell, clock is every other cell with an output
# that carries a clock, macro is every block, combinational the rest. The clock network is walked from each clock
# port. Its pins take their activity from the walk: a buffer passes its input's, a clock gate's output takes the
# measured activity of its RTL gate's output (every copy of a gate shares its enable), found in POWER_ACTIVITY under
# the gate or any copy of it. The walk fails on a gate whose activity the file does not hold. Every other pin keeps
# what POWER_ACTIVITY gives it under its name; the report counts the pins outside the clock network that the file
# does not name, which keep OpenSTA's default.
foreach name {POWER_ODB POWER_ACTIVITY POWER_SDC CORNER_LIBS POWER_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_power: $name is not set"
    }
}
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(POWER_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
foreach sdc $::env(POWER_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "read from $::env(POWER_SPEF)"
} else {
    set_wire_rc -clock -layer $::env(CLOCK_LAYER)
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wires as $::env(CLOCK_LAYER)"
}
puts "clock_power: $::env(POWER_ODB), parasitics $parasitics"

# Activity of the gate-level run, by the run's pin names (hierarchy dots, no escapes)
namespace eval ::so {}
puts "clock_power: [clock format [clock seconds] -format %T] reading activity"
source $::env(POWER_ACTIVITY)
if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
    error "clock_power: $::env(POWER_ACTIVITY) sets no activity"
}
proc plain {object} {
    string map {\\ {} / .} [get_full_name $object]
}

# Measured output activity of each RTL clock gate, under the gate's name without a copy number
set gate_activity [dict create]
foreach key [array names ::so::activity *.GCLK] {
    set base [regsub {_copy[0-9]+$} [string range $key 0 end-5] {}]
    if {![dict exists $gate_activity $base]} {
        dict set gate_activity $base $::so::activity($key)
    }
}

# Walk each clock's network from its port. Each entry: instance, part, activity of its input.
proc part_of {name master} {
    if {[string match ICG* $master]} {
        return gate
    }
    foreach {pattern part} {
        *_trunk_* trunk *_repeater_* repeater *_macro_* macro_buffer *_balance_* balancing *_gated_* gated_tree
    } {
        if {[string match $pattern $name]} {
            return $part
        }
    }
    if {[regexp {^core_clk_tree_([0-9]+)_} $name -> level]} {
        return "tree_level_$level"
    }
    return other_buffer
}
set network [dict create]
set gate_port [dict create]
set register_gate [dict create]
set net_driver [dict create]
set missing {}
foreach port {core_clk ring_clk} {
    set pending [list [list [get_nets [[[$block findBTerm $port] getNet] getName]] $::so::activity($port) -]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net activity gate
        set pending [lrange $pending 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter {direction == input}] {
            set inst [$pin instance]
            if {$inst eq "NULL" || $inst eq ""} continue
            set master [get_property $inst ref_name]
            set name [[sta::sta_to_db_inst $inst] getName]
            sta::set_power_pin_activity $pin {*}$activity
            if {[string match ICG* $master]} {
                if {[get_property $pin lib_pin_name] ne "CLK"} continue
                set base [regsub {_copy[0-9]+$} [string map {\\ {}} $name] {}]
                if {![dict exists $gate_activity $base]} {
                    lappend missing $base
                    continue
                }
                set out_activity [dict get $gate_activity $base]
                set out_gate $base
                dict set gate_port $base $port
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set out_activity $activity
                set out_gate $gate
            } else {
                if {![catch {get_property $pin lib_pin_name} pin_name] && $pin_name eq "CLK"} {
                    dict set register_gate [get_full_name $inst] [list $gate $port [get_full_name $net]]
                }
                continue
            }
            dict set network $name [list [part_of $name $master] $port $activity [get_full_name $inst]]
            foreach out [get_pins -quiet -of_objects $inst -filter {direction == output}] {
                sta::set_power_pin_activity $out {*}$out_activity
                set out_net [get_nets -quiet -of_objects $out]
                if {$out_net ne "" && $out_net ne "NULL"} {
                    dict set net_driver [get_full_name $out_net] $name
                    lappend pending [list $out_net $out_activity $out_gate]
                }
            }
        }
    }
}
puts "clock_power: [clock format [clock seconds] -format %T] clock network walked"
if {[llength $missing]} {
    error "clock_power: no measured activity for the clock gates [lsort -unique $missing]"
}

# Pins outside the clock network that the run does not name keep OpenSTA's default activity
set network_cells [dict create]
dict for {name row} $network {
    dict set network_cells [lindex $row 3] 1
}
set unnamed 0
set all_pins 0
foreach pin [get_pins -hierarchical *] {
    if {[dict exists $network_cells [get_full_name [$pin instance]]]} continue
    incr all_pins
    if {![info exists ::so::activity([plain $pin])]} {
        incr unnamed
    }
}
puts "clock_power: [clock format [clock seconds] -format %T] activity counted"
# Groups
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set clocked [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
        dict set clocked [get_full_name [$pin instance]] 1
    }
}
set groups [dict create sequential {0 0 0} clock {0 0 0} combinational {0 0 0} macro {0 0 0}]
set counts [dict create sequential 0 clock 0 combinational 0 macro 0]
proc add {dictname key values} {
    upvar $dictname d
    set old [dict get $d $key]
    dict set d $key [lmap a $old b $values {expr {$a + $b}}]
}
set rows [dict create]
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    set db_inst [sta::sta_to_db_inst $inst]
    if {[dict exists $registers $name]} {
        set group sequential
    } elseif {[dict exists $clocked $name]} {
        set group clock
    } elseif {[[$db_inst getMaster] isBlock]} {
        set group macro
    } else {
        set group combinational
    }
    add groups $group [list $internal $switching $leakage]
    dict incr counts $group
    if {$group eq "clock"} {
        dict set rows [$db_inst getName] [list [[$db_inst getMaster] getName] $internal $switching $leakage]
    }
}

puts "clock_power: [clock format [clock seconds] -format %T] groups summed"
# Register clock pins' internal power: the registers' internal power less their internal power with every register
# clock pin still (all at once: a change of activity makes the timer propagate all activities again)
set register_internal 0
set register_rows [dict create]
foreach cell [all_registers -cells] {
    set power [sta::instance_power $cell [sta::cmd_scene]]
    set register_internal [expr {$register_internal + [lindex $power 0]}]
    dict set register_rows [get_full_name $cell] $power
}
set clock_pins [all_registers -clock_pins]
set saved [lmap pin $clock_pins {get_property $pin activity}]
foreach pin $clock_pins activity $saved {
    sta::set_power_pin_activity $pin 0 [lindex $activity 1]
}
set register_internal_still 0
set register_still [dict create]
foreach cell [all_registers -cells] {
    set still [lindex [sta::instance_power $cell [sta::cmd_scene]] 0]
    set register_internal_still [expr {$register_internal_still + $still}]
    dict set register_still [get_full_name $cell] $still
}
set clock_pin_internal [expr {$register_internal - $register_internal_still}]
foreach pin $clock_pins activity $saved {
    sta::set_power_pin_activity $pin [lindex $activity 0] [lindex $activity 1]
}
puts "clock_power: [clock format [clock seconds] -format %T] register clock pins done"

# Report
set report [open $::env(POWER_REPORT) w]
set tsv [open $::env(POWER_REPORT).tsv w]
puts $tsv "instance\tmaster\tpart\tclock\tdensity\tinternal_mw\tswitching_mw\tleakage_mw\tleaf"
set block_total 0
puts $report "parasitics $parasitics"
puts $report "activity $::env(POWER_ACTIVITY)"
foreach group {clock sequential combinational macro} {
    lassign [dict get $groups $group] internal switching leakage
    set total [expr {$internal + $switching + $leakage}]
    set block_total [expr {$block_total + $total}]
    puts $report [format "group %-13s %6d cells  internal %7.3f  switching %7.3f  leakage %6.3f  total %7.3f mW" \
        $group [dict get $counts $group] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
puts $report [format "block total %.3f mW" [expr {$block_total * 1e3}]]

# Parts of the clock network. A leaf net drives register or macro clock pins; a clock gate's switching power is its
# gated leaf net's, and a buffer's that drives registers is an ungated leaf net's. The switching power of a buffer
# that drives clock gates (their clock pins' capacitance and the wire) stays with the buffer's part.
set parts [dict create]
set part_counts [dict create]
set outside 0
dict for {name row} $rows {
    lassign $row master internal switching leakage
    if {[dict exists $network $name]} {
        lassign [dict get $network $name] part port activity
    } else {
        set part unwalked
        set port -
        set activity {0 0}
        incr outside
    }
    set leaf 0
    set out [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
    set iterm [[$block findInst $name] findITerm $out]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getIoType] ne "INPUT"} continue
            set load_master [[$load getInst] getMaster]
            if {([$load_master isSequential] && ![string match ICG* [$load_master getName]]) || [$load_master isBlock]} {
                set leaf 1
                break
            }
        }
    }
    if {$port eq "ring_clk"} {
        set key ring_clock
    } else {
        set key $part
    }
    if {![dict exists $parts $key]} {
        dict set parts $key {0 0 0}
        dict set part_counts $key 0
    }
    dict incr part_counts $key
    if {$leaf && $key ne "ring_clock"} {
        # Split the leaf net's switching out of its driver
        set leaf_key [expr {$part eq "gate" ? "gated_leaf_nets" : "ungated_leaf_nets"}]
        if {![dict exists $parts $leaf_key]} {
            dict set parts $leaf_key {0 0 0}
            dict set part_counts $leaf_key 0
        }
        dict incr part_counts $leaf_key
        add parts $leaf_key [list 0 $switching 0]
        add parts $key [list $internal 0 $leakage]
    } else {
        add parts $key [list $internal $switching $leakage]
    }
    puts $tsv [join [list [string map {\\ {}} $name] $master $part $port [lindex $activity 0] [expr {$internal * 1e3}] \
        [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $leaf] \t]
}
set clock_total 0
foreach key [lsort [dict keys $parts]] {
    lassign [dict get $parts $key] internal switching leakage
    set total [expr {$internal + $switching + $leakage}]
    set clock_total [expr {$clock_total + $total}]
    puts $report [format "part %-18s %5d  internal %7.3f  switching %7.3f  leakage %6.3f  total %7.3f mW" \
        $key [dict get $part_counts $key] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
puts $report [format "clock network by parts %.3f mW, %d clock cells outside the walk" [expr {$clock_total * 1e3}] $outside]
puts $report [format "register clock pins internal %.3f mW of the registers' internal %.3f mW" \
    [expr {$clock_pin_internal * 1e3}] [expr {$register_internal * 1e3}]]
puts $report "activity: [dict size $network] clock network cells from the walk, $unnamed of $all_pins other pins not named by the run"

# Each RTL clock gate: copies, registers below them, share of the window's cycles with the clock let through
set clock_density [lindex $::so::activity(core_clk) 0]
set ring_density [lindex $::so::activity(ring_clk) 0]
set gate_rows [dict create]
dict for {name row} $rows {
    if {![string match ICG* [lindex $row 0]]} continue
    set base [regsub {_copy[0-9]+$} [string map {\\ {}} $name] {}]
    set sinks 0
    set net [[[$block findInst $name] findITerm GCLK] getNet]
    if {$net ne "NULL"} {
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getIoType] eq "INPUT" && [[[$load getInst] getMaster] isSequential]} {
                incr sinks
            }
        }
    }
    if {![dict exists $gate_rows $base]} {
        dict set gate_rows $base {0 0 0}
    }
    add gate_rows $base [list 1 $sinks [expr {[lindex $row 1] + [lindex $row 2] + [lindex $row 3]}]]
}
dict for {base row} $gate_rows {
    lassign $row copies sinks power
    set density [lindex [dict get $gate_activity $base] 0]
    set port [dict get $gate_port $base]
    set share [expr {$density / ($port eq "ring_clk" ? $ring_density : $clock_density)}]
    puts $report [format "gate %-60s %s copies %4d registers %5d enabled %6.4f power %7.4f mW" $base $port $copies $sinks $share [expr {$power * 1e3}]]
}
close $report
close $tsv

# Each register: its gate, its clock pin's activity and internal power, and its share of its leaf net's switching
set leaf_sinks [dict create]
dict for {cell row} $register_gate {
    dict incr leaf_sinks [lindex $row 2]
}
set registers_tsv [open $::env(POWER_REPORT).registers.tsv w]
puts $registers_tsv "register\tmaster\tgate\tclock\tclock_density\tclock_pin_internal_mw\tleaf_switching_mw\tinternal_mw\tswitching_mw\tleakage_mw\td_density\tq_density"
dict for {cell power} $register_rows {
    set inst [get_cells $cell]
    set master [get_property $inst ref_name]
    lassign {- - {} 0 0} gate port net clock_density leaf_share
    if {[dict exists $register_gate $cell]} {
        lassign [dict get $register_gate $cell] gate port net
        set driver [dict get $net_driver $net]
        set leaf_share [expr {[lindex [dict get $rows $driver] 2] / [dict get $leaf_sinks $net]}]
    }
    set clock_pin [get_pins -quiet $cell/CLK]
    if {$clock_pin ne ""} {
        set clock_density [lindex [get_property $clock_pin activity] 0]
    }
    set densities {}
    foreach pin_name {D QN} {
        set pin [get_pins -quiet $cell/$pin_name]
        lappend densities [expr {$pin eq "" ? 0 : [lindex [get_property $pin activity] 0]}]
    }
    puts $registers_tsv [join [list [string map {\\ {}} $cell] $master $gate $port $clock_density \
        [expr {([lindex $power 0] - [dict get $register_still $cell]) * 1e3}] [expr {$leaf_share * 1e3}] \
        [expr {[lindex $power 0] * 1e3}] [expr {[lindex $power 1] * 1e3}] [expr {[lindex $power 2] * 1e3}] {*}$densities] \t]
}
close $registers_tsv
puts "clock_power: wrote $::env(POWER_REPORT)"
