# Buffer tree for a high-fanout net, by location

# Split pins into groups of at most size pins, halving along the longer side.
# With a span (database units), a group is also halved while its longer side is more than span.
proc split_groups {pins size {span 0}} {
    if {[llength $pins] <= 1} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= $size && ($span <= 0 || max($dx, $dy) <= $span)} {
        return [list $pins]
    }
    set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_groups [lrange $sorted $half end] $size $span]]
}

# The macro a point lies on or within 2 um of, as {x0 y0 x1 y1}, or an empty list
proc on_macro {x y} {
    if {![info exists ::macro_boxes]} {
        set ::macro_boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set margin [dbu 2]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            return $box
        }
    }
    return {}
}

# Split a group of pins whose centre lies on a macro at the macro's middle, across its shorter side, until each
# part's centre lies off every macro, so that its buffer is not legalized to the macro's edge, far from the part
# on the other side
proc split_off_macros {group} {
    set x 0
    set y 0
    foreach pin $group {
        incr x [lindex $pin 1]
        incr y [lindex $pin 2]
    }
    set box [on_macro [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    if {[llength $group] < 2 || ![llength $box]} {
        return [list $group]
    }
    lassign $box x0 y0 x1 y1
    set index [expr {($x1 - $x0) <= ($y1 - $y0) ? 1 : 2}]
    set middle [expr {$index == 1 ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    set low {}
    set high {}
    foreach pin $group {
        if {[lindex $pin $index] < $middle} {
            lappend low $pin
        } else {
            lappend high $pin
        }
    }
    if {![llength $low] || ![llength $high]} {
        return [list $group]
    }
    return [concat [split_off_macros $low] [split_off_macros $high]]
}

# Drive each group from a buffer at its centre, level by level, until the net itself has few loads. With
# avoid_macros, a group whose centre lies on a macro is split at the macro first.
proc build_tree {net master_name size prefix {avoid_macros 0}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend pins [list $iterm $x $y]
    }
    set loads [llength $pins]
    set level 0
    set buffers 0
    while {[llength $pins] > $size} {
        set next {}
        set index 0
        set groups [split_groups $pins $size]
        if {$avoid_macros} {
            set groups [concat {*}[lmap group $groups {split_off_macros $group}]]
        }
        foreach group $groups {
            set name "${prefix}_${level}_$index"
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block "${name}_net"]
            [$buffer findITerm Y] connect $branch
            [$buffer findITerm A] connect $net
            set x 0
            set y 0
            foreach pin $group {
                set iterm [lindex $pin 0]
                $iterm disconnect
                $iterm connect $branch
                incr x [lindex $pin 1]
                incr y [lindex $pin 2]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
            incr buffers
        }
        set pins $next
        incr level
    }
    puts "fanout_tree: [$net getName] drives $loads pins through $buffers buffers ($master_name) in $level levels, [llength $pins] on the net itself"
}

# Take the buffers below a net out again, and hang their loads back on the net
proc remove_tree {net} {
    set block [ord::get_db_block]
    set removed 0
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers $inst
        }
    }
    foreach buffer $buffers {
        set branch [[$buffer findITerm Y] getNet]
        if {$branch ne "NULL"} {
            incr removed [remove_tree $branch]
            foreach iterm [$branch getITerms] {
                if {[$iterm getInst] eq $buffer} continue
                $iterm disconnect
                $iterm connect $net
            }
            odb::dbNet_destroy $branch
        }
        odb::dbInst_destroy $buffer
        incr removed
    }
    return $removed
}
