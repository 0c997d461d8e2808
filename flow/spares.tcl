# Spare cells
source flow/setup.tcl
read_db [file join $out 5_2_place.odb]
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Cluster mix, each type with its count: SPARE_MIX holds "master count" pairs
set mix {}
foreach {name count} $::env(SPARE_MIX) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    lappend mix $master $count
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
set cluster_area 0
foreach {master count} $mix {
    set cluster_area [expr {$cluster_area + $count * [$master getWidth] * [$master getHeight]}]
}
set cluster_area [expr {$cluster_area + [$tie_master getWidth] * [$tie_master getHeight]}]
puts [format "spares: %d cells and a tie cell to a cluster, %.2f um2" \
    [tcl::mathop::+ {*}[dict values $mix]] [expr {$cluster_area / double([dbu 1] * [dbu 1])}]]

# Control registers of the units where changes are most likely: state, flags, steps and counts, taken as the
# unit's registers in groups of at most SPARE_CONTROL_BITS bits, found by their names or their clock nets
proc unit_registers {prefix} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [[$inst getMaster] isBlock]} continue
        set net [$clock getNet]
        if {[string match "$prefix.*" [$inst getName]] ||
            ($net ne "NULL" && [string match "$prefix.*" [$net getName]])} {
            dict lappend groups [regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {}] $inst
        }
    }
    set found {}
    dict for {name insts} $groups {
        if {[llength $insts] <= $::env(SPARE_CONTROL_BITS)} {
            lappend found {*}$insts
        }
    }
    return $found
}

# Take each unit's region as the middle 90% of its control registers in each direction, with a margin
proc percentile {values fraction} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set regions {}
foreach unit $::env(SPARE_DENSE_UNITS) {
    set xs {}
    set ys {}
    foreach inst [unit_registers $unit] {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} {
        error "spares: no register of $unit found"
    }
    set margin [dbu $::env(SPARE_DENSE_MARGIN_UM)]
    set region [list [expr {[percentile $xs 0.05] - $margin}] [expr {[percentile $ys 0.05] - $margin}] \
        [expr {[percentile $xs 0.95] + $margin}] [expr {[percentile $ys 0.95] + $margin}]]
    lappend regions $region
    puts [format "spares: %s, %d control registers, region %.1f %.1f to %.1f %.1f um" $unit [llength $xs] \
        {*}[lmap value $region {microns $value}]]
}

# Estimate routing demand by RUDY: each net spreads its half perimeter over its bounding box
set tile [dbu $::env(SPARE_TILE_UM)]
set columns [expr {([$core xMax] - [$core xMin] + $tile - 1) / $tile}]
set tile_rows [expr {([$core yMax] - [$core yMin] + $tile - 1) / $tile}]
array set demand {}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $tile_rows} {incr j} {
        set demand($i,$j) 0.0
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2} continue
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set width [expr {max($x1 - $x0, $site_width)}]
    set height [expr {max($y1 - $y0, $row_height)}]
    set density [expr {double($width + $height) / ($width * $height)}]
    set i0 [expr {max(0, ($x0 - [$core xMin]) / $tile)}]
    set i1 [expr {min($columns - 1, ($x0 + $width - [$core xMin]) / $tile)}]
    set j0 [expr {max(0, ($y0 - [$core yMin]) / $tile)}]
    set j1 [expr {min($tile_rows - 1, ($y0 + $height - [$core yMin]) / $tile)}]
    for {set i $i0} {$i <= $i1} {incr i} {
        set tx0 [expr {[$core xMin] + $i * $tile}]
        set overlap_x [expr {min($x0 + $width, $tx0 + $tile) - max($x0, $tx0)}]
        if {$overlap_x <= 0} continue
        for {set j $j0} {$j <= $j1} {incr j} {
            set ty0 [expr {[$core yMin] + $j * $tile}]
            set overlap_y [expr {min($y0 + $height, $ty0 + $tile) - max($y0, $ty0)}]
            if {$overlap_y <= 0} continue
            set demand($i,$j) [expr {$demand($i,$j) + $density * $overlap_x * $overlap_y}]
        }
    }
}

# Macros and their halos take no cluster
set halo [dbu [dict get $settings halo]]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# The crowded tiles: demand, in um of wire for each um2, above the chosen percentile of the tiles off the macros
set scale [expr {1.0 / ([dbu 1] * $::env(SPARE_TILE_UM) * $::env(SPARE_TILE_UM))}]
foreach key [array names demand] {
    set demand($key) [expr {$demand($key) * $scale}]
}
set values {}
foreach key [array names demand] {
    lassign [split $key ,] i j
    set x [expr {[$core xMin] + $i * $tile + $tile / 2}]
    set y [expr {[$core yMin] + $j * $tile + $tile / 2}]
    if {![inside $x $y $macro_boxes]} {
        lappend values $demand($key)
    }
}
set sorted [lsort -real $values]
set crowded_limit [lindex $sorted [expr {int($::env(SPARE_CROWDED_PERCENTILE) / 100.0 * ([llength $sorted] - 1))}]]
puts [format "spares: RUDY over %d tiles of %s um, median %.2f, crowded above %.2f (percentile %s), highest %.2f" \
    [llength $sorted] $::env(SPARE_TILE_UM) [lindex $sorted [expr {[llength $sorted] / 2}]] $crowded_limit \
    $::env(SPARE_CROWDED_PERCENTILE) [lindex $sorted end]]

