# Wires of the nets on pins that the router found without an access point
source flow/setup.tcl
read_db [file join $out $::env(ROUTE_INPUT)]
set block [ord::get_db_block]
set cleared 0
foreach name [split $::env(CLEAR_PINS)] {
    if {$name eq ""} continue
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "clear_nets: no instance for pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "clear_nets: pin $name is not connected"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
    puts "clear_nets: [[$iterm getNet] getName] on $name taken out"
}
puts "clear_nets: wires of $cleared nets taken out"
write_db [file join $out $::env(ROUTE_OUTPUT)]
