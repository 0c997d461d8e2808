# Copy of a database with its standard cells in SLVT
read_db $::env(CHECK_ODB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
    set slvt [$db findMaster ${stem}SL]
    if {$slvt eq "NULL"} continue

    # Free spare cells too, which the database keeps from resizing
    $inst setDoNotTouch 0
    if {[$inst swapMaster $slvt]} {
        incr swapped
    }
}
puts "swap_to_slvt: $swapped cells swapped to SLVT"
write_db $::env(SLVT_ODB)
