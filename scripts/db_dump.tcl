# Text dump of a database's objects, for comparing two runs of a stage whose databases differ in bytes.
# Writes every instance's and net's id and name, each net's pins in order with its type and flags, each
# instance's place, orientation, status, master and pin ids, and the ports, groups, blockages, modules and rows.
#   DUMP_ODB=<stage>.odb DUMP_OUT=<file> openroad -no_init -exit scripts/db_dump.tcl
foreach name {DUMP_ODB DUMP_OUT} {
    if {![info exists ::env($name)]} {
        puts "db_dump: FAIL set $name"
        exit 1
    }
}
read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]
foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] { lappend pins [$iterm getId] }
    puts $out "I [$inst getId] [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]\
        [$inst getPlacementStatus] $pins"
}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    set rule [$net getNonDefaultRule]
    puts $out "N [$net getId] [$net getName] [$net getSigType] [$net isSpecial] [$net getWireType]\
        [$net isDoNotTouch] [expr {$rule eq "NULL" ? "-" : [$rule getName]}] $pins"
}
foreach bterm [$block getBTerms] { puts $out "B [$bterm getId] [$bterm getName] [[$bterm getNet] getName]" }
foreach group [$block getGroups] {
    set members {}
    foreach inst [$group getInsts] { lappend members [$inst getName] }
    puts $out "G [$group getName] $members"
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out "K [$blockage getId] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach module [$block getModules] { puts $out "M [$module getName] [llength [$module getInsts]]" }
foreach row [$block getRows] { puts $out "R [$row getName] [$row getOrigin]" }
close $out
puts "db_dump: [llength [$block getInsts]] instances and [llength [$block getNets]] nets written to $::env(DUMP_OUT)"
