# SHARED TIES ON SRAM PINS
# The floorplan gives every constant pin a tie cell of its own. The repair that follows merges the
# ties of neighbouring cells again, but splits any tie that drives a pin of a hardened block back
# to one tie a pin. Here the ties of one value on the bus pins of one SRAM (the masks, the BIST
# inputs and the data of the read port) are shared by position along the pin edge, each driving up
# to TIE_MAX_FANOUT pins within TIE_SHARE_SPAN of the first pin of its group. Single-bit pins
# (enables, clocks and DLY) and ports keep a tie each.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span [expr {round($::env(TIE_SHARE_SPAN) * $dbu)}]

set pins [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
        continue
    }
    foreach iterm [$net getITerms] {
        set macro [$iterm getInst]
        if {$macro ne $inst && [[$macro getMaster] isBlock] && [string match {*\[*} [[$iterm getMTerm] getName]]} {
            lassign [$iterm getAvgXY] found x y
            dict lappend pins "[$macro getName] [[$inst getMaster] getName]" [list $inst $iterm $x $y]
        }
    }
}

# GROUPS ALONG THE EDGE
# The repair keeps a shared tie only if its net is dont_touch.
set before 0
set after 0
dict for {key members} $pins {
    set members [lsort -integer -index 2 [lsort -integer -index 3 $members]]
    set first 0
    while {$first < [llength $members]} {
        lassign [lindex $members $first] tie pin first_x first_y
        set shared [[$tie getFirstOutput] getNet]
        set last $first
        while {$last + 1 < [llength $members] && $last + 1 - $first < $::env(TIE_MAX_FANOUT)} {
            lassign [lindex $members [expr {$last + 1}]] other pin x y
            if {abs($x - $first_x) + abs($y - $first_y) > $span} {
                break
            }
            set old [$pin getNet]
            $pin disconnect
            $pin connect $shared
            odb::dbInst_destroy $other
            odb::dbNet_destroy $old
            incr last
        }
        if {$last > $first} {
            $shared setDoNotTouch 1
        }

        # The legalizer then moves the tie out of the macro halo, towards the middle of its pins.
        set group [lrange $members $first $last]
        set x [expr {round([tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap member $group {lindex $member 3}]] / double([llength $group]))}]
        $tie setLocation $x $y
        incr after
        set first [expr {$last + 1}]
    }
    incr before [llength $members]
}
puts "Ties: $before SRAM bus pins had a tie each, now share $after"
