# SYNTHESIS BUFFERS
# Placement strips the buffers of synthesis before it repairs the netlist for the layout, so they are
# taken out here, ahead of the tie repair and the area count.
remove_buffers

# AREA AT THE FIXED OUTLINE
# The outline is an input from RTL freeze on. The count below only reports the utilization that the
# netlist gives inside it, with each flop at its scan twin's area and one tie cell for each tie pin.
source $::env(FLOW_DIR)/scan_cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_allowance 0.0
set scan_count 0
set tie_allowance 0.0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]

    if {[string match sg13g2_tie* [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
                set tie_allowance [expr {$tie_allowance + max(0, $loads - 1) * $area}]
            }
        }
    }

    set twin [scan_twin $inst]
    if {$twin ne ""} {
        set twin_master [$db findMaster $twin]
        set twin_area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
        set scan_allowance [expr {$scan_allowance + $twin_area - $area}]
        incr scan_count
    }
}

lassign $::env(CORE_AREA) core_llx core_lly core_urx core_ury
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set cell_area [expr {$cell_area + $tie_allowance}]
puts [format "Floorplan: cells %.0f um2 with %.0f um2 of ties, scan allowance %.0f um2 for %d flops, macros %.0f um2" \
    $cell_area $tie_allowance $scan_allowance $scan_count $macro_area]
puts [format "Floorplan: fixed core %.2f x %.2f um at %.1f%%" [expr {$core_urx - $core_llx}] \
    [expr {$core_ury - $core_lly}] [expr {100.0 * ($cell_area + $scan_allowance + $macro_area) / $core_area}]]
