set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
            RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set reports $::env(POWER_CLASSES)
file mkdir $reports

# Activity and parasitics must each cover this share of their objects to count as read.
set min_annotated 0.95

proc fail {message} {
    puts "power classes: $message"
    puts "POWER CLASSES FAIL"
    exit 1
}

proc read_report {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Every line below the header rule must carry the four figures and the instance name. The report
# escapes the brackets of bus indices, and the escapes are taken off.
proc read_instances {file expected} {
    set result {}
    set body 0
    set number 0
    foreach line [split [read_report $file] "\n"] {
        incr number
        if {!$body} {
            set body [regexp {^-+$} [string trim $line]]
            continue
        }
        if {[string trim $line] eq ""} {
            continue
        }
        set fields [regexp -inline -all {\S+} $line]
        if {[llength $fields] != 5} {
            fail "[file tail $file] line $number cannot be parsed: $line"
        }
        foreach value [lrange $fields 0 3] {
            if {![string is double -strict $value]} {
                fail "[file tail $file] line $number cannot be parsed: $line"
            }
        }
        dict set result [string map {\\\[ \[ \\\] \]} [lindex $fields 4]] [lrange $fields 0 3]
    }
    if {!$body || [dict size $result] != $expected} {
        fail "[file tail $file] lists [dict size $result] instances, $expected were reported"
    }
    return $result
}

# TYPICAL CORNER
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

# DESIGN
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_verilog $::env(POWER_NETLIST)
link_design dunmore_rpt
read_sdc $::env(POWER_SDC)

# PARASITICS
if {$::env(POWER_SPEF) eq ""} {
    set parasitics "none, net loads are pin capacitances only"
} else {
    read_spef $::env(POWER_SPEF)
    report_parasitic_annotation > $reports/parasitics.txt
    if {![regexp {Found (\d+) unannotated drivers} [read_report $reports/parasitics.txt] -> missing]} {
        fail "no parasitic annotation report"
    }
    set drivers [llength [get_pins -hierarchical -filter "direction == output"]]
    if {$missing > (1.0 - $min_annotated) * $drivers} {
        fail "$missing of $drivers drivers have no parasitics in $::env(POWER_SPEF)"
    }
    set parasitics "[file tail $::env(POWER_SPEF)], $missing of $drivers drivers unannotated"
}
puts "power classes: typical corner, 1.20 V and 25 C, parasitics: $parasitics"

# FLOPS
# Names are kept with their objects, because a name with a bus index does not match itself as a
# pattern.
set flops {}
set flop_cells {}
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $clock_pin]
    if {![string match RM_* [get_property $cell ref_name]]} {
        dict set flops [get_full_name $cell] [list $cell $clock_pin]
        lappend flop_cells $cell
    }
}

# CLOCK NETWORK
# The tree is walked from the clock ports through buffers, inverters, the clock gates' clock pins
# and the clock muxes' data pins. The functional ports go first, so that a controller's select mux
# and every cell behind it count in the link domain and not in scan_clk.
set root_gates {u_rx_gate u_fwd_gate u_replay_gate u_local_gate}
set clock_class {}
set clock_domain {}
set macro_clock {}
set strays {}
set queue {}
foreach port {rx_clk tx_clk hclk} {
    lappend queue [list [get_nets $port] $port 0]
}
set next 0
set scan_queued 0
while 1 {
    if {$next == [llength $queue]} {
        if {$scan_queued} {
            break
        }
        lappend queue [list [get_nets scan_clk] scan_clk 0]
        set scan_queued 1
    }
    lassign [lindex $queue $next] net port below
    incr next
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        set ref [get_property $cell ref_name]
        if {[string match RM_* $ref]} {
            dict set macro_clock "$name [get_property $load lib_pin_name]" $port
            continue
        }
        if {[dict exists $flops $name] || [dict exists $clock_class $name]} {
            continue
        }
        set lib_cell [get_lib_cells -of_objects $cell]
        set pin [get_property $load lib_pin_name]
        set below_out $below
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            set class [expr {$below ? "tree_below" : "tree_root"}]
        } elseif {[string match sg13g2_*lgcp_* $ref] && $pin eq "CLK"} {
            if {[regexp {^u_[a-z]+_occ\.} $name]} {
                set class tree_root
            } elseif {[lsearch -exact $root_gates [lindex [split $name .] 0]] >= 0} {
                set class tree_root
                set below_out 1
            } else {
                set class tree_below
                set below_out 1
            }
        } elseif {[string match sg13g2_mux2_* $ref] && $pin in {A0 A1}} {
            set class tree_root
        } else {
            lappend strays "[get_full_name $load] ($ref)"
            continue
        }
        dict set clock_class $name $class
        dict set clock_domain $name $port
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend queue [list [get_nets -of_objects $output] $port $below_out]
        }
    }
}
foreach stray $strays {
    puts "power classes: clock net ends at $stray, not walked further"
}
foreach gate $root_gates {
    if {![dict exists $clock_class $gate.u_gate.u_cell]} {
        fail "root gate $gate.u_gate.u_cell is not on the clock tree"
    }
}

