source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set out $::env(HANDOFF_DIR)
set name $::env(DESIGN_NAME)
set view $::env(HANDOFF_VIEW)

# ABSTRACT
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $out/$name.lef
    exit
}

set corner $::env(CORNERS)
if {$view ne "timing"} {
    error "unknown hand-off view $view"
}

# CONSTRAINTS
# The mode's constraints are read as they stand, less the driving cells, which would otherwise be
# counted into every arc of the view.
set library $::env(HANDOFF_LIBRARY)
set source [open $::env(HANDOFF_SDC)]
set view_sdc $out/$library.sdc
set sink [open $view_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $sink $line
    }
}
close $source
close $sink
set ::clock_tree_built 1
read_sdc $view_sdc
file delete $view_sdc

# HELD TEST PINS
# A pin that the mode holds by case analysis has no arcs in the view, so the view check is told
# which ones are held.
set held [open $out/$library.held w]
foreach port {scan_en test_mode scan_clk scan_in[0] scan_out[0]} {
    puts $held "$port [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]"
}
close $held

# TIMING VIEW
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name $library $out/$library.lib
report_checks -path_delay min_max -format end
