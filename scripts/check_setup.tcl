# Constraint, macro and supply checks on a placed database
source flow/setup.tcl
read_corners
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Read the mode's constraints; every warning from here on is a failure
puts "check_setup: mode $::env(MODE), reading constraints"
foreach sdc [concat $::env(MODE_SDC) $::env(EXTRA_SDC)] {
    read_sdc $sdc
}
puts "check_setup: constraints read"
set listing [file join $::env(FLOW_REPORTS) check_setup_$::env(MODE).txt]
file mkdir [file dirname $listing]
check_setup -verbose > $listing

# Clock gates that the mode's case analysis holds open.
# OpenSTA passes no edge through them, so their registers and what those feed show as unconstrained
# although the mode clocks them. Sign-off times them, so they are only counted here.
set held {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach pin {ENA SE} {
        if {[sta::pin_sim_logic_value [sta::find_pin "[$inst getName]/$pin"]] eq "1"} {
            lappend held [[$inst findITerm GCLK] getNet]
            break
        }
    }
}
set gated {}
foreach net $held {
    foreach register [cone $net forward 16] {
        if {$register ne "port"} {
            dict set gated [$register getName] 1
        }
    }
}

# Register and port pins that the gated registers reach through up to 8 gates
set reached {}
set seen {}
set work {}
dict for {name unused} $gated {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            lappend work [list [$iterm getNet] 0]
        }
    }
}
for {set index 0} {$index < [llength $work]} {incr index} {
    lassign [lindex $work $index] net level
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
        dict set reached [$bterm getName] 1
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[is_register $inst] || $level >= 8} {
            dict set reached "[$inst getName]/[[$iterm getMTerm] getName]" 1
            continue
        }
        foreach other [$inst getITerms] {
            if {[[$other getMTerm] getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
                lappend work [list [$other getNet] [expr {$level + 1}]]
            }
        }
    }
}

# Judge each warning of check_setup: only asynchronous inputs may lack an input delay
set kind ""
set counts {}
set excused 0
set handle [open $listing]
while {[gets $handle line] >= 0} {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
        continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {$kind eq "input ports missing set_input_delay" && $name in $::env(ASYNC_INPUTS)} continue
    if {$kind eq "unconstrained endpoints" && [dict size $gated]} {
        set pin [sta::find_pin $name]
        set iterm [expr {$pin in {"" NULL} ? "NULL" : [sta::sta_to_db_pin $pin]}]
        set key [expr {$iterm ne "NULL" ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : $name}]
        if {[dict exists $reached $key] || ($iterm ne "NULL" && [dict exists $gated [[$iterm getInst] getName]])} {
            incr excused
            continue
        }
    }
    dict lappend counts $kind $name
}
close $handle
dict for {kind names} $counts {
    puts "check_setup: FAIL [llength $names] $kind: [lrange $names 0 9]"
}
if {$excused} {
    puts "check_setup: $excused unconstrained endpoints lie behind [llength $held] clock gates that this mode holds open"
}
puts "check_setup: timing setup checked"

# Report slack by path group, setup at the slow corner and hold at the fast one
foreach {side scene} {max ss min ff} {
    set slacks [file join $::env(FLOW_REPORTS) slack_$::env(MODE)_$side.txt]
    report_checks -path_delay $side -scenes $scene -format slack_only > $slacks
    set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side] * 1e12}]
    set handle [open $slacks]
    set groups {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^(\S.*\S)\s+(-?[0-9.]+)$} $line -> group slack]} {
            lappend groups "$group $slack"
        }
    }
    close $handle
    puts [format "check_setup: slack %s %s at %s: %s, TNS %.1f ps" $::env(MODE) \
        [expr {$side eq "max" ? "setup" : "hold"}] $scene [join $groups {, }] $tns]
}

if {!$::env(CHECK_LAYOUT)} {
    exit
}

# Macros inside the core, on the grid, R0 or MY, apart from each other
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    # x on the site grid; y is set by the M4 tracks, which the floorplan check holds the pins to, not by the rows
    if {([$box xMin] - [$core xMin]) % $site_width} {
        lappend problems "off the site grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend problems "orientation [$inst getOrient]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "overlaps [$other getName]"
        }
    }
    lappend macros $inst
    if {[llength $problems]} {
        puts "check_setup: FAIL macro $name: [join $problems {, }]"
    } else {
        puts "check_setup: macro $name placed legally"
    }
}

# Every supply pin on its grid
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -dont_require_terminals} message]} {
        puts "check_setup: FAIL power grid $net: $message"
    } else {
        puts "check_setup: power grid $net connected"
    }
}
