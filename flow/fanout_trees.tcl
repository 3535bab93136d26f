# TEST AND RESET NETS
# scan_en and the reset nets reach thousands of scan enables and reset pins. Placement repair buffers
# such a net as a chain (scan_en 22 deep with 1,442 cells in run R6), so each net with more loads
# than FANOUT_LIMIT, all but at most FANOUT_LIMIT of them pins named in FANOUT_TREE_PINS, is built
# here as a balanced tree by location instead. The buffers and the nets that they drive are
# dont_touch. The timing-driven placement that follows removes every other buffer, and its repair,
# which runs on rough positions, put a buffer under a third of the leaves in a trial.
set block [ord::get_db_block]
set db [ord::get_db]
set limit $::env(FANOUT_LIMIT)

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

# NETS
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] <= $limit} {
        continue
    }
    set others [lmap iterm $loads {if {[[$iterm getMTerm] getName] ni $::env(FANOUT_TREE_PINS)} {set iterm} else continue}]
    if {[llength $others] <= $limit} {
        lappend nets $net $loads
    }
}

# TREES
# Buffers are added level by level from the loads up, each at the middle of its group. A group of
# one load passes up to the next level unbuffered. An input port gets a single buffer at the top,
# which stands for the port buffer that the clock tree stage would otherwise put in.
set count 0
set buffers {}
foreach {net loads} $nets {
    set items [lmap iterm $loads {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]
    set top [expr {[llength [$net getBTerms]] ? 1 : $limit}]
    set level 0
    set added 0
    while {[llength $items] > $top} {
        set master [$db findMaster [lindex $::env(FANOUT_TREE_CELLS) [expr {min($level, [llength $::env(FANOUT_TREE_CELLS)] - 1)}]]]
        set next {}
        foreach group [location_groups $items $limit] {
            if {[llength $group] == 1} {
                lappend next [lindex $group 0]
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
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend buffers $buffer
            lappend next [list [$buffer findITerm A] $x $y]
            incr added
        }
        set items $next
        incr level
    }
    puts "Fanout trees: [$net getName], [llength $loads] loads under $added buffers in $level levels"
}

foreach buffer $buffers {
    $buffer setDoNotTouch 1
    [[$buffer getFirstOutput] getNet] setDoNotTouch 1
}
global_connect
