# LAYOUT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
               RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $sram/$macro.lef
}
read_def $::env(DOMAIN_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clocks $::env(DOMAIN_CLOCKS)
set test_ports $::env(DOMAIN_TEST_PORTS)
set clock_logic $::env(DOMAIN_CLOCK_LOGIC)

# CELL KINDS
proc cell_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    if {[$master getType] eq "CORE_SPACER"} {
        return fill
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
        return gate
    }
    if {[$master findMTerm CLK] ne "NULL"} {
        return flop
    }
    return logic
}

# The driver of a net is a cell pin or an input port, each given with its kind.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    return {none NULL}
}

proc inputs_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc outputs_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# CLOCK TRACE
# A clock pin reaches back to its ports through buffers, inverters, muxes and the clock input of
# gates. Every cell passed is clock logic. Only the functional clocks name a domain, so scan_clk
# and the mux selects drop out.
set clock_cells [dict create]
set clock_memo [dict create]

proc clock_sources {net} {
    global clock_memo clock_cells
    set id [$net getId]
    if {[dict exists $clock_memo $id]} {
        return [dict get $clock_memo $id]
    }
    dict set clock_memo $id {}
    set sources {}
    lassign [driver_of $net] driver_kind driver
    if {$driver_kind eq "port"} {
        lappend sources [$driver getName]
    } elseif {$driver_kind eq "pin"} {
        set inst [$driver getInst]
        set kind [cell_kind $inst]
        if {$kind in {logic gate}} {
            dict set clock_cells [$inst getName] 1
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                    continue
                }
                if {$kind eq "gate" && [[$input getMTerm] getName] ne "CLK"} {
                    continue
                }
                lappend sources {*}[clock_sources [$input getNet]]
            }
        }
    }
    set sources [lsort -unique $sources]
    dict set clock_memo $id $sources
    return $sources
}

proc clock_domain {iterm} {
    global clocks
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return {}
    }
    set domains {}
    foreach source [clock_sources [$iterm getNet]] {
        if {$source in $clocks} {
            lappend domains $source
        }
    }
    return $domains
}

# SEQUENTIAL DOMAINS
# A macro has a domain for each of its ports A and B.
set domain_of [dict create]
set macro_domains [dict create]
set unresolved {}
foreach inst [$block getInsts] {
    set kind [cell_kind $inst]
    set name [$inst getName]
    if {$kind in {flop gate}} {
        set domains [clock_domain [$inst findITerm CLK]]
        if {[llength $domains] != 1} {
            lappend unresolved "$name {$domains}"
        }
        dict set domain_of $name $domains
    } elseif {$kind eq "macro"} {
        set domains {}
        foreach port {A B} {
            set clock_pin [$inst findITerm ${port}_CLK]
            if {$clock_pin ne "NULL"} {
                dict set domain_of $name/$port [clock_domain $clock_pin]
                lappend domains {*}[dict get $domain_of $name/$port]
            }
        }
        dict set macro_domains $name [lsort -unique $domains]
    }
}
if {[llength $unresolved]} {
    puts "Flops and gates without exactly one functional clock:"
    puts [join [lrange $unresolved 0 19] \n]
    error "[llength $unresolved] flops or gates have no single clock domain"
}

# DATA DOMAINS
# A net serves the domains of the data, reset and gate-enable pins that it reaches forwards
# through logic. Scan pins are left out, because every chain shifts on scan_clk.
set serve_memo [dict create]
set source_memo [dict create]
set test_memo [dict create]

proc pin_domain {iterm} {
    global domain_of
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [cell_kind $inst] {
        flop {
            if {$pin in {SCD SCE CLK}} {
                return {}
            }
            return [dict get $domain_of [$inst getName]]
        }
        gate {
            if {$pin ne "GATE"} {
                return {}
            }
            return [dict get $domain_of [$inst getName]]
        }
        macro {
            set key [$inst getName]/[string index $pin 0]
            if {[dict exists $domain_of $key]} {
                return [dict get $domain_of $key]
            }
            return {}
        }
    }
    return {}
}

proc net_serves {net} {
    global serve_memo clock_cells
    set id [$net getId]
    if {[dict exists $serve_memo $id]} {
        return [dict get $serve_memo $id]
    }
    dict set serve_memo $id {}
    set domains {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[cell_kind $inst] ne "logic"} {
            lappend domains {*}[pin_domain $iterm]
        } elseif {![dict exists $clock_cells [$inst getName]]} {
            foreach output [outputs_of $inst] {
                lappend domains {*}[net_serves $output]
            }
        }
    }
    set domains [lsort -unique $domains]
    dict set serve_memo $id $domains
    return $domains
}

proc net_sources {net} {
    global source_memo domain_of
    set id [$net getId]
    if {[dict exists $source_memo $id]} {
        return [dict get $source_memo $id]
    }
    dict set source_memo $id {}
    set domains {}
    lassign [driver_of $net] driver_kind driver
    if {$driver_kind eq "pin"} {
        set inst [$driver getInst]
        switch [cell_kind $inst] {
            flop {
                set domains [dict get $domain_of [$inst getName]]
            }
            macro {
                set key [$inst getName]/[string index [[$driver getMTerm] getName] 0]
                if {[dict exists $domain_of $key]} {
                    set domains [dict get $domain_of $key]
                }
            }
            logic {
                foreach input [inputs_of $inst] {
                    lappend domains {*}[net_sources $input]
                }
            }
        }
    }
    set domains [lsort -unique $domains]
    dict set source_memo $id $domains
    return $domains
}

