package require json

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
            RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set reports $::env(POWER_REPORTS)
file mkdir $reports

# Activity and parasitics must each cover this share of their objects to count as read.
set min_annotated 0.95

proc fail {message} {
    puts "power: $message"
    puts "POWER FAIL"
    exit 1
}

proc add {name key value} {
    upvar $name table
    if {[dict exists $table $key]} {
        set value [expr {[dict get $table $key] + $value}]
    }
    dict set table $key $value
}

proc lookup {table key} {
    if {[dict exists $table $key]} {
        return [dict get $table $key]
    }
    return 0.0
}

proc read_report {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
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

    # UNANNOTATED DRIVERS
    # A driver whose net reaches no pin or port has no wire, so the SPEF has nothing to give it. Its
    # net power is then nil with or without parasitics, and an open SRAM output counts as macro power.
    # Any other unannotated driver is listed as loaded, because its net power is missing.
    report_parasitic_annotation -report_unannotated > $reports/unannotated.txt
    set classes {}
    set listed 0
    foreach line [split [read_report $reports/unannotated.txt] "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        incr listed
        set pin [get_pins $name]
        set net [get_nets -quiet -of_objects $pin]
        set loads 0
        if {[llength $net]} {
            set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                             [llength [get_ports -quiet -of_objects $net]]}]
        }
        set macro [string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]
        if {$loads > 0} {
            set class "loaded drivers"
        } elseif {$macro} {
            set class "open SRAM outputs"
        } else {
            set class "open cell outputs"
        }
        regsub {\[\d+\]$} $name {} bus
        dict lappend classes $class $bus
    }
    if {$listed != $missing} {
        fail "the annotation report lists $listed of its $missing unannotated drivers"
    }
}
puts "power: typical corner, 1.20 V and 25 C, parasitics: $parasitics"
if {[info exists classes]} {
    foreach class {"open SRAM outputs" "open cell outputs" "loaded drivers"} {
        set members [expr {[dict exists $classes $class] ? [dict get $classes $class] : {}}]
        set buses {}
        foreach bus [lsort -unique $members] {
            lappend buses "$bus [llength [lsearch -all -exact $members $bus]]"
        }
        puts "power: unannotated $class: [llength $members] ([join $buses {, }])"
    }
}

# CLOCK SOURCES
# Each flop is charged to the cell that drives its clock, found through any buffers or inverters of
# the clock tree: a clock gate, a clock mux or a port.
set sources {}
set flops {}
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set flop [get_cells -of_objects $clock_pin]
    if {[string match RM_* [get_property $flop ref_name]]} {
        continue
    }
    set flop [get_full_name $flop]
    set pin $clock_pin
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
    dict set flops $flop $source
    dict lappend sources $source $flop
}

