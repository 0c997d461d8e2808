# Clock trunk and sink moves

# Centre of a clock's register sinks, through clock gates
proc sink_centre {net} {
    set x 0
    set y 0
    set count 0
    set work [list $net]
    while {[llength $work]} {
        set work [lassign $work net]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set gate [$inst findITerm GCLK]
            if {$gate ne "NULL"} {
                lappend work [$gate getNet]
                continue
            }
            lassign [$iterm getAvgXY] found pin_x pin_y
            incr x $pin_x
            incr y $pin_y
            incr count
        }
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Buffers from a clock port along an L, north first and then across to the target, each segment at most spacing long.
# The port's loads move to the last buffer's net, which is returned.
proc build_trunk {port master_name spacing target prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set core [$block getCoreArea]
    set root [$port getNet]
    set loads {}
    foreach iterm [$root getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }

    # Corner points of the path, starting on the first row above the pin
    set box [[lindex [$port getBPins] 0] getBBox]
    set start_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set start_y [expr {max([$box yMin], [$core yMin])}]
    lassign $target end_x end_y
    set rise [expr {abs($end_y - $start_y)}]
    set run [expr {abs($end_x - $start_x)}]
    set length [expr {$rise + $run}]
    set count [expr {int(ceil(double($length) / $spacing)) + 1}]

    # One buffer at the start, then evenly along the path
    set net $root
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$length * $index / ($count - 1)}]
        if {$along <= $rise} {
            set x $start_x
            set y [expr {$start_y + ($end_y > $start_y ? $along : -$along)}]
        } else {
            set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * ($along - $rise)}]
            set y $end_y
        }
        set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
        set next [odb::dbNet_create $block "${prefix}_${index}_net"]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        $buffer setSourceType TIMING
        puts [format "clock_trunk: %s at %.1f %.1f um" [$buffer getName] [microns $x] [microns $y]]
        set net $next
    }

    # Hand the loads to the tap
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    puts "clock_trunk: [$port getName] reaches [llength $loads] loads through $count buffers ($master_name), [microns $length] um"
    return $net
}

# Clock gates that drive more than size sinks, cloned so that each copy drives one group of them by location.
# Each copy shares the original's clock, enable and test enable, so it gates exactly the same cycles.
proc split_clock_gates {net size {span 0}} {
    set block [ord::get_db_block]
    set copies 0
    foreach iterm [$net getITerms] {
        set gate [$iterm getInst]
        set output [$gate findITerm GCLK]
        if {$output eq "NULL"} continue
        set gated [$output getNet]
        set pins {}
        foreach sink [$gated getITerms] {
            if {[[$sink getMTerm] getIoType] ne "INPUT"} continue
            lassign [$sink getAvgXY] found x y
            lappend pins [list $sink $x $y]
        }
        set groups [split_groups $pins $size $span]
        if {[llength $groups] == 1} continue
        set index 0
        foreach group $groups {
            if {$index == 0} {
                set copy $gate
                set branch $gated
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
                set branch [odb::dbNet_create $block "[$gated getName]_copy$index"]
                $branch setSigType CLOCK
                foreach pin {CLK ENA SE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                [$copy findITerm GCLK] connect $branch
                incr copies
            }

            # Move the group to its gate, and the gate to the group's centre
            set x 0
            set y 0
            foreach pin $group {
                set sink [lindex $pin 0]
                if {$index > 0} {
                    $sink disconnect
                    $sink connect $branch
                }
                incr x [lindex $pin 1]
                incr y [lindex $pin 2]
            }
            $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $copy setPlacementStatus PLACED
            incr index
        }
        puts "clock_trunk: [$gate getName] drives [llength $pins] sinks, split into [llength $groups] groups"
    }
    return $copies
}

# Clock pins of macros on a net, taken off it
proc detach_macro_clocks {net} {
    set detached {}
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        $iterm disconnect
        lappend detached $iterm
    }
    return $detached
}

# Leaf nets of a built tree: nets that drive a register or a clock gate
proc tree_leaves {net} {
    set leaves {}
    set work [list $net]
    while {[llength $work]} {
        set work [lassign $work net]
        set ends 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set output [[$iterm getInst] findITerm Y]
            if {$output eq "NULL"} {
                incr ends
            } elseif {[$output getNet] ne "NULL"} {
                lappend work [$output getNet]
            }
        }
        if {$ends} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Connect each pin to the nearest of the leaf nets
proc attach_to_leaves {iterms leaves} {
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 0
        foreach net $leaves {
            lassign [[$net getFirstOutput] getAvgXY] found leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        $iterm connect $best
        puts [format "clock_trunk: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [$best getName] [microns $best_distance]]
    }
}

# Drive each pin from a buffer of its own beside it, fed from the net that feeds the nearest leaf buffer, so that the
# pin's load (a macro's clock pin) slows no register's leaf. Hung on the leaves directly, the macros' clock pins
# arrived 30 ps after the latest register.
proc attach_through_buffers {iterms leaves master_name prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set index 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 0
        foreach net $leaves {
            lassign [[$net getFirstOutput] getAvgXY] found leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        set feed [[[[$best getFirstOutput] getInst] findITerm A] getNet]
        set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
        set branch [odb::dbNet_create $block "${prefix}_${index}_net"]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $branch
        $iterm connect $branch
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "clock_trunk: %s/%s on its own %s, fed from %s" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] $master_name [$feed getName]]
        incr index
    }
}

