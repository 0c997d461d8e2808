# Scan chains in clock tree order

# Loads of a net, through buffers and inverters
proc scan_loads {net} {
    set loads {}
    set work [list $net]
    set seen [dict create $net 1]
    while {[llength $work]} {
        set work [lassign $work net]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && ![dict exists $seen $output]} {
                    dict set seen $output 1
                    lappend work $output
                }
                continue
            }
            lappend loads $iterm
        }
    }
    return $loads
}

# Flops of a chain from its scan input port to the gate before its scan output port
proc trace_scan_chain {input gate} {
    set flops {}
    set net [$input getNet]
    while 1 {
        set next {}
        set ends 0
        foreach iterm [scan_loads $net] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [[$inst getMaster] getName] eq $::env(SCAN_CELL)} {
                lappend next $inst
            } elseif {$inst eq $gate && [[$iterm getMTerm] getName] eq "A"} {
                incr ends
            }
        }
        if {[llength $next] + $ends != 1} {
            error "scan_order: [$input getName] branches or ends after [llength $flops] flops"
        }
        if {$ends} {
            return $flops
        }
        set flop [lindex $next 0]
        if {$flop in $flops} {
            error "scan_order: [$input getName] loops at [$flop getName]"
        }
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
}

# Clock nets from a register's clock pin up to the clock port, through buffers and clock gates
proc clock_path {inst} {
    set nets {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [llength $nets] < 64} {
        set nets [linsert $nets 0 [$net getName]]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set source [$driver getInst]
        set input [$source findITerm A]
        if {$input eq "NULL"} {
            set input [$source findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $nets
}

# Flops in the order of a walk down the clock tree, each branch taken at its first flop in the old order.
# Flops on one clock net stay together, and so do the nets below one buffer.
proc tree_order {flops} {
    set paths {}
    set index 0
    foreach flop $flops {
        lappend paths [list [clock_path $flop] $index $flop]
        incr index
    }
    return [tree_walk $paths 0]
}
proc tree_walk {paths level} {
    set branches [dict create]
    set here {}
    foreach path $paths {
        lassign $path nets index flop
        if {$level >= [llength $nets]} {
            lappend here $path
        } else {
            dict lappend branches [lindex $nets $level] $path
        }
    }
    set parts {}
    foreach path $here {
        lappend parts [list [lindex $path 1] [list [lindex $path 2]]]
    }
    dict for {net members} $branches {
        set first [tcl::mathfunc::min {*}[lmap path $members {lindex $path 1}]]
        lappend parts [list $first [tree_walk $members [expr {$level + 1}]]]
    }
    set order {}
    foreach part [lsort -integer -index 0 $parts] {
        lappend order {*}[lindex $part 1]
    }
    return $order
}

# Take out the buffers and inverters left without loads after the chain moved off them
proc remove_unloaded {nets} {
    set removed 0
    set destroyed [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $destroyed $net] || [llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
                incr loads
            }
        }
        if {$loads} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        dict set destroyed $net 1
        incr removed
        if {$input ne "NULL"} {
            lappend nets $input
        }
    }
    return $removed
}

# Count the shifts between flops on different clock nets, and the length of the chain in microns
proc chain_figures {flops} {
    set changes 0
    set length 0
    set previous ""
    foreach flop $flops {
        lassign [$flop getLocation] x y
        if {$previous ne ""} {
            lassign [$previous getLocation] last_x last_y
            incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
            if {[[$flop findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
                incr changes
            }
        }
        set previous $flop
    }
    return [list $changes [microns $length]]
}

# Stitch every chain again in clock tree order, keeping each chain's flops, ports and scan output gate.
# Each chain keeps its length, and its first flop takes the net of the scan input. The scan output gate moves to
# the new last flop. Buffers that the earlier repairs put on the old shift paths go when nothing else loads them.
proc order_scan_chains {} {
    global settings
    set block [ord::get_db_block]
    set scan [dict get $settings scan]
    set inputs [dict get $scan inputs]
    set total_before 0
    set total_after 0
    set released {}

    for {set chain 0} {$chain < [dict get $scan chains]} {incr chain} {
        set input [$block findBTerm "$inputs\[$chain\]"]
        set gate [$block findInst "scan_out_gate_$chain"]
        if {$input eq "NULL" || $gate eq "NULL"} {
            error "scan_order: chain $chain has no scan input port or no scan output gate"
        }
        set flops [trace_scan_chain $input $gate]
        set order [tree_order $flops]
        if {[llength $order] != [llength $flops]} {
            error "scan_order: chain $chain has [llength $flops] flops but [llength $order] in the new order"
        }
        lassign [chain_figures $flops] changes_before length_before
        lassign [chain_figures $order] changes_after length_after

        # Reconnect each scan input whose predecessor changed, and the scan output gate if the last flop did
        set before [dict create]
        set predecessor $input
        foreach flop $flops {
            dict set before $flop $predecessor
            set predecessor $flop
        }
        set port_net [[[lindex $flops 0] findITerm SI] getNet]
        set predecessor $input
        foreach flop $order {
            if {[dict get $before $flop] ne $predecessor} {
                set si [$flop findITerm SI]
                lappend released [$si getNet]
                $si disconnect
                $si connect [expr {$predecessor eq $input ? $port_net : [[$predecessor findITerm QN] getNet]}]
            }
            set predecessor $flop
        }
        if {[lindex $order end] ne [lindex $flops end]} {
            set gate_input [$gate findITerm A]
            lappend released [$gate_input getNet]
            $gate_input disconnect
            $gate_input connect [[[lindex $order end] findITerm QN] getNet]
            $gate setLocation {*}[[lindex $order end] getLocation]
            $gate setPlacementStatus PLACED
        }

        incr total_before $changes_before
        incr total_after $changes_after
        puts [format "scan_order: chain %2d %4d flops, shifts across clock nets %4d to %4d, %.0f to %.0f um" \
            $chain [llength $order] $changes_before $changes_after $length_before $length_after]
    }
    # Take the released nets in the order of their database ids. Sorting the handles themselves orders them by
    # memory address, which moves with the process's address layout, and the destroyed cells' ids are then
    # handed to the clock tree's and the repairs' new cells in a different order from run to run.
    set released [lmap pair [lsort -integer -unique -index 0 [lmap net $released {list [$net getId] $net}]] {lindex $pair 1}]
    set removed [remove_unloaded $released]
    puts "scan_order: shifts across clock nets $total_before to $total_after, $removed unloaded buffers taken out"
}
