# Clock trees and repair after them
source flow/setup.tcl
source flow/fanout_tree.tcl
source flow/clock_trunk.tcl
source flow/backend_common.tcl
source flow/scan_order.tcl
source flow/strap_clearance.tcl
read_corners
read_db [file join $out 5_3_spares.odb]
set block [ord::get_db_block]
read_constraints

# Parasitics, layers and cells for the estimates
# Clock wires are estimated on their lowest layer, in place of the platform's mean of 51 ohm/um.
source $::env(PLATFORM_DIR)/setRC.tcl
set routing [dict get $settings routing]
set_wire_rc -clock -layer [dict get $routing clock_min_layer]
set_routing_layers -signal [dict get $routing min_layer]-[dict get $routing max_layer] \
    -clock [dict get $routing clock_min_layer]-[dict get $routing max_layer]
set_dont_use $::env(DONT_USE_CELLS)

# Take the macros' clock pins off the core clock, so that the tree builder gives them no tree of their own
set core_port [$block findBTerm core_clk]
set macro_clocks [detach_macro_clocks [$core_port getNet]]
puts "cts: [llength $macro_clocks] macro clock pins taken off core_clk"

# Split large gated groups by location, and give every clock gate a stronger cell.
# A gate whose sinks spread over the die needs a deep tree below it, which set the latest arrival.
set copies [split_clock_gates [$core_port getNet] $::env(CTS_GATE_SINKS) [dbu $::env(CTS_GATE_SPAN_UM)]]
set ring_port_net [[$block findBTerm ring_clk] getNet]
incr copies [split_clock_gates $ring_port_net $::env(CTS_GATE_SINKS) [dbu $::env(CTS_GATE_SPAN_UM)]]
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
puts "cts: $copies clock gate copies, $gates gates now $::env(CTS_GATE_CELL)"

# Give the enable nets of copied gates a tree by location. The copies share their gate's enable net, which spread
# over the unit with no buffer below it: in run signoff-3 the mapper's copies had up to 341 ps at their enable pins
# against 320 ps, where global route's repair had strung the loads on a few long wires.
set enables [dict create]
foreach inst [$block getInsts] {
    if {[regexp {_copy[0-9]+$} [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm ENA] getNet]
        if {$net ne "NULL"} {
            dict set enables $net 1
        }
    }
}
set trees 0
foreach net [dict keys $enables] {
    if {[llength [$net getITerms]] > $::env(TREE_FANOUT) + 1} {
        build_tree $net $::env(TREE_BUFFER) $::env(TREE_FANOUT) [$net getName]_enable_cts
        incr trees
    }
}
puts "cts: $trees of [dict size $enables] enable nets of copied gates given trees"

# Build the scan enable tree again, since the gate copies joined its leaves (up to 358 ps at their SE pins)
set enable_net [$block findNet [dict get $settings scan enable]]
set removed [remove_tree $enable_net]
puts "cts: [$enable_net getName] tree of $removed buffers taken out"
build_tree $enable_net $::env(TREE_BUFFER) $::env(TREE_FANOUT) [$enable_net getName]_tree_cts

