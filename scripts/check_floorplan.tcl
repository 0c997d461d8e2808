# Floorplan and scan targets, on the settings and on a placed database
package require json
set odb_path $::env(CHECK_ODB)
set settings_path $::env(FLOORPLAN_SETTINGS)
if {![file exists $odb_path] || ![file exists $settings_path]} {
    puts "check_floorplan: FAIL $odb_path or $settings_path is missing"
    exit 1
}
set handle [open $settings_path]
set settings [json::json2dict [read $handle]]
close $handle
read_db $odb_path
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "check_floorplan: ok   $message"
    } else {
        puts "check_floorplan: FAIL $message"
        incr failures
    }
}
proc microns {units} {
    return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc port_glob {pattern} {
    return [string map {[ \\[ ] \\]} $pattern]
}

# Targets of the specification
set target_sides {
    smp_* west
    side_* north
    res_* east
    ring_* south
    core_clk south
    core_rst_n south
    scan_* south
    mbist_mode south
}
set target_layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set pin_facing {R0 west MY east}
set target_utilization 52.0
set target_chains 16
set target_ring_chains {15}
set target_top_layer M7
set target_halo 2.0

proc target_side {name} {
    global target_sides
    foreach {pattern side} $target_sides {
        if {[string match [port_glob $pattern] $name]} {
            return $side
        }
    }
    return ""
}

# The lane band lies between the horizontal and the vertical map pairs, halos aside
set halo_microns [dict get $settings halo]
foreach slot [dict get $settings macros] {
    set slots([dict get $slot slot]) $slot
}
set pair_width [microns [[[ord::get_db] findMaster [dict get $slots(u_map_h1) master]] getWidth]]
set clock_band [list [expr {[dict get $slots(u_map_h1) x] + $pair_width + $halo_microns}] \
    [expr {[dict get $slots(u_map_v0) x] - $halo_microns}]]

# Settings: outline, pins, layers, scan and utilization
lassign [dict get $settings die] width height
check {$width > $height && abs($width / $height - 1.5) < 0.02} "outline $width x $height um is 3:2 with its long side east-west"
check {[dict get $settings halo] >= $target_halo} "macro halo [dict get $settings halo] um is at least $target_halo um"
check {[dict get $settings routing max_layer] eq $target_top_layer} "signals end on [dict get $settings routing max_layer]"
check {[dict get $settings scan chains] == $target_chains && [dict get $settings scan ring_chains] eq $target_ring_chains} \
    "[dict get $settings scan chains] scan chains, ring clock on chain [dict get $settings scan ring_chains]"
check {abs([dict get $settings utilization_pct] - $target_utilization) < 0.01} "utilization target [dict get $settings utilization_pct]%"
dict for {side layers} $target_layers {
    check {[dict get $settings pin_layers $side] eq $layers} "pins on the $side edge use [dict get $settings pin_layers $side]"
}
foreach group [dict get $settings pins] {
    set side [dict get $group side]
    foreach pattern [dict get $group ports] {
        set wanted [target_side [string map {* x} $pattern]]
        check {$wanted eq $side} "pin side of $pattern is $side (specification: $wanted)"
        if {$pattern in {core_clk ring_clk}} {
            check {[dict get $group from] >= [lindex $clock_band 0] && [dict get $group to] <= [lindex $clock_band 1]} \
                [format "clock pins lie in the lane band, x %.2f to %.2f um" {*}$clock_band]
        }
    }
}
foreach slot [dict get $settings macros] {
    set orient [dict get $slot orient]
    check {[dict exists $pin_facing $orient]} "[dict get $slot slot] is set to $orient, R0 or MY only"
}

# Layout: pins on their sides, layers and spans
set die [$block getDieArea]
set spans {}
foreach group [dict get $settings pins] {
    foreach pattern [dict get $group ports] {
        lappend spans [list $pattern [dict get $group side] [dict get $group from] [dict get $group to]]
    }
}
set pin_problems {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    set span {}
    foreach candidate $spans {
        if {[string match [port_glob [lindex $candidate 0]] $name]} {
            set span $candidate
            break
        }
    }
    set pins [$bterm getBPins]
    if {![llength $span] || ![llength $pins]} {
        lappend pin_problems "$name has no pin or no group"
        continue
    }
    lassign $span pattern side from to
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            switch $side {
                west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set position [microns [expr {([$box yMin] + [$box yMax]) / 2}]] }
                east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set position [microns [expr {([$box yMin] + [$box yMax]) / 2}]] }
                south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set position [microns [expr {([$box xMin] + [$box xMax]) / 2}]] }
                north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set position [microns [expr {([$box xMin] + [$box xMax]) / 2}]] }
            }
            if {!$on_edge || $layer ni [dict get $settings pin_layers $side] || $position < $from || $position > $to} {
                lappend pin_problems "$name on $layer at $position um is off its $side span $from to $to"
            }
        }
    }
    incr pin_count
}
check {![llength $pin_problems]} "$pin_count signal pins on their sides, layers and spans [lrange $pin_problems 0 4]"

