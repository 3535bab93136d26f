# FIRST PLACEMENT
# Every pin is fixed at the floorplan, so the flow skips this placement. The chains need cell
# locations, so a quick placement without timing runs here, and the timing-driven one follows.
global_placement -density $::env(PLACE_DENSITY)

set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
# A flop belongs to the functional clock port that its clock pin reaches back through buffers,
# clock gates and muxes. scan_clk and the mux selects are passed over.
set ::clock_source_memo [dict create]

proc clock_sources {net} {
    if {[dict exists $::clock_source_memo [$net getId]]} {
        return [dict get $::clock_source_memo [$net getId]]
    }
    dict set ::clock_source_memo [$net getId] {}
    set sources {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend sources [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match *df* $cell] || [string match *dl* $cell]} {
            continue
        }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            if {[string match *gcp* $cell] && [[$input getMTerm] getName] ne "CLK"} {
                continue
            }
            lappend sources {*}[clock_sources [$input getNet]]
        }
    }
    set sources [lsort -unique $sources]
    dict set ::clock_source_memo [$net getId] $sources
    return $sources
}

proc flop_domain {inst} {
    set clock_net [[$inst findITerm CLK] getNet]
    set domains {}
    foreach source [clock_sources $clock_net] {
        if {$source in $::env(SCAN_CLOCKS)} {
            lappend domains $source
        }
    }
    if {[llength $domains] != 1} {
        utl::error FLW 910 "Scan flop [$inst getName] has clock sources {$domains}."
    }
    return [lindex $domains 0]
}

set flops [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [flop_domain $inst]
    dict lappend flops $domain $inst
    dict set domain_of [$inst getName] $domain
}

# SYNCHRONIZER FIRST STAGES
# A chain must not end on the first stage of a synchronizer, whose output may feed only the
# second stage. First stages are found as flops whose data comes from a port, a tie cell or a flop
# of another domain, through buffers at most.
proc data_source {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return port
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match sg13g2_buf* $cell]} {
            return [data_source [[$inst findITerm A] getNet]]
        }
        if {[string match sg13g2_tie* $cell]} {
            return tie
        }
        if {[string match *df* $cell]} {
            return $inst
        }
        return logic
    }
    return none
}

proc first_stage {inst domain_of} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set source [data_source $net]
    if {$source in {port tie}} {
        return 1
    }
    if {$source in {logic none}} {
        return 0
    }
    set other [$source getName]
    expr {[dict exists $domain_of $other] && [dict get $domain_of $other] ne [dict get $domain_of [$inst getName]]}
}

# RESET FLOPS
# A chain ends on a flop with a reset, so that scan_out is known after reset in functional mode.
# A flop without one has its reset pin tied high.
proc has_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    expr {[data_source $net] ne "tie"}
}

# CHAIN COUNTS
# Each domain starts with one chain, and each further chain goes to the domain whose chains are
# longest, so the longest chain is as short as the split allows.
set counts [dict create]
dict for {domain members} $flops {
    dict set counts $domain 1
}
if {[dict size $counts] > $::env(SCAN_CHAINS)} {
    utl::error FLW 911 "[dict size $counts] clock domains for $::env(SCAN_CHAINS) scan chains."
}
for {set given [dict size $counts]} {$given < $::env(SCAN_CHAINS)} {incr given} {
    set longest ""
    set longest_length 0
    dict for {domain count} $counts {
        set length [expr {([llength [dict get $flops $domain]] + $count - 1) / $count}]
        if {$length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr counts $longest
}

# ORDER BY LOCATION
# Flops are taken row band by row band, in a serpentine, and the sequence is cut into chains of
# equal length, so each chain covers one compact region.
set band [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# A net that drove only the scan output loses its driver too, if that was a tie or a buffer.
proc release_driver {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} {
        return
    }
    foreach driver $drivers {
        set cell [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $cell] || [string match sg13g2_buf* $cell]} {
            set input [$driver findITerm A]
            set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            odb::dbInst_destroy $driver
            if {$upstream ne "NULL"} {
                release_driver $upstream
            }
        }
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 912 "No port $name."
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# STITCH
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach domain $::env(SCAN_CLOCKS) {
    if {![dict exists $counts $domain]} {
        continue
    }
    set ordered [serpentine [dict get $flops $domain] $band]
    set count [dict get $counts $domain]
    set total [llength $ordered]

    # A stretch of flops without a reset, such as a table, can fill a whole chain. Its last flop is
    # then traded for the nearest flop along the serpentine that may end a chain, taken from a
    # chain that keeps another.
    set ends [lmap inst $ordered {expr {![first_stage $inst $domain_of] && [has_reset $inst]}}]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        if {[lsearch [lrange $ends $first $last] 1] >= 0} {
            continue
        }
        set best -1
        for {set index 0} {$index < $total} {incr index} {
            if {![lindex $ends $index] || ($index >= $first && $index <= $last)} {
                continue
            }
            set owner 0
            while {$index > ($owner + 1) * $total / $count - 1} {
                incr owner
            }
            set from [expr {$owner * $total / $count}]
            set to [expr {($owner + 1) * $total / $count - 1}]
            if {[llength [lsearch -all [lrange $ends $from $to] 1]] < 2} {
                continue
            }
            if {$best < 0 || abs($index - $last) < abs($best - $last)} {
                set best $index
            }
        }
        if {$best < 0} {
            utl::error FLW 913 "Scan chain [expr {$chain + $part}] has no flop with a reset that may end it."
        }
        foreach list {ordered ends} {
            set value [lindex [set $list] $best]
            set $list [lreplace [set $list] $best $best [lindex [set $list] $last]]
            set $list [lreplace [set $list] $last $last $value]
        }
    }

    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set members [lrange $ordered $first $last]

        set tail [expr {[llength $members] - 1}]
        set safe $tail
        while {$safe >= 0 && ([first_stage [lindex $members $safe] $domain_of] || ![has_reset [lindex $members $safe]])} {
            incr safe -1
        }
        if {$safe < 0} {
            utl::error FLW 913 "Scan chain $chain has no flop with a reset that may end it."
        }
        if {$safe != $tail} {
            set moved [lindex $members $safe]
            set members [lreplace $members $safe $safe]
            lappend members $moved
        }

        set previous [port_net "scan_in\[$chain\]"]
        set position 0
        foreach inst $members {
            [$inst findITerm SCD] connect $previous
            set previous [q_net $inst]
            puts $chain_file "$chain $domain $position [$inst getName]"
            incr position
        }

        # The port leaves the tie that the RTL gave it and is driven from the chain's last flop.
        set port [$block findBTerm "scan_out\[$chain\]"]
        if {$port eq "NULL"} {
            utl::error FLW 912 "No port scan_out\[$chain\]."
        }
        set tied [$port getNet]
        if {$tied ne "NULL"} {
            $port disconnect
            release_driver $tied
        }
        set out_net [odb::dbNet_create $block "scan_out_$chain"]
        $port connect $out_net
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_$chain\_buffer"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $out_net
        lassign [[lindex $members end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        puts "Scan: chain $chain in $domain, [llength $members] flops"
        incr chain
    }
}
close $chain_file
global_connect

if {[info exists ::env(DOMAIN_REGIONS)] && [llength $::env(DOMAIN_REGIONS)]} {
    source $::env(FLOW_DIR)/domain_regions.tcl
}
