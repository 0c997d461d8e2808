# Timing ECO on the routed database
source flow/setup.tcl
source flow/backend_common.tcl

# Round 1 repairs the detailed route, and round 2 what the first round's new routes changed. Round 3 repairs the
# final database with the parasitics of a sign-off run on it (make signoff-eco), for what sign-off's own extraction
# finds below the margins.
set round $::env(ECO_ROUND)
set input [dict get {1 7_2_route 2 8_eco 3 9_final} $round]
set repaired [dict get {1 8_1_eco_repair 2 8_3_eco_repair 3 8_5_eco_repair} $round]
set output [dict get {1 8_eco 2 8_4_eco 3 8_6_eco} $round]
set routed [dict get {1 7_2_route 2 8_eco 3 8_4_eco} $round]
read_corners
read_db [file join $out $input.odb]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set routing [dict get $settings routing]
set_routing_layers -signal [dict get $routing min_layer]-[dict get $routing max_layer] \
    -clock [dict get $routing clock_min_layer]-[dict get $routing max_layer]
set_global_routing_layer_adjustment [dict get $routing min_layer]-[dict get $routing max_layer] $::env(ROUTE_ADJUSTMENT)
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics: sign-off's own extraction where it is newer than the routed database, else the same rules here.
# Sign-off writes a slash in a flat name as part of the name, and then divides paths with a bar.
set signoff_spef [file join $::env(SIGNOFF_OUT) parasitics]
set slow_spef [file join $signoff_spef SS.spef]
if {$round == 3 && !([file exists $slow_spef] && [file mtime $slow_spef] > [file mtime [file join $out $input.odb]])} {
    error "eco: round 3 repairs with a sign-off run's parasitics, and $signoff_spef has none newer than $input.odb"
}
if {[file exists $slow_spef] && [file mtime $slow_spef] > [file mtime [file join $out $input.odb]]} {
    puts "eco: reading sign-off's parasitics from $signoff_spef"
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $slow_spef] 1]
    read_spef -corner ss $slow_spef
    read_spef -corner ff [file join $signoff_spef FF.spef]
} else {
    puts "eco: extracting parasitics"
    extract_routed [file join $out $input.odb] [file join $out $input.spef]
}
report_slack eco_before

# Nets that the router left with violations, and the M1 spacing markers among them
set violating [dict create]
set spacing_markers {}
set handle [open [file join $reports ${routed}_drc.rpt]]
set marker_nets {}
set marker_type ""
foreach line [split [read $handle] "\n"] {
    if {[regexp {violation type: (.*)$} $line match type]} {
        set marker_type [string trim $type]
        set marker_nets {}
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: the router's report names net $name, which the database lacks"
        }
        dict set violating $net 1
        lappend marker_nets $net
    }
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer M1} $line match x0 y0 x1 y1] &&
        $marker_type eq "Metal Spacing" && [llength $marker_nets] == 2} {
        lappend spacing_markers [list [dbu [expr {($x0 + $x1) / 2}]] [dbu [expr {($y0 + $y1) / 2}]] $marker_nets]
    }
}
close $handle

# Nets that sign-off found open, where its report is newer than the database
set report [file join $::env(SIGNOFF_OUT) report.json]
if {[file exists $report] && [file mtime $report] > [file mtime [file join $out $input.odb]]} {
    package require json
    set handle [open $report]
    set checks [dict get [json::json2dict [read $handle]] checks]
    close $handle
    foreach {check item} {lvs opens parasitics SS} {
        if {![dict exists $checks $check]} continue
        foreach entry [dict get $checks $check items] {
            if {[dict get $entry name] ne $item || [dict get $entry status] eq "pass"} continue
            set names ""
            regexp {(?:open|open\?\)): ([^(]*)} [dict get $entry text] match names
            foreach name [split $names ","] {
                set name [string trim $name]
                if {$name eq "" || [string match "* more" $name]} continue
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
                }
                if {$net eq "NULL"} {
                    error "eco: sign-off reports net $name open, which the database lacks"
                }
                puts "eco: sign-off found $name open"
                dict set violating $net 1
            }
        }
    }
}
puts "eco: [dict size $violating] nets with routing violations or opens"