# Latest arrival of a clock's rising edge at a pin, in seconds
proc pin_arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    return [$path arrival]
}

# Sinks of a clock tree below a net, through buffers: register and macro clock pins, and clock gates' clock pins
proc tree_sinks {net} {
    set sinks {}
    set work [list $net]
    while {[llength $work]} {
        set work [lassign $work net]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set output [[$iterm getInst] findITerm Y]
            if {$output eq "NULL"} {
                lappend sinks $iterm
            } elseif {[$output getNet] ne "NULL"} {
                lappend work [$output getNet]
            }
        }
    }
    return $sinks
}

# Mean arrival at the registers and macros that a sink of the trunk's tree clocks, in seconds
proc clocked_arrival {sink} {
    set gate [[$sink getInst] findITerm GCLK]
    if {$gate eq "NULL"} {
        return [pin_arrival $sink]
    }
    set total 0.0
    set count 0
    foreach register [tree_sinks [$gate getNet]] {
        set total [expr {$total + [pin_arrival $register]}]
        incr count
    }
    return [expr {$total / $count}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Put a chain ahead of each buffer of a tree as long as the shortest that its sinks need, top down, and take it off
# their needs. Returns the number of buffers.
proc delay_branches {net master prefix needs_name} {
    upvar $needs_name needs
    set block [ord::get_db_block]
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set below [tree_sinks [$output getNet]]
        set shortest ""
        foreach sink $below {
            set key [pin_name $sink]
            if {[dict exists $needs $key]} {
                set need [dict get $needs $key]
                if {$shortest eq "" || $need < $shortest} {
                    set shortest $need
                }
            }
        }
        if {$shortest ne "" && $shortest > 0} {
            lassign [$inst getLocation] x y
            # A branch further than the input reach from the net's driver takes its chain's first stage as a tree
            # buffer beside the driver, which drives the wire to the rest of the chain, so that no balancing
            # buffer's input ends a long wire of the driving net (70 ps of slew at SS in run signoff-4).
            set first_master $master
            set first_x $x
            set first_y $y
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [info exists ::env(CTS_INPUT_REACH_UM)] && $::env(CTS_INPUT_REACH_UM) > 0} {
                lassign [[$driver getInst] getLocation] driver_x driver_y
                if {abs($x - $driver_x) + abs($y - $driver_y) > [dbu $::env(CTS_INPUT_REACH_UM)]} {
                    set first_master [[ord::get_db] findMaster $::env(CTS_TREE_BUFFER)]
                    set first_x $driver_x
                    set first_y $driver_y
                    incr ::branch_chains_at_driver
                }
            }
            set from $net
            for {set stage 0} {$stage < $shortest} {incr stage} {
                set name "${prefix}_branch_[incr ::branch_chain_count]"
                set buffer [odb::dbInst_create $block [expr {$stage == 0 ? $first_master : $master}] $name]
                set next [odb::dbNet_create $block "${name}_net"]
                $next setSigType CLOCK
                [$buffer findITerm A] connect $from
                [$buffer findITerm Y] connect $next
                if {$stage == 0} {
                    $buffer setLocation $first_x $first_y
                } else {
                    $buffer setLocation $x $y
                }
                $buffer setPlacementStatus PLACED
                $buffer setSourceType TIMING
                set from $next
                incr buffers
            }
            $iterm disconnect
            $iterm connect $from
            foreach sink $below {
                set key [pin_name $sink]
                if {[dict exists $needs $key]} {
                    dict incr needs $key [expr {-$shortest}]
                }
            }
        }
        incr buffers [delay_branches [$output getNet] $master $prefix needs]
    }
    return $buffers
}