# A net is a test net when it comes from the test pins alone, through logic.
proc test_net {net} {
    global test_memo test_ports
    set id [$net getId]
    if {[dict exists $test_memo $id]} {
        return [dict get $test_memo $id]
    }
    dict set test_memo $id 0
    set result 0
    lassign [driver_of $net] driver_kind driver
    if {$driver_kind eq "port"} {
        foreach pattern $test_ports {
            if {[string match $pattern [$driver getName]]} {
                set result 1
            }
        }
    } elseif {$driver_kind eq "pin" && [cell_kind [$driver getInst]] eq "logic"} {
        set inputs [inputs_of [$driver getInst]]
        set result [expr {[llength $inputs] > 0}]
        foreach input $inputs {
            if {![test_net $input]} {
                set result 0
                break
            }
        }
    }
    dict set test_memo $id $result
    return $result
}

# CELL DOMAINS
set categories [list {*}$clocks crossing test/clock]
set members [dict create]
foreach category $categories {
    dict set members $category {}
}
set macros {}

proc category_of {inst} {
    global clock_logic clock_cells domain_of
    set name [$inst getName]
    foreach pattern $clock_logic {
        if {[string match $pattern $name]} {
            return test/clock
        }
    }
    set kind [cell_kind $inst]
    if {[dict exists $clock_cells $name] || $kind eq "gate"} {
        return test/clock
    }
    if {$kind eq "flop"} {
        return [dict get $domain_of $name]
    }
    set outputs [outputs_of $inst]
    set tests 0
    foreach output $outputs {
        incr tests [test_net $output]
    }
    if {[llength $outputs] && $tests == [llength $outputs]} {
        return test/clock
    }
    set domains {}
    foreach output $outputs {
        lappend domains {*}[net_serves $output]
    }
    if {![llength $domains]} {
        foreach output $outputs {
            lappend domains {*}[net_sources $output]
        }
    }
    set domains [lsort -unique $domains]
    switch [llength $domains] {
        0 { return test/clock }
        1 { return [lindex $domains 0] }
    }
    return crossing
}

set unplaced 0
foreach inst [$block getInsts] {
    set kind [cell_kind $inst]
    if {$kind eq "fill"} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    } elseif {$kind eq "macro"} {
        lappend macros $inst
    } else {
        dict lappend members [category_of $inst] $inst
    }
}
if {$unplaced} {
    error "$unplaced cells of $::env(DOMAIN_DEF) are not placed."
}

# SUMMARY
proc microns {value} {
    expr {double($value) / $::dbu}
}

puts [format "%-12s %7s  %-20s  %s" Domain Cells "Centroid (um)" "Bounding box (um)"]
foreach category $categories {
    set insts [dict get $members $category]
    if {![llength $insts]} {
        puts [format "%-12s %7d" $category 0]
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    lassign {inf inf -inf -inf} x0 y0 x1 y1
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set count [llength $insts]
    puts [format "%-12s %7d  (%7.1f, %7.1f)  (%.1f, %.1f) to (%.1f, %.1f)" $category $count \
        [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]] \
        [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}

puts ""
foreach inst $macros {
    puts [format "Macro %-26s %s" [$inst getName] [join [dict get $macro_domains [$inst getName]] " and "]]
}

# FARTHEST FLOPS
# Distances run along x and y, as the tree's wires do, from the pin's centre to the flop's.
puts ""
foreach clock $::env(DOMAIN_FARTHEST) {
    set pin [[$block findBTerm $clock] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    set farthest ""
    set longest -1
    foreach inst [dict get $members $clock] {
        if {[cell_kind $inst] ne "flop"} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > $longest} {
            set longest $distance
            set farthest [list [$inst getName] $x $y]
        }
    }
    if {$farthest eq ""} {
        error "No flop of $clock is placed."
    }
    lassign $farthest name x y
    puts [format "Farthest %s flop: %s at (%.1f, %.1f), %.1f um from the %s pin at (%.1f, %.1f)" \
        $clock $name [microns $x] [microns $y] [microns $longest] $clock [microns $pin_x] [microns $pin_y]]
}

# PLACEMENT LIST
# The picture is drawn from this list, in database units.
set listing [open $::env(DOMAIN_CELLS) w]
set die [$block getDieArea]
puts $listing "units $dbu"
puts $listing "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst $macros {
    set box [$inst getBBox]
    set domains [join [dict get $macro_domains [$inst getName]] ,]
    if {$domains eq ""} {
        set domains none
    }
    puts $listing "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $domains"
}
foreach category $categories {
    foreach inst [dict get $members $category] {
        set box [$inst getBBox]
        puts $listing "cell $category [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $listing
puts "Domain list: $::env(DOMAIN_CELLS)"