# Anything to repair: setup or hold below zero, slew, capacitance or fanout over its limit, or routing violations
set setup [sta::worst_slack_scene [sta::find_scene ss] max]
set hold [sta::worst_slack_scene [sta::find_scene ff] min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout violations" [expr {$setup * 1e12}] \
    [expr {$hold * 1e12}] $electrical]
# Round 3 also repairs slack that is positive but under the release's margins (ECO_SETUP_FLOOR_PS, ECO_HOLD_FLOOR_PS)
set setup_floor [expr {([info exists ::env(ECO_SETUP_FLOOR_PS)] ? $::env(ECO_SETUP_FLOOR_PS) : 0) * 1e-12}]
set hold_floor [expr {([info exists ::env(ECO_HOLD_FLOOR_PS)] ? $::env(ECO_HOLD_FLOOR_PS) : 0) * 1e-12}]
if {$setup >= $setup_floor && $hold >= $hold_floor && $electrical == 0 && [dict size $violating] == 0} {
    puts "eco: nothing to repair, the routed database is copied through"
    file delete [file join $out $repaired.odb]
    file copy -force [file join $out $input.odb] [file join $out $output.odb]
    exit
}

# Record every cell's master and place by name, so that the nets of changed cells can be found afterwards
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair with the fill taken out, legalizing only new and resized cells
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN_PCT)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(BACKEND_HOLD_MARGIN_PS)

# Move a cell away from an M1 spacing marker at the boundary of two abutting cells. Rerouting the two nets left
# such a marker between the outputs of a MAJIxp5 and a NAND5xp2 in all 64 passes of both rounds (run route-22),
# since the router cannot move pin shapes. One of the two cells moves two sites away from the marker, where they are free.
set site [[lindex [$block getRows] 0] getSite]
set step [expr {2 * [$site getWidth]}]
set shifted {}
foreach marker $spacing_markers {
    lassign $marker mx my nets
    set moved 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set box [$inst getBBox]
            if {$moved || [$inst getPlacementStatus] ne "PLACED" || $my < [$box yMin] || $my > [$box yMax]} continue
            if {abs($mx - [$box xMax]) <= $step} {
                set offset [expr {-$step}]
            } elseif {abs($mx - [$box xMin]) <= $step} {
                set offset $step
            } else {
                continue
            }
            set from [expr {[$box xMin] + $offset}]
            set to [expr {[$box xMax] + $offset}]
            set free 1
            foreach other [$block getInsts] {
                if {$other eq $inst} continue
                set other_box [$other getBBox]
                if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] &&
                    [$other_box xMin] < $to && [$other_box xMax] > $from} {
                    set free 0
                    break
                }
            }
            if {!$free} continue
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + $offset}] $y
            lappend shifted $inst
            set moved 1
            puts "eco: [$inst getName] moved [microns $offset] um from the M1 spacing marker at [microns $mx] [microns $my] um"
        }
    }
    if {!$moved} {
        puts "eco: no cell at the M1 spacing marker at [microns $mx] [microns $my] um has free sites beside it"
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $shifted $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Destroy the wires of every net on a new, resized or moved cell, and route them again
set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] &&
        [dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched $net 1
        }
    }
}

# Route the router's violating nets again at the default width. At twice the width, the junctions of the clock
# nets' wires with their vias and branches broke the rule that every shape on M2 to M7 is a rectangle, which the
# router had not cleared after 64 passes.
set narrowed 0
foreach net [dict keys $violating] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr narrowed
    }
    dict set touched $net 1
}
puts "eco: [dict size $violating] violating nets to route again, $narrowed of them at the default width"
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
    }
}
puts "eco: $added cells added, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file [file join $reports ${repaired}_congestion.rpt]
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Hand the repaired database to a routing session of its own.
# This session holds the timing views and the repair's state, and with the router beside them it ran out of memory.
write_db [file join $out $repaired.odb]
report_cells eco