# CLOCK SOURCES
# Each flop is charged to the cell that drives its clock, found through any buffers or inverters
# of the tree, as the power-ratio check does.
set flop_source {}
dict for {name objects} $flops {
    set pin [lindex $objects 1]
    while 1 {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] == 0} {
            set source [get_full_name [get_ports -of_objects $net]]
            break
        }
        set cell [get_cells -of_objects $driver]
        set lib_cell [get_lib_cells -of_objects $cell]
        if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
            set source [get_full_name $cell]
            break
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    dict set flop_source $name $source
}

# ENABLE MULTIPLEXERS
# A hold mux drives a flop's D pin and reads the flop's own Q, directly or through repair buffers.
set hold_muxes {}
dict for {name objects} $flops {
    set cell [lindex $objects 0]
    set q_nets {}
    set frontier [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set further {}
        foreach net $frontier {
            dict set q_nets [get_full_name $net] 1
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                set buffer [get_cells -of_objects $load]
                if {[get_property [get_lib_cells -of_objects $buffer] is_buffer]} {
                    lappend further {*}[get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
                }
            }
        }
        set frontier $further
    }
    set d_net [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == D"]]
    set driver [get_pins -of_objects $d_net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set mux [get_cells -of_objects $driver]
    set mux_name [get_full_name $mux]
    if {[dict exists $flops $mux_name] || [dict exists $clock_class $mux_name]} {
        continue
    }
    foreach input [get_pins -of_objects $mux -filter "direction == input"] {
        if {[dict exists $q_nets [get_full_name [get_nets -of_objects $input]]]} {
            dict set hold_muxes $mux_name 1
            break
        }
    }
}

# ALL CELLS
set repair_pattern {^(rebuffer|split|fanout_tree|fanout|load_slew|max_cap|max_length|wire|hold)[0-9]+$}
set port_pattern {^(input[0-9]+|output[0-9]+|[A-Za-z0-9_]+_port[0-9]*)$}
set cells [get_cells -filter "ref_name !~ RM_*"]
set table {}
foreach cell $cells {
    set name [get_full_name $cell]
    set ref [get_property $cell ref_name]
    set lib_cell [get_lib_cells -of_objects $cell]
    set buffer [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]
                      || [string match sg13g2_dlygate* $ref]}]
    if {[dict exists $clock_class $name]} {
        set class [dict get $clock_class $name]
    } elseif {[dict exists $flops $name]} {
        set class flop
    } elseif {[string match sg13g2_*lgcp_* $ref] || [string match sg13g2_*dl* $ref] && !$buffer} {
        fail "$name ($ref) is a gate or latch off the clock tree"
    } elseif {[dict exists $hold_muxes $name]} {
        set class hold_mux
    } elseif {$buffer && [regexp $port_pattern $name]} {
        set class port_buffer
    } elseif {$buffer && [regexp $repair_pattern $name]} {
        set class repair_buffer
    } else {
        set class data_logic
    }
    set unit "top level"
    if {[regexp {^(u_[a-z0-9_]+)\.} $name -> prefix]} {
        set unit $prefix
    }
    set source [expr {[dict exists $flop_source $name] ? [dict get $flop_source $name] : "-"}]
    dict set table $name [list $ref $class $unit $source]
}
puts [format "power classes: %d cells, %d flops, %d clock tree cells, %d hold muxes" \
          [llength $cells] [dict size $flops] [dict size $clock_class] [dict size $hold_muxes]]