# Delay the sinks of a tree that arrive more than window seconds before the latest one, with chains of buffers of
# about step seconds each, to that window's start. Sinks on one net that need the same number of buffers share a chain.
# A second pass takes the first pass's target (latest), so that a chain that came out longer than estimated
# does not raise the others: the first trees padded every branch to an overshoot of 76 ps that way.
# Returns the latest arrival that the target was taken from.
proc balance_tree {net master_name step window prefix {latest ""}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    sta::worst_slack_cmd max
    set arrivals {}
    foreach sink [tree_sinks $net] {
        lappend arrivals [list $sink [clocked_arrival $sink]]
    }
    set sorted [lsort -real [lmap item $arrivals {lindex $item 1}]]
    set count [llength $sorted]
    puts [format "clock_trunk: %s arrivals before balancing, earliest %.1f, median %.1f, 99th percentile %.1f, latest %.1f ps" \
        [$net getName] [expr {[lindex $sorted 0] * 1e12}] [expr {[lindex $sorted [expr {$count / 2}]] * 1e12}] \
        [expr {[lindex $sorted [expr {$count * 99 / 100}]] * 1e12}] [expr {[lindex $sorted end] * 1e12}]]
    if {$latest eq ""} {
        set latest [lindex $sorted end]
    }
    set target [expr {$latest - $window}]

    # Delay a whole branch ahead of its buffer by what every sink below it needs, then each sink by the rest.
    # A chain for a sink is placed on it, so that its last buffer drives one pin nearby. Chains shared by the sinks
    # of a net drove groups spread over the net's area, and came out up to 76 ps longer than estimated.
    set needs [dict create]
    foreach item $arrivals {
        lassign $item sink arrival
        dict set needs [pin_name $sink] [expr {int(round(($target - $arrival) / $step))}]
    }
    set shared [delay_branches $net $master $prefix needs]
    set groups {}
    foreach item $arrivals {
        set sink [lindex $item 0]
        set length [dict get $needs [pin_name $sink]]
        if {$length > 0} {
            dict lappend groups [list [[$sink getNet] getName] $length [pin_name $sink]] $sink
        }
    }

    # Build each chain from the sinks' net, placed at their centre
    set index 0
    set buffers 0
    dict for {key sinks} $groups {
        lassign $key net_name length
        set x 0
        set y 0
        foreach sink $sinks {
            lassign [$sink getAvgXY] found sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        set x [expr {$x / [llength $sinks]}]
        set y [expr {$y / [llength $sinks]}]
        set from [$block findNet $net_name]
        for {set stage 0} {$stage < $length} {incr stage} {
            set buffer [odb::dbInst_create $block $master "${prefix}_${index}_$stage"]
            set next [odb::dbNet_create $block "${prefix}_${index}_${stage}_net"]
            $next setSigType CLOCK
            [$buffer findITerm A] connect $from
            [$buffer findITerm Y] connect $next
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            $buffer setSourceType TIMING
            set from $next
            incr buffers
        }
        foreach sink $sinks {
            $sink disconnect
            $sink connect $from
        }
        incr index
    }
    if {![info exists ::branch_chains_at_driver]} {
        set ::branch_chains_at_driver 0
    }
    puts "clock_trunk: $::branch_chains_at_driver branch chains so far start beside their net's driver"
    puts [format "clock_trunk: %d sinks below %s, target %.1f ps, %d buffers ahead of branches, %d chains of %d buffers (%s)" \
        [llength $arrivals] [$net getName] [expr {$target * 1e12}] $shared $index $buffers $master_name]
    return $latest
}


# Drive the loads of a clock net that lie more than reach from its driver through repeaters, each placed at most
# reach along the way to its group of loads, and repeat on each repeater's own net. Wires of 100 to 200 um with
# several loads reached 140 ps of slew at the typical corner, where wire resistance sets it and the corner hardly counts.
# Returns the number of repeaters.
proc split_long_net {net master reach prefix} {
    set block [ord::get_db_block]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms] == 0} {
            return 0
        }
        lassign [[lindex $bterms 0] getFirstPinLocation] found x0 y0
    } else {
        lassign [$driver getAvgXY] found x0 y0
        if {!$found} {
            lassign [[$driver getInst] getLocation] x0 y0
        }
    }

    # Find the far loads
    set far {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        if {abs($x - $x0) + abs($y - $y0) > $reach} {
            lappend far [list $iterm $x $y]
        }
    }
    if {[llength $far] == 0} {
        return 0
    }

    # Give each group of far loads a repeater on the way to its centre
    set repeaters 0
    foreach group [split_groups $far 8 [expr {$reach / 2}]] {
        set cx 0
        set cy 0
        foreach pin $group {
            incr cx [lindex $pin 1]
            incr cy [lindex $pin 2]
        }
        set cx [expr {$cx / [llength $group]}]
        set cy [expr {$cy / [llength $group]}]
        # A port's net is driven by the constraints' weak input driver, so its repeater stands next to the port
        set distance [expr {abs($cx - $x0) + abs($cy - $y0)}]
        set step [expr {$driver eq "NULL" ? [dbu $::env(CTS_PORT_REACH_UM)] : 0.8 * $reach}]
        set fraction [expr {$distance > 0 ? min(1.0, double($step) / $distance) : 1.0}]
        set index [incr ::clock_repeater_count]
        set repeater [odb::dbInst_create $block $master "${prefix}_$index"]
        set branch [odb::dbNet_create $block "${prefix}_${index}_net"]
        $branch setSigType CLOCK
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $branch
        foreach pin $group {
            set iterm [lindex $pin 0]
            $iterm disconnect
            $iterm connect $branch
        }
        # Short of any macro on the way, since legalizing a repeater that lands on one takes it to the far side.
        # Where that leaves it within half a step of its driver, place it past the macro instead: stepping back at a
        # macro's edge stacked a chain of repeaters there (run pwr-1: four within 5 um, 76 ps on the latest branch).
        set wanted $fraction
        while {$fraction > 0.1 && [llength [on_macro [expr {round($x0 + $fraction * ($cx - $x0))}] [expr {round($y0 + $fraction * ($cy - $y0))}]]]} {
            set fraction [expr {$fraction - 0.05}]
        }
        if {$fraction < $wanted / 2} {
            set fraction $wanted
            while {$fraction < 1.0 && [llength [on_macro [expr {round($x0 + $fraction * ($cx - $x0))}] [expr {round($y0 + $fraction * ($cy - $y0))}]]]} {
                set fraction [expr {min(1.0, $fraction + 0.05)}]
            }
        }
        $repeater setLocation [expr {round($x0 + $fraction * ($cx - $x0))}] [expr {round($y0 + $fraction * ($cy - $y0))}]
        $repeater setPlacementStatus PLACED
        incr repeaters [expr {1 + [split_long_net $branch $master $reach $prefix]}]
    }
    return $repeaters
}

