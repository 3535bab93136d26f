# TEST AND RESET NETS
# The repair during the timing-driven placement buffers a net with thousands of loads as a chain
# (scan_en 22 deep with 1,442 cells in run R6). Each net with more loads than FANOUT_LIMIT, nine in
# ten of them pins named in FANOUT_TREE_PINS, loses the buffers and inverters of that repair here
# and is built again as a balanced tree by location. The trees and their nets are dont_touch, so
# that later repair neither strips nor rebuffers them.
set block [ord::get_db_block]
set db [ord::get_db]
set limit $::env(FANOUT_LIMIT)

proc repair_cell {inst} {
    expr {[regexp {^(rebuffer|split|fanout|load_slew|max_cap|wire)\d+$} [$inst getName]] &&
          [regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]}
}

# Each load of the repair's cells below a net, with the number of inverters on its way mod 2.
proc repair_loads {net parity} {
    upvar cells cells
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[repair_cell $inst]} {
            lappend cells $inst
            set inverted [expr {[string match *inv* [[$inst getMaster] getName]] ? 1 - $parity : $parity}]
            lappend loads {*}[repair_loads [[$inst getFirstOutput] getNet] $inverted]
        } else {
            lappend loads [list $iterm $parity]
        }
    }
    return $loads
}

# Loads are cut in two along the longer side of their box, the first part a whole number of groups,
# until each group is small enough for one buffer.
proc location_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {$size * (([llength $items] + 2 * $size - 1) / (2 * $size))}]
    concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [location_groups [lrange $sorted $half end] $size]
}

proc place_at_middle {inst items} {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double([llength $items]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double([llength $items]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    list $x $y
}

# NETS
set nets {}
foreach net [$block getNets] {
    set drivers [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength $drivers] != 1 || [repair_cell [[lindex $drivers 0] getInst]]} {
        continue
    }
    set cells {}
    set loads [repair_loads $net 0]
    if {[llength [concat {*}[lmap inst $cells {[[$inst getFirstOutput] getNet] getBTerms}]]]} {
        continue
    }
    set others [lmap load $loads {if {[[[lindex $load 0] getMTerm] getName] ni $::env(FANOUT_TREE_PINS)} {set load} else continue}]
    if {[llength $loads] > $limit && 10 * [llength $others] <= [llength $loads]} {
        lappend nets $net $loads $cells
    }
}

# TREES
# Loads that the repair drove through an odd number of inverters hang on an inverter of their own.
# Buffers are added level by level from the loads up, each at the middle of its group, the largest
# groups first. Once the level above would stay within the limit, the remaining groups pass up
# unbuffered.
set count 0
set added_cells {}
foreach {net loads cells} $nets {
    set outputs [lmap inst $cells {[$inst getFirstOutput] getNet}]
    foreach inst $cells {
        odb::dbInst_destroy $inst
    }
    foreach output $outputs {
        odb::dbNet_destroy $output
    }

    set added 0
    set depth 0
    foreach parity {0 1} {
        set items {}
        foreach load $loads {
            if {[lindex $load 1] == $parity} {
                set iterm [lindex $load 0]
                lappend items [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
            }
        }
        if {![llength $items]} {
            continue
        }
        set root $net
        if {$parity} {
            set inverter [odb::dbInst_create $block [$db findMaster $::env(FANOUT_TREE_INVERTER)] fanout_tree[incr count]]
            set root [odb::dbNet_create $block fanout_tree${count}_out]
            [$inverter findITerm A] connect $net
            [$inverter findITerm Y] connect $root
            place_at_middle $inverter $items
            lappend added_cells $inverter
            incr added
        }
        foreach item $items {
            set iterm [lindex $item 0]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $root
        }

        set level 0
        while {[llength $items] > $limit} {
            set master [$db findMaster [lindex $::env(FANOUT_TREE_CELLS) [expr {min($level, [llength $::env(FANOUT_TREE_CELLS)] - 1)}]]]
            set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [location_groups $items $limit]]
            set driven [llength $items]
            set next {}
            foreach group $groups {
                if {[llength $group] == 1 || $driven <= $limit} {
                    lappend next {*}$group
                    continue
                }
                set name fanout_tree[incr count]
                set buffer [odb::dbInst_create $block $master $name]
                set output [odb::dbNet_create $block ${name}_out]
                foreach item $group {
                    set iterm [lindex $item 0]
                    $iterm disconnect
                    $iterm connect $output
                }
                [$buffer findITerm A] connect $root
                [$buffer findITerm X] connect $output
                lappend next [list [$buffer findITerm A] {*}[place_at_middle $buffer $group]]
                lappend added_cells $buffer
                incr driven [expr {1 - [llength $group]}]
                incr added
            }
            set items $next
            incr level
        }
        set depth [expr {max($depth, $level + $parity)}]
    }
    puts "Fanout trees: [$net getName], [llength $loads] loads, [llength $cells] repair cells replaced by $added in $depth levels"
}

foreach inst $added_cells {
    $inst setDoNotTouch 1
    [[$inst getFirstOutput] getNet] setDoNotTouch 1
}
global_connect
