source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/constraints_after_tree.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# Each corner reads the parasitics extracted from the routed layout for that corner. Nets that the
# repair adds or changes are estimated from their global routes.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_$corner)
}

proc eco_report {stage} {
    puts [format "ECO %s: setup %.4f ns (slow), hold %.4f ns (fast), hold %.4f ns (slow)" $stage \
        [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay min -corner fast -group_path_count 5 -format end
}

eco_report before

# STARTING POINT
# The cells and their places are noted, so that only the nets of new, moved or resized cells lose
# their wires.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
}

remove_fillers
global_route -start_incremental

# REPAIR
# Slew, capacitance and fanout are repaired on violating nets alone, then setup up to its margin,
# then hold up to the margin at both corners. Repair before routing times long nets from estimates,
# and on the routed layout some of them came out 0.4 ns slower, so setup is repaired here once more
# on the extracted wires.
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 {*}$::env(ECO_HOLD_TOOL_ARGS)
detailed_placement

# TOUCHED NETS
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name]} {
        if {[dict get $before $name] eq $now} {
            continue
        }
        incr changed
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
set removed 0
dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO changes: $added cells added, $changed moved or resized, $removed removed, [dict size $touched] nets rerouted"

global_route -end_incremental

# ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
    utl::error FLW 930 "The ECO left unrouted nets."
}

filler_placement $::env(FILL_CELLS)
global_connect

# RESULT
# Only the changed nets are estimated here. The final report extracts the whole layout again.
eco_report after
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
