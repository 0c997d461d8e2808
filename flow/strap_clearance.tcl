# Clock buffers clear of the power straps on the clock layers
#
# The global router keeps clock nets above the leaves (no register, gate or macro clock pin among their loads) on
# the clock layers, M6 and M7, but it routes every net first on a two-dimensional grid whose capacity sums all
# layers. A wire of such a net that runs along a gcell row under an M6 strap, or up a gcell column under an M7
# strap, then meets an edge of no capacity on its own layers when the layers are assigned. The router's extra
# iterations that remove the overflow route those nets again, and on the release placement they came back on M4
# and M5 for 23 such nets; one of them, core_clk_tree_1_1_net, ended at a tree buffer input with 65.1 ps of slew at
# TT in run signoff-4.
#
# A net's wires run along the gcell rows and columns of its pins and of its Steiner points, which share them. So
# every buffer or inverter with a pin on such a net is moved to the nearest place where those pins lie in gcell
# rows that no M6 strap touches and columns that no M7 strap touches, and is held there (FIRM).

# Gcell size: the global router's tile, 15 tracks of the routing layer that sets the grid
proc gcell_size {} {
    return [[ord::get_db_block] getGCellTileSize]
}

# Sorted lists of the gcell indices that a special net's shapes on a layer touch, across the layer's direction
proc strap_gcells {layer_name horizontal gcell} {
    set block [ord::get_db_block]
    set blocked [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                if {$horizontal} {
                    if {[$box getDX] < [$box getDY]} continue
                    set low [$box yMin]
                    set high [$box yMax]
                } else {
                    if {[$box getDY] < [$box getDX]} continue
                    set low [$box xMin]
                    set high [$box xMax]
                }
                for {set index [expr {$low / $gcell}]} {$index <= ($high - 1) / $gcell} {incr index} {
                    dict set blocked $index 1
                }
            }
        }
    }
    return $blocked
}

# Whether a net is a clock net above the leaves, as the global router takes it
proc is_upper_clock_net {net} {
    if {[$net getSigType] ne "CLOCK"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
            return 0
        }
    }
    return 1
}

# The pins of an instance that lie on clock nets above the leaves
proc upper_clock_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK} && [is_upper_clock_net $net]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc pins_clear {pins rows columns gcell} {
    foreach iterm $pins {
        set box [$iterm getBBox]
        for {set row [expr {[$box yMin] / $gcell}]} {$row <= ([$box yMax] - 1) / $gcell} {incr row} {
            if {[dict exists $rows $row]} {
                return 0
            }
        }
        for {set column [expr {[$box xMin] / $gcell}]} {$column <= ([$box xMax] - 1) / $gcell} {incr column} {
            if {[dict exists $columns $column]} {
                return 0
            }
        }
    }
    return 1
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Move every buffer and inverter on a clock net above the leaves clear of the straps; returns the number moved
proc clear_clock_buffers_of_straps {{reach_rows 24} {reach_sites 120}} {
    set block [ord::get_db_block]
    set gcell [gcell_size]
    set rows_blocked [strap_gcells M6 1 $gcell]
    set columns_blocked [strap_gcells M7 0 $gcell]

    # Rows of the core by their origin, and fixed or held cells by row
    set rows [dict create]
    set site_width 0
    foreach row [$block getRows] {
        set origin [$row getOrigin]
        set box [$row getBBox]
        dict lappend rows [lindex $origin 1] [list [$row getOrient] [$box xMin] [$box xMax]]
        set site_width [[$row getSite] getWidth]
        set row_height [[$row getSite] getHeight]
    }
    # The buffers to place, held or not, and the fixed or held cells that they must not overlap
    set buffers {}
    set is_buffer [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst getPlacementStatus] in {FIXED LOCKED COVER}} continue
        set pins [upper_clock_pins $inst]
        if {[llength $pins]} {
            lappend buffers [list $inst $pins]
            dict set is_buffer [$inst getName] 1
        }
    }
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $is_buffer [$inst getName]]} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
            set box [$inst getBBox]
            dict lappend taken [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[[$inst getMaster] isBlock]} {
                for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
                    dict lappend taken $y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        for {set y [expr {[$box yMin] / $row_height * $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend taken $y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # Candidate moves, nearest first
    set moves {}
    for {set dy -$reach_rows} {$dy <= $reach_rows} {incr dy} {
        for {set dx -$reach_sites} {$dx <= $reach_sites} {incr dx} {
            lappend moves [list [expr {abs($dy) * $row_height + abs($dx) * $site_width}] $dx $dy]
        }
    }
    set moves [lsort -integer -index 0 $moves]

    set checked 0
    set moved 0
    set stuck {}
    foreach entry $buffers {
        lassign $entry inst pins
        set master [$inst getMaster]
        incr checked
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x0 y0
        set orient0 [$inst getOrient]
        set placed 0
        foreach move $moves {
            lassign $move distance dx dy
            set x [expr {$x0 + $dx * $site_width}]
            set y [expr {$y0 + $dy * $row_height}]
            if {![dict exists $rows $y]} continue
            set orient ""
            foreach segment [dict get $rows $y] {
                lassign $segment segment_orient row_low row_high
                if {$x >= $row_low && $x + [$master getWidth] <= $row_high} {
                    set orient $segment_orient
                    break
                }
            }
            if {$orient eq ""} continue
            set box [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
            set free 1
            if {[dict exists $taken $y]} {
                foreach other [dict get $taken $y] {
                    if {[boxes_overlap $box $other]} {
                        set free 0
                        break
                    }
                }
            }
            if {!$free} continue
            $inst setOrient $orient
            $inst setLocation $x $y
            if {[pins_clear $pins $rows_blocked $columns_blocked $gcell]} {
                set placed 1
                if {$dx != 0 || $dy != 0} {
                    incr moved
                }
                break
            }
        }
        if {!$placed} {
            $inst setOrient $orient0
            $inst setLocation $x0 $y0
            lappend stuck [$inst getName]
        }
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $inst setPlacementStatus FIRM
    }
    puts "strap_clearance: $checked buffers on clock nets above the leaves, $moved moved clear of the M6 and M7 straps,\
        [llength $stuck] left where they were ([join [lrange $stuck 0 9] {, }])"
    return $moved
}

# Count the clock nets above the leaves whose global route guides run below the clock layers beyond one gcell
proc low_clock_guides {min_level} {
    set block [ord::get_db_block]
    set gcell [gcell_size]
    set nets 0
    set total 0
    set worst ""
    set worst_length 0
    foreach net [$block getNets] {
        if {![is_upper_clock_net $net]} continue
        set length 0
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getRoutingLevel] >= $min_level} continue
            set box [$guide getBox]
            set run [expr {max([$box dx], [$box dy]) - $gcell}]
            if {$run > 0} {
                incr length $run
            }
        }
        if {$length > 0} {
            incr nets
            incr total $length
            if {$length > $worst_length} {
                set worst_length $length
                set worst [$net getName]
            }
        }
    }
    return [list $nets [microns $total] $worst [microns $worst_length]]
}