# RUNS
# An activity stays on every pin that the next activity does not name, so all pins and inputs are
# cleared before each run. Output and clock ports keep theirs, which does not count, because power
# is taken from the cells' own pins.
set scope power_top/tb/dut
set cells [get_cells -filter "ref_name !~ RM_*"]
set pins [get_pins -hierarchical *]
foreach run {workload idle} {
    set activity $::env(POWER_[string toupper $run]_ACTIVITY)
    if {![file readable $activity]} {
        fail "no $run activity $activity"
    }
    unset_power_activity -pins $pins
    unset_power_activity -input_ports [all_inputs -no_clocks]
    read_vcd -scope $scope $activity
    report_activity_annotation > $reports/${run}_annotation.txt
    set annotation [read_report $reports/${run}_annotation.txt]
    set annotated 0
    if {[regexp -line {^vcd\s+(\d+)} $annotation -> count]} {
        set annotated $count
    }
    set total 0
    foreach {- count} [regexp -all -inline -line {^\S+\s+(\d+)\s*$} $annotation] {
        incr total $count
    }
    if {$total == 0 || $annotated < $min_annotated * $total} {
        fail "$run activity annotates $annotated of $total pins from [file tail $activity]"
    }
    puts [format "power: %s activity annotates %d of %d pins (%.1f%%)" $run $annotated $total \
              [expr {100.0 * $annotated / $total}]]

    report_power -digits 4 > $reports/$run.txt
    report_power -format json > $reports/$run.json
    set groups [json::json2dict [read_report $reports/$run.json]]
    set total_w [dict get $groups Total total]
    set macro_w [dict get $groups Macro total]
    dict set power $run total $total_w
    dict set power $run macro $macro_w
    dict set power $run cells [expr {$total_w - $macro_w}]
    dict set power $run clock [dict get $groups Clock total]

    # Instances come sorted by power, highest first.
    report_power -instances $cells -digits 4 > $reports/${run}_instances.txt
    set units {}
    set by_source {}
    set top {}
    foreach line [split [read_report $reports/${run}_instances.txt] "\n"] {
        if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]]} {
            continue
        }
        lassign $line - - - instance_w name
        if {[llength $top] < 5} {
            lappend top [list $name [get_property [get_cells $name] ref_name] $instance_w]
        }
        set unit "unnamed logic"
        if {[regexp {^(u_[a-z_]+)\.} $name -> prefix]} {
            set unit $prefix
        }
        add units $unit $instance_w
        if {[dict exists $flops $name]} {
            add by_source [dict get $flops $name] $instance_w
        }
    }
    dict set power $run units $units
    dict set power $run sources $by_source
    dict set power $run top $top
}

# SUMMARY
set mw 1e3
set summary [open $reports/summary.txt w]
foreach channel [list stdout $summary] {
    puts $channel [format "%-10s %10s %10s %12s %10s %8s" run total_mW macro_mW std_cell_mW clock_mW clock_%]
    foreach run {workload idle} {
        set cells_w [dict get $power $run cells]
        puts $channel [format "%-10s %10.3f %10.3f %12.3f %10.3f %8.1f" $run \
                           [expr {$mw * [dict get $power $run total]}] [expr {$mw * [dict get $power $run macro]}] \
                           [expr {$mw * $cells_w}] [expr {$mw * [dict get $power $run clock]}] \
                           [expr {100.0 * [dict get $power $run clock] / $cells_w}]]
    }

    puts $channel "\nstandard-cell power by unit (mW)"
    set idle_units [dict get $power idle units]
    set workload_units [dict get $power workload units]
    foreach unit [lsort [dict keys $workload_units]] {
        puts $channel [format "  %-16s idle %8.3f  workload %8.3f" $unit \
                           [expr {$mw * [lookup $idle_units $unit]}] [expr {$mw * [lookup $workload_units $unit]}]]
    }

    puts $channel "\nflop power by clock source (mW)"
    set idle_sources [dict get $power idle sources]
    set workload_sources [dict get $power workload sources]
    foreach source [lsort [dict keys $sources]] {
        puts $channel [format "  %-32s %5d flops  idle %8.3f  workload %8.3f" $source \
                           [llength [dict get $sources $source]] [expr {$mw * [lookup $idle_sources $source]}] \
                           [expr {$mw * [lookup $workload_sources $source]}]]
    }

    puts $channel "\nhighest standard-cell consumers in idle (mW)"
    foreach entry [dict get $power idle top] {
        lassign $entry name cell instance_w
        puts $channel [format "  %-44s %-16s %8.4f" $name $cell [expr {$mw * $instance_w}]]
    }
}
close $summary

# RATIO
# Macros are left out: the limit is on standard-cell power.
set workload_w [dict get $power workload cells]
set idle_w [dict get $power idle cells]
if {$workload_w <= 0.0} {
    fail "no standard-cell power in the workload run"
}
set ratio [expr {$idle_w / $workload_w}]
set limit $::env(POWER_IDLE_LIMIT)
puts [format "\npower: idle %.3f mW, workload %.3f mW of standard-cell power, ratio %.1f%% (limit %.0f%%)" \
          [expr {$mw * $idle_w}] [expr {$mw * $workload_w}] [expr {100.0 * $ratio}] [expr {100.0 * $limit}]]
if {$ratio > $limit} {
    fail "idle standard-cell power is above the limit"
}
puts "POWER PASS"
