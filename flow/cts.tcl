set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# CLOCK CELLS BESIDE THEIR PORTS
# Global placement pulls the clock controllers towards scan_clk and the logic they clock, which
# left tx_clk with a wire across the die ahead of its tree. Each controller, mux and root gate is
# moved next to the port of its functional clock, and the legalizer finds it a site there. The
# cells are fixed once legal, so that neither the tree builder nor repair moves them off the port.
set inset [expr {round(6 * $dbu)}]
set placed_cells {}
set clock_cells {
    rx_clk {u_rx_occ.* u_rx_gate.*}
    tx_clk {u_tx_occ.* u_fwd_gate.* u_replay_gate.* u_local_gate.*}
    hclk {u_hclk_mux.*}
}

dict for {port patterns} $clock_cells {
    set pin [[$block findBTerm $port] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set moved 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                lappend placed_cells $inst
                incr moved
                break
            }
        }
    }
    if {!$moved} {
        utl::error FLW 930 "No clock cell matches $patterns."
    }
    puts [format "Clock cells: %d beside %s at (%.1f, %.1f)" $moved $port [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    dict set clock_place $port [list $x $y]
}

# ALWAYS-ON BRANCHES
# A controller's output feeds its root gates and every always-on flop and leaf gate of the domain.
# Built as one tree, the root gates were balanced against always-on loads up to 1.7 mm away, and
# the replay gate, 46 um from its controller, was reached through 14 inverters (0.77 ns). The
# always-on loads are moved behind a buffer of their own, so that the tree builder balances that
# branch as a whole against the gated ones.
set db [ord::get_db]
set root_gates {
    rx_clk {u_rx_gate.*}
    tx_clk {u_fwd_gate.* u_replay_gate.* u_local_gate.*}
}
foreach {port controller} {rx_clk u_rx_occ tx_clk u_tx_occ} {
    set select [$block findInst $controller.u_select.u_cell]
    if {$select eq "NULL"} {
        utl::error FLW 931 "No clock select in $controller."
    }
    set net [[$select getFirstOutput] getNet]
    set branch [odb::dbNet_create $block ${controller}_always_on]
    $branch setSigType CLOCK
    set moved 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        set root_gate 0
        if {[string match *gcp* [[$inst getMaster] getName]]} {
            foreach pattern [dict get $root_gates $port] {
                if {[string match $pattern [$inst getName]]} {
                    set root_gate 1
                }
            }
        }
        if {!$root_gate} {
            $iterm disconnect
            $iterm connect $branch
            incr moved
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] ${controller}_always_on_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation {*}[dict get $clock_place $port]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
    puts "Clock cells: $moved always-on loads of $port behind [$buffer getName]"
}

detailed_placement
foreach inst $placed_cells {
    $inst setPlacementStatus FIRM
}

# TOOL SETTINGS
if {[info exists ::env(LAYOUT_TOOL_TCL)] && $::env(LAYOUT_TOOL_TCL) ne ""} {
    source $::env(LAYOUT_TOOL_TCL)
}