# WORKLOAD ACTIVITY
# Pins keep an activity until another one names them, so every pin and input is cleared first.
set activity $::env(POWER_WORKLOAD_ACTIVITY)
if {![file readable $activity]} {
    fail "no workload activity $activity"
}
unset_power_activity -pins [get_pins -hierarchical *]
unset_power_activity -input_ports [all_inputs -no_clocks]
read_vcd -scope power_top/tb/dut $activity
report_activity_annotation > $reports/annotation.txt
set annotation [read_report $reports/annotation.txt]
set annotated 0
if {[regexp -line {^vcd\s+(\d+)} $annotation -> count]} {
    set annotated $count
}
set total 0
foreach {- count} [regexp -all -inline -line {^\S+\s+(\d+)\s*$} $annotation] {
    incr total $count
}
if {$total == 0 || $annotated < $min_annotated * $total} {
    fail "workload activity annotates $annotated of $total pins from [file tail $activity]"
}
puts [format "power classes: workload activity annotates %d of %d pins (%.1f%%)" $annotated $total \
          [expr {100.0 * $annotated / $total}]]

# FULL LOAD
# The group totals are read from the text report, because its JSON form keeps three digits only
# and would miss the sum by more than the tolerance.
report_power -digits 6 > $reports/design.txt
set groups {}
foreach group {Sequential Combinational Clock Macro Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" [read_report $reports/design.txt] -> watts]
        || ![string is double -strict $watts]} {
        fail "no $group line in the power report"
    }
    dict set groups $group $watts
}
set cells_w [expr {[dict get $groups Total] - [dict get $groups Macro]}]
report_power -instances $cells -digits 6 > $reports/instances.txt
set power [read_instances $reports/instances.txt [llength $cells]]

# CLOCK ALONE
# Every flop pin but the clock is held still at its own duty, and the clock pins keep the
# workload's activity. The flops' internal power in this run is what the clock alone causes.
# Duties are all read before the first pin is set, because each read after a change propagates
# the activity through the whole design again.
set clock_pins {}
set held_pins {}
dict for {name objects} $flops {
    lassign $objects cell clock_pin
    set clock_name [get_full_name $clock_pin]
    foreach pin [get_pins -of_objects $cell] {
        lassign [get_property $pin activity] density duty
        if {[get_full_name $pin] eq $clock_name} {
            lappend clock_pins $pin $density
        } else {
            lappend held_pins $pin $duty
        }
    }
}
foreach {pin duty} $held_pins {
    set_power_activity -pins $pin -density 0 -duty $duty
}
set drift 0.0
set fastest 1.0
foreach {pin density} $clock_pins {
    set now [lindex [get_property $pin activity] 0]
    set drift [expr {max($drift, abs($now - $density))}]
    set fastest [expr {max($fastest, $density)}]
}
if {$drift > 1e-9 * $fastest} {
    fail "clock pin activity moved by up to $drift transitions/s when the data pins were held"
}
report_power -instances $flop_cells -digits 6 > $reports/flops_clock_only.txt
set clock_only [read_instances $reports/flops_clock_only.txt [dict size $flops]]

# TABLE
set channel [open $reports/cells.tsv w]
puts $channel "# standard_cell_w [format %.6e $cells_w]"
puts $channel "# clock_network_w [format %.6e [dict get $groups Clock]]"
puts $channel "# macro_w [format %.6e [dict get $groups Macro]]"
puts $channel [join {instance cell class unit clock_source internal_w switching_w leakage_w total_w clock_only_internal_w clock_only_switching_w} "\t"]
dict for {name fields} $table {
    if {![dict exists $power $name]} {
        fail "$name has no line in the instance report"
    }
    set row [concat [list $name] $fields [dict get $power $name]]
    if {[dict exists $clock_only $name]} {
        lappend row {*}[lrange [dict get $clock_only $name] 0 1]
    } else {
        lappend row - -
    }
    puts $channel [join $row "\t"]
}
close $channel

# SRAM PORTS
set channel [open $reports/sram_pins.tsv w]
puts $channel [join {instance cell pin net domain} "\t"]
foreach macro [get_cells -filter "ref_name =~ RM_*"] {
    set name [get_full_name $macro]
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set pin_name [get_property $pin lib_pin_name]
        if {![regexp {^[AB]_(CLK|MEN|WEN|REN|BIST_EN)$} $pin_name]} {
            continue
        }
        set domain -
        if {[dict exists $macro_clock "$name $pin_name"]} {
            set domain [dict get $macro_clock "$name $pin_name"]
        }
        puts $channel [join [list $name [get_property $macro ref_name] $pin_name \
                                 [get_full_name [get_nets -of_objects $pin]] $domain] "\t"]
    }
}
close $channel
puts "POWER CLASSES TABLE"
