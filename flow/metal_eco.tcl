# Metal-only change on the base's final database
source flow/setup.tcl
source flow/backend_common.tcl
package require json
read_corners
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set routing [dict get $settings routing]
set_routing_layers -signal [dict get $routing min_layer]-[dict get $routing max_layer] \
    -clock [dict get $routing clock_min_layer]-[dict get $routing max_layer]
set_global_routing_layer_adjustment [dict get $routing min_layer]-[dict get $routing max_layer] $::env(ROUTE_ADJUSTMENT)

set handle [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $handle]]
close $handle

# Find an instance by the name that synthesis gave it; the database escapes a register's brackets
proc find_instance {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "metal_eco: no instance $name in the base"
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free spares by master: every signal input still on its cluster's tie net
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster] || [string match *_tie [$inst getName]]} continue
    set tie_net [$block findNet ${cluster}_tie_net]
    set unused 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
        if {[$iterm getNet] ne $tie_net} {
            set unused 0
        }
    }
    if {$unused} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}
dict for {master insts} $free {
    puts "metal_eco: [llength $insts] free spares of $master"
}

# Free the spares' tie nets for the edits, and keep them from repair again afterwards
set tie_nets {}
foreach net [$block getNets] {
    if {[regexp {^spare_\d+_tie_net$} [$net getName]]} {
        $net setDoNotTouch 0
        lappend tie_nets $net
    }
}

