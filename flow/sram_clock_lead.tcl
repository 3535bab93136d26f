# SRAM CLOCK LEAD
# Sourced after the clock tree is built and before timing repair, with the constraints read again.
#
# A read from an SRAM takes up to 6.93 ns from its clock pin at the slow corner, and the read data
# goes straight into the capture flops of the wrapper, whose setup is 0.32 ns. With 0.25 ns of
# uncertainty that is about 7.5 ns when the tree balances the macro's clock pin against the flops,
# which misses a period of 7.407 ns, and no logic on the path can be repaired. So the clock pin of
# each SRAM read port is taken off its leaf and hung on the same tree nearer to its root, through a
# buffer (or an inverter where the tap has the other polarity), so that it leads the earliest of its
# capture flops by SRAM_CLOCK_LEAD_NS at the slow corner. The paths into the SRAM give up the same
# time, and have over a nanosecond to spare; the paths out of the capture flops keep theirs.
#
# The tap stays behind the same clock gate as before: the walk up the tree stops at the first cell
# that is not a buffer or an inverter, so the clock gating of the SRAM does not change.
#
# Only the macros named in SRAM_CLOCK_LEAD_MASTERS are moved: the 512-word macros, whose reads take
# 6.8 to 6.9 ns. The 256-word macros read in about 5.2 ns and meet the period with the tree as built,
# and moving them too would spend the domain's skew budget for nothing.
#
# SRAM_CLOCK_LEAD_NS of 0 or unset leaves the tree as it is built.

namespace eval ::sram_lead {
    variable tolerance 0.03
}

proc ::sram_lead::arrival {pin_name inverted} {
    set value [get_property [get_pins $pin_name] [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {![string is double -strict $value]} {
        utl::error FLW 950 "SRAM clock lead: no arrival at $pin_name ($value)."
    }
    return $value
}

# The clock pins of the flops that take a read port's data, through buffers and inverters that
# repair may have put on the way.
proc ::sram_lead::capture_clocks {inst port} {
    set found {}
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[string match ${port}_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend queue [list [$iterm getNet] 0]
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net depth
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set owner [$load getInst]
            set master [[$owner getMaster] getName]
            set clock [$owner findITerm CLK]
            if {$clock ne "NULL" && [regexp {^sg13g2_s?dfr} $master]} {
                dict set found [$owner getName]/CLK 1
            } elseif {$depth < 3 && [regexp {^sg13g2_(buf|inv)_} $master]} {
                set out [$owner getFirstOutput]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend queue [list [$out getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return [dict keys $found]
}

# The nets above a clock pin, nearest first: each with the polarity against the pin, the cell whose
# input it drives, and that cell's location.
proc ::sram_lead::taps {iterm} {
    set taps {}
    set net [$iterm getNet]
    set inverted 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            break
        }
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        }
        set input [$cell findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
        lappend taps [list $net $inverted $cell]
    }
    return $taps
}

# Removes a clock cell that drives nothing any more, and so on up the tree.
proc ::sram_lead::prune {net} {
    set removed 0
    while {$net ne "NULL"} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads || [llength [$net getBTerms]]} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
            break
        }
        set input [$cell findITerm A]
        set up [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        incr removed
        set net $up
    }
    return $removed
}

proc ::sram_lead::run {lead masters} {
    variable tolerance
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [$db findMaster sg13g2_buf_8]
    set inverter [$db findMaster sg13g2_inv_8]
    estimate_parasitics -placement
    set done 0
    # The list is taken first, since pruning destroys cells.
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $masters} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        foreach port {A B} {
            set clock_iterm [$inst findITerm ${port}_CLK]
            if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
                continue
            }
            set captures [capture_clocks $inst $port]
            if {![llength $captures]} {
                continue
            }
            set name [$inst getName]
            set pin $name/${port}_CLK
            set earliest [tcl::mathfunc::min {*}[lmap capture $captures { arrival $capture 0 }]]
            set before [arrival $pin 0]
            set target [expr {$earliest - $lead}]
            set leaf [$clock_iterm getNet]
            set taps [taps $clock_iterm]
            if {![llength $taps]} {
                utl::error FLW 951 "SRAM clock lead: no tree above $pin."
            }
            set label [string map {. _} $name]_${port}_lead
            set out [odb::dbNet_create $block ${label}_clk]
            $out setSigType CLOCK
            $clock_iterm disconnect
            $clock_iterm connect $out
            set levels 0
            set after $before
            set cell NULL
            set previous {}
            foreach tap $taps {
                lassign $tap net inverted below
                incr levels
                if {$cell ne "NULL"} {
                    odb::dbInst_destroy $cell
                }
                set cell [odb::dbInst_create $block [expr {$inverted ? $inverter : $buffer}] $label]
                [$cell findITerm A] connect $net
                [$cell findITerm [expr {$inverted ? "Y" : "X"}]] connect $out
                $cell setLocation {*}[$below getLocation]
                $cell setPlacementStatus PLACED
                estimate_parasitics -placement
                set after [arrival $pin 0]
                if {$after <= $target + $tolerance} {
                    break
                }
                set previous [list $tap $after]
            }

            # A tap one level up can lead by far more than the target, which the domain's skew pays
            # for (0.466 ns for 0.35 on a trial of the 135 MHz grade). The tap below is kept instead
            # where it comes nearer to the target.
            if {[llength $previous] && $after < $target - $tolerance
                && [lindex $previous 1] - $target < $target - $after} {
                lassign [lindex $previous 0] net inverted below
                incr levels -1
                odb::dbInst_destroy $cell
                set cell [odb::dbInst_create $block [expr {$inverted ? $inverter : $buffer}] $label]
                [$cell findITerm A] connect $net
                [$cell findITerm [expr {$inverted ? "Y" : "X"}]] connect $out
                $cell setLocation {*}[$below getLocation]
                $cell setPlacementStatus PLACED
                estimate_parasitics -placement
                set after [arrival $pin 0]
            }
            set pruned [prune $leaf]
            lassign [$cell getLocation] cx cy
            set box [$clock_iterm getBBox]
            set distance [expr {(abs($cx - [$box xMin]) + abs($cy - [$box yMin])) / double($dbu)}]
            set_dont_touch [get_cells $label]
            set_dont_touch [get_nets ${label}_clk]
            puts [format "SRAM clock lead: %s %d levels up through %s, %.0f um: %.3f ns to %.3f ns, earliest of %d capture flops %.3f ns, lead %.3f ns (target %.3f), %d leaf cells removed" \
                      $pin $levels [[$cell getMaster] getName] $distance $before $after [llength $captures] $earliest \
                      [expr {$earliest - $after}] $lead $pruned]
            if {$after > $target + $tolerance} {
                utl::warn FLW 952 "SRAM clock lead: $pin leads by [format %.3f [expr {$earliest - $after}]] ns, short of $lead ns, at the nearest of its taps."
            }
            incr done
        }
    }
    if {!$done} {
        utl::error FLW 953 "SRAM clock lead: no SRAM read port with capture flops."
    }
    puts "SRAM clock lead: $done read ports"
}

if {[info exists ::env(SRAM_CLOCK_LEAD_NS)] && $::env(SRAM_CLOCK_LEAD_NS) > 0} {
    ::sram_lead::run $::env(SRAM_CLOCK_LEAD_NS) $::env(SRAM_CLOCK_LEAD_MASTERS)
}
