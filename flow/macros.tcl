# Macro placement by master and instance name

# Offset that puts every signal pin of a placed macro on the tracks of its layer, moving only across the pins' direction
# (y for horizontal layers). Direction 1 moves up, -1 down. Pins whose layers run in both directions or that need
# different offsets stop the floorplan.
proc track_shift {inst direction} {
    set block [ord::get_db_block]
    set grids {}
    foreach grid [$block getTrackGrids] {
        set layer [$grid getTechLayer]
        set along [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
        dict set grids [$layer getName] [list [$layer getDirection] [lindex $along 0] [expr {[lindex $along 1] - [lindex $along 0]}]]
    }
    set shifts {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            lassign [dict get $grids [$layer getName]] layer_direction origin pitch
            if {$layer_direction ne "HORIZONTAL"} {
                error "macros: [$inst getName] has a pin on [$layer getName], which runs $layer_direction"
            }
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set missed [expr {($centre - $origin) % $pitch}]
            dict set shifts [expr {$direction > 0 ? ($pitch - $missed) % $pitch : -$missed}] 1
        }
    }
    if {[dict size $shifts] != 1} {
        error "macros: [$inst getName] needs [dict size $shifts] different track offsets: [dict keys $shifts]"
    }
    return [lindex [dict keys $shifts] 0]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_top [expr {[$core yMin] + ([$core dy] / $row_height) * $row_height}]
set placed {}

foreach slot [dict get $settings macros] {
    set name [dict get $slot slot]
    set master_name [dict get $slot master]
    set pattern [dict get $slot match]

    # Find exactly one instance of the master whose name matches
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: $name matches [llength $found] instances of $master_name by /$pattern/"
    }
    set inst [lindex $found 0]
    if {$inst in $placed} {
        error "macros: [$inst getName] is claimed twice"
    }
    lappend placed $inst

    # Snap to the site grid, flush with the core's south or north edge on a row
    set master [$inst getMaster]
    set x [expr {[$core xMin] + round(double([dbu [dict get $slot x]] - [$core xMin]) / $site_width) * $site_width}]
    if {[dict get $slot edge] eq "south"} {
        set y [$core yMin]
    } else {
        set rows [expr {($core_top - [$core yMin] - [$master getHeight]) / $row_height}]
        set y [expr {[$core yMin] + $rows * $row_height}]
    }
    $inst setOrient [dict get $slot orient]
    $inst setLocation $x $y

    # Move the macro off the row grid onto the track grid, into the core: its pins must lie on their layer's tracks,
    # since the router found no path to pins 6 to 24 nm off them (DRT-0255)
    set shift [track_shift $inst [expr {[dict get $slot edge] eq "south" ? 1 : -1}]]
    $inst setLocation $x [expr {$y + $shift}]
    $inst setPlacementStatus FIRM

    # Report the clock net as a check on connectivity
    set clocks {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [string match *clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend clocks [[$iterm getNet] getName]
        }
    }
    set box [$inst getBBox]
    puts [format "macros: %-14s %-26s %-18s at %8.3f %8.3f to %8.3f %8.3f %s, %+d nm onto the tracks, clock %s" \
        $name [$inst getName] $master_name [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]] [$inst getOrient] [expr {$shift * 1000 / [[ord::get_db_block] getDbUnitsPerMicron]}] \
        [lsort -unique $clocks]]
}

# Every block instance must have a slot
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $placed} {
        error "macros: [$inst getName] ([[$inst getMaster] getName]) has no slot in the floorplan settings"
    }
}
puts "macros: placed [llength $placed] macros"