# Grid points at half the pitch: every other one over the core, and each one inside a dense region
set pitch [dbu $::env(SPARE_PITCH_UM)]
set dense_pitch [expr {$pitch / 2}]
set points {}
set skipped_macro 0
set skipped_crowded 0
for {set a 0} {[$core xMin] + $pitch / 2 + $a * $dense_pitch < [$core xMax]} {incr a} {
    for {set b 0} {[$core yMin] + $pitch / 2 + $b * $dense_pitch < [$core yMax]} {incr b} {
        set x [expr {[$core xMin] + $pitch / 2 + $a * $dense_pitch}]
        set y [expr {[$core yMin] + $pitch / 2 + $b * $dense_pitch}]
        set kind [expr {$a % 2 == 0 && $b % 2 == 0 ? "base" : ""}]
        if {$kind eq "" && [inside $x $y $regions]} {
            set kind dense
        }
        if {$kind eq ""} continue
        if {[inside $x $y $macro_boxes]} {
            incr skipped_macro
            continue
        }
        set i [expr {($x - [$core xMin]) / $tile}]
        set j [expr {($y - [$core yMin]) / $tile}]
        if {$demand($i,$j) > $crowded_limit} {
            incr skipped_crowded
            continue
        }
        lappend points [list $x $y $kind]
    }
}
puts "spares: [llength $points] clusters, $skipped_macro grid points on macros and $skipped_crowded in crowded tiles left out"

# Create the clusters: every input on the cluster's tie cell, every output open
set spares {}
set ties {}
set index 0
foreach point $points {
    lassign $point x y kind
    set prefix [format "spare_%03d" $index]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
    [$tie findITerm [lindex $::env(SPARE_TIE_PORT) 0]] connect $tie_net
    $tie setLocation $x $y
    lappend spares $tie
    lappend ties $tie_net
    foreach {master count} $mix {
        regexp {^([A-Za-z0-9]+)_} [$master getName] -> short
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $short]_$k]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }
            $inst setLocation $x $y
            lappend spares $inst
        }
    }
    incr index
}

# Legalize the spares next to their points, every other cell locked in place
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $spares {
    $inst setPlacementStatus PLACED
}
set wanted {}
foreach inst $spares {
    dict set wanted $inst [$inst getLocation]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Connect the supplies first, since the global connection skips cells that are kept from repair
global_connect

# Fix the spares, and keep them and their ties from repair
set moved 0
foreach inst $spares {
    lassign [dict get $wanted $inst] x y
    lassign [$inst getLocation] px py
    set moved [expr {max($moved, abs($px - $x) + abs($py - $y))}]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
foreach net $ties {
    $net setDoNotTouch 1
}
puts [format "spares: legalized, furthest cell %.1f um from its grid point" [microns $moved]]

# Count and measure them against the standard cells
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set spare_area [expr {[llength $points] * $cluster_area}]
set cell_area [expr {$cell_area - $spare_area}]
puts [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of the other %.1f um2 of standard cells" [llength $points] \
    [llength $spares] [expr {$spare_area / double([dbu 1] * [dbu 1])}] [expr {100.0 * $spare_area / $cell_area}] \
    [expr {$cell_area / double([dbu 1] * [dbu 1])}]]

# List the clusters, the dense regions, the crowded tiles and the macros for the record and its picture
set handle [open [file join $reports 5_3_spares.txt] w]
puts $handle [format "core %.2f %.2f %.2f %.2f" [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] \
    [microns [$core yMax]]]
foreach unit $::env(SPARE_DENSE_UNITS) region $regions {
    puts $handle [format "region %s %.2f %.2f %.2f %.2f" $unit {*}[lmap value $region {microns $value}]]
}
foreach key [lsort [array names demand]] {
    lassign [split $key ,] i j
    set x [expr {[$core xMin] + $i * $tile}]
    set y [expr {[$core yMin] + $j * $tile}]
    if {$demand($key) > $crowded_limit && ![inside [expr {$x + $tile / 2}] [expr {$y + $tile / 2}] $macro_boxes]} {
        puts $handle [format "crowded %.2f %.2f %.2f %.2f %.2f" [microns $x] [microns $y] [microns [expr {$x + $tile}]] \
            [microns [expr {$y + $tile}]] $demand($key)]
    }
}
foreach box $macro_boxes {
    puts $handle [format "macro %.2f %.2f %.2f %.2f" [microns [expr {[lindex $box 0] + $halo}]] \
        [microns [expr {[lindex $box 1] + $halo}]] [microns [expr {[lindex $box 2] - $halo}]] [microns [expr {[lindex $box 3] - $halo}]]]
}
set index 0
foreach point $points {
    lassign $point x y kind
    puts $handle [format "cluster spare_%03d %.2f %.2f %s" $index [microns $x] [microns $y] $kind]
    incr index
}
close $handle

check_placement -verbose
global_connect
write_db [file join $out 5_3_spares.odb]
