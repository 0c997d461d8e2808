# Instances and connectivity of a database, for the area analysis (scripts/area_report.py)
#
# Writes AREA_DUMP: one line per instance, "I name master area_um2 x_um y_um", and one line per signal net with
# its driver and loads, "N net driver load ...", where a port is written as "@port". With AREA_DUMP_NETS = 0 the
# nets are left out (the stage databases need only their instances).
set odb_path $::env(AREA_ODB)
set out_path $::env(AREA_DUMP)
set with_nets [expr {[info exists ::env(AREA_DUMP_NETS)] ? $::env(AREA_DUMP_NETS) : 1}]
if {![file exists $odb_path]} {
    puts "area_dump: FAIL $odb_path does not exist"
    exit 1
}
read_db $odb_path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $out_path w]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set box [$inst getBBox]
    puts $out [format "I %s %s %.6f %.3f %.3f" [$inst getName] [$master getName] $area \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    incr count
}
set nets 0
if {$with_nets} {
    foreach net [$block getNets] {
        set type [$net getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
            continue
        }
        set driver "-"
        set loads {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver [$inst getName]
            } else {
                lappend loads [$inst getName]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver "@[$bterm getName]"
            } else {
                lappend loads "@[$bterm getName]"
            }
        }
        puts $out "N [$net getName] $driver [join $loads { }]"
        incr nets
    }
}
close $out
puts "area_dump: $odb_path: $count instances, $nets signal nets written to $out_path"