# Layout: macros where the settings put them, with halos and pin channels kept
set core [$block getCoreArea]
set halo [expr {round([dict get $settings halo] * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
check {[llength $macros] == [llength [dict get $settings macros]]} "[llength $macros] macros in the layout, [llength [dict get $settings macros]] in the settings"
foreach slot [dict get $settings macros] {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq [dict get $slot master] && [regexp [dict get $slot match] [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        check 0 "[dict get $slot slot] matches [llength $found] macros"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set x [microns [$box xMin]]
    # Flush with the edge to within a row, since the floorplan moves each macro by up to one track pitch onto the tracks
    set edge_ok [expr {[dict get $slot edge] eq "south" ? [$box yMin] - [$core yMin] >= 0 && [$box yMin] - [$core yMin] < 270 : [$core yMax] - [$box yMax] < 270}]
    check {[$inst getOrient] eq [dict get $slot orient] && abs($x - [dict get $slot x]) < 0.06 && $edge_ok} \
        "[dict get $slot slot] ([$inst getName]) is [$inst getOrient] at x $x on the [dict get $slot edge] edge"

    # The signal pins face the side that the orientation promises
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
            incr west
        } else {
            incr east
        }
    }
    set facing [expr {$west && !$east ? "west" : ($east && !$west ? "east" : "both")}]

    # Every signal pin lies on a track of its layer: the router found no path to pins off them (DRT-0255)
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        foreach shape [$iterm getGeometries] {
            lassign $shape layer pin
            set grid [$block findTrackGrid $layer]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set along [$grid getGridY]
                set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
            } else {
                set along [$grid getGridX]
                set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
            }
            if {($centre - [lindex $along 0]) % ([lindex $along 1] - [lindex $along 0])} {
                incr off_track
            }
        }
    }
    check {$off_track == 0} "[$inst getName] has its signal pins on the tracks of their layers ($off_track off them)"
    check {$facing eq [dict get $pin_facing [$inst getOrient]]} "[$inst getName] has its pins on the $facing side"

    # A soft blockage covers the channel in front of the pins
    set covered 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set area [$blockage getBBox]
        set touches [expr {$facing eq "west" ? [$area xMax] == [$box xMin] - $halo : [$area xMin] == [$box xMax] + $halo}]
        if {$touches && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
            set covered 1
        }
    }
    check $covered "[$inst getName] has a soft blockage over its pin channel"

    # No standard cell inside the halo
    set intruders 0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set cell [$other getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            incr intruders
        }
    }
    check {$intruders == 0} "[$inst getName] has no cell within its [dict get $settings halo] um halo ($intruders found)"
}

# Layout: utilization of the core by cells, taps and macros
set area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$master isBlock]} {
        incr cells
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
set tolerance [dict get $settings utilization_tolerance_pct]

# A global placement without repair is held to the target less the growth that repair adds
set growth [expr {$::env(CHECK_STAGE) eq "global" ? [dict get $settings utilization_growth_pct] : 0.0}]
check {abs($utilization + $growth - [dict get $settings utilization_pct]) <= $tolerance} \
    [format "utilization %.1f%% of %.0f um2 (%d cells and taps, %d macros), %.1f%% with %.1f points of repair to come, is within %.1f of %.1f%%" \
        $utilization $core_area $cells [llength $macros] [expr {$utilization + $growth}] $growth $tolerance [dict get $settings utilization_pct]]

# Layout: nothing but supplies above the top signal layer
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                    incr high
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
                incr high
            }
        }
    }
}
check {$high == 0} "no signal pin or wire above $target_top_layer ($high found)"

# Layout: scan chains from scan_in to scan_out, one clock each

# Loads and ports that a net reaches through buffers and inverters
proc reach {net} {
    set loads {}
    set ports {}
    set nets [list $net]
    for {set level 0} {$level < 24 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                lappend ports $bterm
            }
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                set name [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|HB)} $name]} {
                    foreach other [$inst getITerms] {
                        if {[[$other getMTerm] getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                } else {
                    lappend loads $iterm
                }
            }
        }
        set nets $next
    }
    return [list $loads $ports]
}

# The port that drives a net through buffers, inverters and clock gates
proc clock_source {inst} {
    return [net_source [[$inst findITerm CLK] getNet]]
}
proc net_source {net} {
    for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set gate [$driver getInst]
        set input [$gate findITerm CLK]
        if {$input eq "NULL"} {
            set input [$gate findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return none
}

set scan [dict get $settings scan]
set chained {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set input [$block findBTerm "[dict get $scan inputs]\[$chain\]"]
    set output [$block findBTerm "[dict get $scan outputs]\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} {
        check 0 "scan chain $chain has its ports"
        continue
    }
    set net [$input getNet]
    set length 0
    set clocks {}
    set ended 0
    while {$net ne "NULL"} {
        lassign [reach $net] loads ports
        set next {}
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend next [$iterm getInst]
            }
        }
        if {![llength $next]} {
            set ended [expr {$output in $ports}]

            # A gate that holds the port low while the scan enable is may stand before the port
            foreach iterm $loads {
                set gate [$iterm getInst]
                set gate_enable [$gate findITerm B]
                set gate_output [$gate findITerm Y]
                if {$gate_enable eq "NULL" || $gate_output eq "NULL" || [$gate_output getNet] eq "NULL"} continue
                lassign [reach [$gate_output getNet]] gate_loads gate_ports
                if {$output in $gate_ports && [net_source [$gate_enable getNet]] eq [dict get $scan enable]} {
                    set ended 1
                }
            }
            break
        }
        set next [lindex $next 0]
        if {$next in $chained} break
        lappend chained $next
        incr length
        lappend clocks [clock_source $next]
        set net [[$next findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    set wanted [expr {$chain in $target_ring_chains ? "ring_clk" : "core_clk"}]
    check {$ended && $length > 0 && $clocks eq $wanted} "scan chain $chain: $length flops on $clocks, ends at its port: $ended"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        incr scan_flops
    }
}
check {$scan_flops == [llength $chained] && $scan_flops > 0} "every one of $scan_flops scan flops is on a chain ([llength $chained] chained)"

if {$failures} {
    puts "check_floorplan: FAIL $failures checks failed on $odb_path with $settings_path"
    exit 1
}
puts "check_floorplan: PASS on $odb_path with $settings_path"