# Split every long net of a clock's network below a net, through buffers and clock gates
proc split_long_nets {net master_name reach prefix} {
    set master [[ord::get_db] findMaster $master_name]
    if {![info exists ::clock_repeater_count]} {
        set ::clock_repeater_count 0
    }
    set repeaters 0
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        incr repeaters [split_long_net $current $master $reach $prefix]
        foreach iterm [$current getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    puts "clock_trunk: [$net getName] tree has $repeaters repeaters ($master_name) for loads beyond [microns $reach] um"
    return $repeaters
}

# Clock cells below a net, through buffers and clock gates, in order from the net down
proc clock_network_cells {net} {
    set cells {}
    set work [list $net]
    while {[llength $work]} {
        set work [lassign $work net]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                set output [$inst findITerm GCLK]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set output [$inst findITerm Y]
            } else {
                continue
            }
            lappend cells $inst
            if {[$output getNet] ne "NULL"} {
                lappend work [$output getNet]
            }
        }
    }
    return $cells
}

# Worst slew at the slow corner (the flow's first) over a cell's output pin and the input pins that its output drives
proc output_slew {inst} {
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    set worst [get_property [sta::find_pin [pin_name $output]] slew_max]
    if {[$output getNet] ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set slew [get_property [sta::find_pin [pin_name $iterm]] slew_max]
            if {$slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

# Size the clock cells below a net to their loads, for power: each cell whose name matches one of the patterns and
# whose master is one of the masters (listed from the smallest) starts at the smallest, and each whose output net
# then shows more than target slew (in the timer's unit, ps for this kit) at the slow corner moves one size up, until none does or each is at the
# largest. A buffer's own power grows with its size and its input capacitance loads its driver: run route-6's
# tree had BUFx16f at every level, 285 of them drawing 4.3 mW of its 10.4 mW clock network power at TT.
# Returns the number of cells by master.
proc size_clock_cells {net patterns masters target} {
    set db [ord::get_db]
    set cells {}
    foreach inst [clock_network_cells $net] {
        if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend cells $inst
                break
            }
        }
    }
    set smallest [$db findMaster [lindex $masters 0]]
    foreach inst $cells {
        $inst swapMaster $smallest
    }
    for {set round 1} {$round <= [llength $masters]} {incr round} {
        estimate_parasitics -placement
        set raised 0
        foreach inst $cells {
            set index [lsearch -exact $masters [[$inst getMaster] getName]]
            if {$index < [llength $masters] - 1 && [output_slew $inst] > $target} {
                $inst swapMaster [$db findMaster [lindex $masters [expr {$index + 1}]]]
                incr raised
            }
        }
        puts "clock_trunk: sizing round $round, [llength $cells] cells, $raised moved one size up"
        if {!$raised} break
    }
    set counts [dict create]
    foreach inst $cells {
        dict incr counts [[$inst getMaster] getName]
    }
    puts "clock_trunk: [$net getName] cells sized to $target ps of slew at the slow corner: $counts"
    return $counts
}
