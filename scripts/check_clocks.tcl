# Clock arrivals, port registers and clock slew at one corner in one mode
set odb_path $::env(CHECK_ODB)
set report_path $::env(CLOCK_REPORT)
set corner $::env(CORNER)
puts "check_clocks: mode $::env(MODE) at $corner on $odb_path"

# Read Liberty for this corner alone, so that every figure is this corner's. The clock gates must come from
# the copies that scripts/clock_gate_views.py writes.
set gate_views 0
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
    if {[string match *SEQ* [file tail $lib]]} {
        set handle [open $lib r]
        set first [gets $handle]
        close $handle
        if {![string match "*Written by scripts/clock_gate_views.py*" $first]} {
            error "check_clocks: $lib is not a copy written by scripts/clock_gate_views.py"
        }
        incr gate_views
    }
}
if {!$gate_views} {
    error "check_clocks: CORNER_LIBS holds no sequential-cell Liberty"
}
read_db $odb_path
set block [ord::get_db_block]

# Read the mode's constraints with port budgets that follow the tree
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
    puts "check_clocks: reading $sdc"
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Read the database's own SPEF, extract a routed database without one, or estimate from placement
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    puts "check_clocks: parasitics read from $::env(CHECK_SPEF)"
} elseif {$routed} {
    set spef [file rootname $report_path].spef
    exec env EXTRACT_ODB=$odb_path EXTRACT_SPEF=$spef openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
    read_spef $spef
    file delete $spef
    puts "check_clocks: parasitics extracted from the routed wires"
} else {
    set_wire_rc -clock -layer $::env(CLOCK_LAYER)
    estimate_parasitics -placement
    puts "check_clocks: parasitics estimated from placement, clock wires as $::env(CLOCK_LAYER)"
}

# Register clock pins and cells
set registers [dict create]
foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name $pin] 1
}
set register_cells [dict create]
foreach cell [all_registers -cells] {
    dict set register_cells [get_full_name $cell] 1
}

# Walk each clock's network from its source, recording every pin on it with its arrival and slew.
# What lies behind a clock gate whose enable or test enable the mode holds at 1 is marked as held; the
# clock gates' Liberty given in CORNER_LIBS keeps their rising CLK-to-GCLK arc in force there (see
# scripts/clock_gate_views.py), so such sinks have an arrival like any other.
proc cell_kind {cell} {
    set name [get_property $cell ref_name]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        return macro
    } elseif {[string match ICG* $name]} {
        return gate
    } elseif {[regexp {^(BUF|HB)} $name]} {
        return buffer
    } elseif {[string match INV* $name]} {
        return inverter
    }
    return logic
}
proc gate_held {cell} {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin lib_pin_name] ne "CLK" && [sta::pin_sim_logic_value $pin] eq "1"} {
            return 1
        }
    }
    return 0
}
set handle [open $report_path w]
set largest_fanout 0
set largest_net ""
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set seen [dict create]
    set work {}
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "check_clocks: clock $clock_name has no port net at [get_full_name $source]"
        }
        lappend work [list [get_nets [[$bterm getNet] getName]] 0]
    }
    while {[llength $work]} {
        lassign [lindex $work 0] net held
        set work [lrange $work 1 end]
        if {[dict exists $seen [get_full_name $net]]} continue
        dict set seen [get_full_name $net] 1
        set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
        if {[llength $loads] > $largest_fanout} {
            set largest_fanout [llength $loads]
            set largest_net [get_full_name $net]
        }
        foreach pin $loads {
            if {[$pin is_top_level_port]} continue
            set name [get_full_name $pin]
            set cell [get_cells -of_objects $pin]
            set kind [cell_kind $cell]
            set values "$held [get_property $pin arrival_max_rise] [get_property $pin slew_max]"

            # Stop at macros and registers, where a clock on a data pin is marked as data
            if {$kind eq "macro"} {
                puts $handle "sink $clock_name $name macro $values"
                continue
            }
            if {[dict exists $register_cells [get_full_name $cell]]} {
                set role [expr {[dict exists $registers $name] ? "flop" : "data"}]
                puts $handle "sink $clock_name $name $role $values"
                continue
            }
            if {$kind eq "gate" && [get_property $pin lib_pin_name] eq "CLK"} {
                puts $handle "sink $clock_name $name gate $values"
            } else {
                puts $handle "pin $clock_name $name $kind $values"
            }

            # Go on from the cell's outputs
            set next_held [expr {$held || ($kind eq "gate" && [gate_held $cell])}]
            foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
                puts $handle "driver $clock_name [get_full_name $output] $kind $next_held [get_property $output arrival_max_rise] [get_property $output slew_max]"
                set next [get_nets -quiet -of_objects $output]
                if {$next ne "" && $next ne "NULL"} {
                    lappend work [list $next $next_held]
                }
            }
        }
    }
}
puts $handle "fanout $largest_net $largest_fanout"
puts "check_clocks: largest clock net fanout $largest_fanout on $largest_net"

# Registers whose data comes from an input port, without delay limits such as the resets'
set sources [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set sources [get_full_name $source] 1
    }
}
set inputs {}
foreach port [all_inputs] {
    if {![dict exists $sources [get_full_name $port]]} {
        lappend inputs $port
    }
}
set ports 0
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
    puts $handle "port input [get_full_name [[$end target_clk_path] pin]]"
    incr ports
}

# Registers that launch to an output port with an output delay
set outputs {}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$end is_output_delay]} {
        lappend outputs [$end pin]
    }
}
if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
        if {[dict exists $registers [get_full_name $pin]]} {
            puts $handle "port output [get_full_name $pin]"
            incr ports
        }
    }
}
close $handle
puts "check_clocks: $ports port register entries"
puts "check_clocks: done"