# Take the free spare of a master nearest to a point
proc take_spare {master point} {
    upvar #0 free free
    if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
        error "metal_eco: no free spare of $master left"
    }
    lassign $point x y
    set best ""
    set best_distance 0
    foreach inst [dict get $free $master] {
        lassign [centre $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    return $best
}

# Locate each patch input and each changed register
set sources {}
set places {}
dict for {signal input} [dict get $patch inputs] {
    set name [dict get $input instance]
    if {$name in [dict get $patch added]} continue
    if {[dict get $input kind] eq "port"} {
        set bterm [$block findBTerm $name]
        dict set sources $signal [$bterm getNet]
        continue
    }
    set inst [find_instance $name]
    set iterm [$inst findITerm [dict get $input pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "metal_eco: $name/[dict get $input pin] is not connected in the base"
    }
    dict set sources $signal [$iterm getNet]
    dict set places $signal [centre $inst]
}
set points [dict values $places]
foreach change [dict get $patch changed] {
    if {![dict get $change added]} {
        lappend points [centre [find_instance [dict get $change register]]]
    }
}
set sum_x 0
set sum_y 0
foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
}
set middle [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
puts [format "metal_eco: %d patch inputs, centred at %.1f %.1f um" [dict size [dict get $patch inputs]] \
    [microns [lindex $middle 0]] [microns [lindex $middle 1]]]

# Record every net whose wires the change touches, with the global router following the edits
global_route -start_incremental
set touched {}
proc touch {net} {
    upvar #0 touched touched
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net 1
    }
}
foreach net [dict values $sources] {
    touch $net
}

# Put each added register on the free spare flop nearest the centre, under the register's name
set used {}
foreach change [dict get $patch changed] {
    if {![dict get $change added]} continue
    set name [dict get $change register]
    set flop [take_spare $::env(ECO_SPARE_FLOP) $middle]
    puts "metal_eco: [$flop getName] becomes register $name"
    lappend used [list [$flop getName] $name]
    $flop setDoNotTouch 0
    $flop rename $name
    dict set spare_of $name $flop
    set output [odb::dbNet_create $block "${name}_qn"]
    touch [[$flop findITerm QN] getNet]
    [$flop findITerm QN] connect $output
    touch $output
    dict for {signal input} [dict get $patch inputs] {
        if {[dict get $input instance] eq $name} {
            dict set sources $signal $output
            dict set places $signal [centre $flop]
        }
    }

    # Clock it from the clock net of the nearest register behind the same clock gate or one of its copies, so that
    # it shares that register's place in the tree, balancing chain included
    set gate_name [dict get $change clock driver]
    set best ""
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || $inst eq $flop || [$clock getNet] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
        set net [$clock getNet]
        set driver [$net getFirstOutput]
        while {$driver ne "NULL" && [llength [[$driver getInst] getITerms]] <= 4 && ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            set driver [[$input getNet] getFirstOutput]
        }
        if {$driver eq "NULL"} continue
        set gate [[$driver getInst] getName]
        if {$gate ne $gate_name && [string first "${gate_name}_copy" $gate] != 0} continue
        lassign [centre $inst] ix iy
        lassign [centre $flop] fx fy
        set distance [expr {abs($ix - $fx) + abs($iy - $fy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "metal_eco: no register behind clock gate $gate_name"
    }
    set clock_net [[$best findITerm CLK] getNet]
    touch [[$flop findITerm CLK] getNet]
    [$flop findITerm CLK] connect $clock_net
    touch $clock_net
    puts [format "metal_eco: %s clocked by %s, the clock net of %s, %.1f um away" $name [$clock_net getName] \
        [$best getName] [microns $best_distance]]
}

# Put each patch cell on the free spare of its master nearest to its inputs
set nets {}
proc patch_net {signal} {
    upvar #0 sources sources nets nets block block
    if {[dict exists $sources $signal]} {
        return [dict get $sources $signal]
    }
    if {![dict exists $nets $signal]} {
        dict set nets $signal [odb::dbNet_create $block "eco_net[dict size $nets]"]
    }
    return [dict get $nets $signal]
}
set pending [dict get $patch cells]
set placed_cells 0
while {[llength $pending]} {
    set next {}
    foreach cell $pending {
        set ready 1
        set xs {}
        set ys {}
        dict for {pin signal} [dict get $cell pins] {
            if {$pin in [dict get $cell outputs]} continue
            if {[dict exists $places $signal]} {
                lappend xs [lindex [dict get $places $signal] 0]
                lappend ys [lindex [dict get $places $signal] 1]
            } elseif {![string match "1'*" $signal]} {
                set ready 0
            }
        }
        if {!$ready} {
            lappend next $cell
            continue
        }
        set point [expr {[llength $xs] ? [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] : $middle}]
        set inst [take_spare [dict get $cell master] $point]
        $inst setDoNotTouch 0
        lappend used [list [$inst getName] [dict get $cell name]]
        dict for {pin signal} [dict get $cell pins] {
            set iterm [$inst findITerm $pin]
            touch [$iterm getNet]
            if {[string match "1'*" $signal]} {
                continue
            }
            set net [patch_net $signal]
            $iterm connect $net
            touch $net
            if {$pin in [dict get $cell outputs]} {
                dict set places $signal [centre $inst]
            }
        }
        $inst setDoNotTouch 1
        incr placed_cells
    }
    if {[llength $next] == [llength $pending]} {
        error "metal_eco: patch cells wait on each other: a loop or an input that nothing drives"
    }
    set pending $next
}

# Drive each changed register's D pin from the patch
dict for {target source} [dict get $patch assigns] {
    error "metal_eco: the mapped patch aliases $target to $source, which this stage does not handle"
}
foreach change [dict get $patch changed] {
    set name [dict get $change register]
    set register [expr {[dict get $change added] ? [dict get $spare_of $name] : [find_instance $name]}]
    set d_pin [$register findITerm D]
    touch [$d_pin getNet]
    set net [patch_net [dict get $change output]]
    $d_pin connect $net
    touch $net
    if {[dict get $change added]} {
        $register setDoNotTouch 1
    }
    puts "metal_eco: $name D now on [$net getName]"
}
puts "metal_eco: [llength $used] spares used, $placed_cells patch cells, [dict size $touched] nets to route again"

foreach net $tie_nets {
    $net setDoNotTouch 1
}

# Record the spares used and the nets that each one now drives
set record [open [file join $reports 8_metal_eco_spares.txt] w]
puts $record "spare patch_cell master x_um y_um output_net"
foreach pair $used {
    lassign $pair spare cell
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
        set inst [find_instance $cell]
    }
    set driven ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            set driven [[$iterm getNet] getName]
        }
    }
    lassign [centre $inst] x y
    puts $record [format "%s %s %s %.2f %.2f %s" $spare $cell [[$inst getMaster] getName] [microns $x] [microns $y] $driven]
}
close $record

# Route the touched nets again, with the rest of the routing kept
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file [file join $reports 8_metal_eco_congestion.rpt]
check_placement -verbose
write_db [file join $out 8_1_metal_eco.odb]

# Estimate the changed registers' slack on the global routes
estimate_parasitics -global_routing
set endpoints {}
foreach change [dict get $patch changed] {
    set name [dict get $change register]
    set register [expr {[dict get $change added] ? [dict get $spare_of $name] : [find_instance $name]}]
    lappend endpoints [get_pins -of_objects [get_cells [$register getName]] -filter "name == D"]
}
foreach {side scene} {max ss min ff} {
    set name [expr {$side eq "max" ? "setup" : "hold"}]
    foreach pin $endpoints {
        set path [lindex [find_timing_paths -path_delay $side -scenes $scene -to $pin] 0]
        # get_property gives the slack in the Liberty time unit, ps
        puts [format "metal_eco: %s slack at %s to %s %.1f ps" $name $scene [get_full_name $pin] \
            [get_property $path slack]]
    }
    report_checks -path_delay $side -scenes $scene -to $endpoints -group_path_count 2 -fields {fanout cap slew} \
        -digits 1 > [file join $reports 8_metal_eco_$name.txt]
}
report_slack metal_eco