# Trunk from the core clock's pin to the centre of its registers, held in place from here on
set centre [sink_centre [$core_port getNet]]
set tap [build_trunk $core_port $::env(CTS_TRUNK_BUFFER) [dbu $::env(CTS_TRUNK_SPACING_UM)] $centre core_clk_trunk]
detailed_placement
foreach inst [$block getInsts] {
    if {[string match core_clk_trunk_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Trees below the trunk and from the ring clock's pin
# The builder's own latency balancing is off: it raised the latest arrival by 150 to 250 ps here, and balance_tree does better.
# With CTS_GATED_TREES at 0, each clock gate drives its registers itself and the builder gets the trunk's tap and the
# ring clock alone; the gates' groups are then small enough for the gate cell to drive.
# With CTS_OWN_TREE at 1, the core clock's tree below the tap is built here by location, CTS_TREE_FANOUT loads to a
# buffer, and the builder gets the ring clock alone. The builder's own tree halves the load at each level, which took
# seven levels and 180 ps from the tap to the leaves.
set tree_args {}
if {$::env(CTS_OWN_TREE)} {
    # Groups whose centre lies on a macro are split at the macro (CTS_TREE_AVOID_MACROS). Their buffers were
    # legalized to the macro's edge, up to 20 um from the centre, after the repeater reach had been measured: in
    # run signoff-4 a driver beside the map_v macros kept four loads 65 to 72 um away on their far side, with
    # 70 ps of slew at SS at their inputs.
    build_tree $tap $::env(CTS_TREE_BUFFER) $::env(CTS_TREE_FANOUT) core_clk_tree $::env(CTS_TREE_AVOID_MACROS)
    foreach inst [$block getInsts] {
        if {[string match core_clk_tree_* [$inst getName]]} {
            [[$inst findITerm Y] getNet] setSigType CLOCK
        }
    }
    set tree_args [list -clk_nets [list [$ring_port_net getName]]]
} elseif {!$::env(CTS_GATED_TREES)} {
    set tree_args [list -clk_nets [list [$tap getName] [$ring_port_net getName]]]
}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -sink_clustering_enable \
    -repair_clock_nets -no_insertion_delay {*}$tree_args {*}$::env(CTS_ARGS)
estimate_parasitics -placement

# Hang the macros' clock pins on the nearest leaves of the tree
if {$::env(CTS_OWN_TREE)} {
    attach_through_buffers $macro_clocks [tree_leaves $tap] $::env(CTS_TREE_BUFFER) core_clk_macro
} else {
    attach_to_leaves $macro_clocks [tree_leaves $tap]
}

# Repeat long wires of both trees
split_long_nets $tap $::env(CTS_TREE_BUFFER) [dbu $::env(CTS_REPEATER_REACH_UM)] core_clk_repeater
split_long_nets $ring_port_net $::env(CTS_TREE_BUFFER) [dbu $::env(CTS_REPEATER_REACH_UM)] ring_clk_repeater
detailed_placement
estimate_parasitics -placement

# Size the core clock's tree buffers to their loads, for power (size_clock_cells in flow/clock_trunk.tcl), ahead of
# balancing, which then sees their delays. The upper levels and repeaters, which every sink's path crosses, get the
# tighter slew: sized to 45 ps with the rest, they put the latest arrival before balancing 30 ps later (run cts-8,
# trial 1). On the release placement the leaf level's 247 BUFx16f drew 2.4 mW at TT; sized, 0.7 mW.
if {$::env(CTS_SIZE_SLEW_PS) > 0} {
    if {$::env(CTS_SIZE_UPPER_SLEW_PS) > 0} {
        size_clock_cells $tap {core_clk_tree_* core_clk_repeater_*} $::env(CTS_TREE_SIZES) $::env(CTS_SIZE_UPPER_SLEW_PS)
    }
    size_clock_cells $tap {core_clk_tree_0_* core_clk_macro_*} $::env(CTS_TREE_SIZES) $::env(CTS_SIZE_SLEW_PS)
    detailed_placement
    estimate_parasitics -placement
}

# Delay the early branches of both trees to the latest one less a window, twice, since the first pass only estimates
# each buffer's delay. The window keeps chains that come out long below the latest arrival (the insertion limit), and
# sets how many chain buffers the tree pays for at every clock edge: at 10 ps, 812 of them drew 2.6 mW in run
# route-6; at 30 ps, 473 draw 0.9 mW (run cts-8).
set step [expr {$::env(CTS_BALANCE_STEP_PS) * 1e-12}]
set window [expr {$::env(CTS_BALANCE_WINDOW_PS) * 1e-12}]
set ring_net [[$block findBTerm ring_clk] getNet]
set core_latest ""
set ring_latest ""
foreach pass {a b} {
    set core_latest [balance_tree $tap $::env(CTS_BALANCE_BUFFER) $step $window core_clk_balance_$pass $core_latest]
    set ring_latest [balance_tree $ring_net $::env(CTS_BALANCE_BUFFER) $step 0 ring_clk_balance_$pass $ring_latest]
    detailed_placement
    estimate_parasitics -placement
    # A chain buffer whose load needs it moves up a size (none did on the release placement)
    if {$::env(CTS_SIZE_SLEW_PS) > 0} {
        size_clock_cells $tap [list core_clk_balance_${pass}_*] $::env(CTS_BALANCE_SIZES) $::env(CTS_SIZE_SLEW_PS)
        detailed_placement
        estimate_parasitics -placement
    }
}

# Keep every buffer on a clock net above the leaves where its pins lie clear of the M6 and M7 straps, so that the
# global router keeps those nets on the clock layers (flow/strap_clearance.tcl). On the release placement the router
# had moved 23 of them down to M4 and M5.
clear_clock_buffers_of_straps
detailed_placement
estimate_parasitics -placement

# Stitch the scan chains again in clock tree order. Stitched by location before the tree, 9,546 of about 14,100
# shifts crossed from one clock net to another, and each got a hold buffer.
order_scan_chains

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
puts "cts: clock arrivals before repair"
report_clock_arrivals

# Setup at the slow corner. Hold is repaired once, at global route, since placement estimates missed sign-off's
# hold by up to 34 ps on one path in a thousand.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
write_db [file join $out 6_cts.odb]

# Report the tree and slack
estimate_parasitics -placement
puts "cts: clock arrivals after repair"
report_clock_arrivals
report_clock_skew -setup -scenes ss -digits 1
report_clock_skew -hold -scenes ff -digits 1
report_slack cts
report_cells cts
