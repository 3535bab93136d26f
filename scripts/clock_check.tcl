set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
            RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set reports $::env(CLOCK_REPORTS)
file mkdir $reports
set started [clock seconds]

proc fail {message} {
    puts "clock: $message"
    puts "CLOCK FAIL"
    exit 1
}

# {clock {early late}} of the rising clock edges that reach the pin as a rise. A clock whose rising
# edge arrives only as a fall is listed with an empty time.
proc rise_arrivals {pin} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set found {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![regexp {^\((\S+) ([\^v])\) r (\S+) f (\S+)$} $line -> clock edge rise fall]} {
            fail "unparsed arrival at [get_full_name $pin]: $line"
        }
        if {$edge ne "^"} {
            continue
        }
        if {[regexp {^(-?[0-9.]+):(-?[0-9.]+)$} $rise -> early late]} {
            dict set found $clock [list $early $late]
        } else {
            dict set found $clock {}
        }
    }
    return $found
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# CORNER
# The platform has one set of extraction rules, at nominal RC. Max and min RC scale every
# resistance and capacitance by 11%, about as far from nominal as the sign-off RC corners lie. The
# SRAMs' fast view is at -55 C, the nearest that the kit has to the cells' -40 C.
set corner $::env(CLOCK_CORNER)
switch $corner {
    slow {
        set cell_view slow_1p08V_125C
        set sram_view slow_1p08V_125C
        set rc_scale 1.11
        set corner_text "1.08 V, 125 C, max RC"
    }
    typ {
        set cell_view typ_1p20V_25C
        set sram_view typ_1p20V_25C
        set rc_scale 1.0
        set corner_text "1.20 V, 25 C, nominal RC"
    }
    fast {
        set cell_view fast_1p32V_m40C
        set sram_view fast_1p32V_m55C
        set rc_scale 0.89
        set corner_text "1.32 V, -40 C, min RC"
    }
    default {
        fail "unknown corner $corner"
    }
}
puts "clock: $corner corner ($corner_text), mode $::env(CLOCK_MODE)"

# LIBRARIES AND LAYOUT
set def $::env(CLOCK_DEF)
if {[catch {
    read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
    foreach macro $macros {
        read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_view.lib
    }
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    read_def $def
} message]} {
    fail "cannot read the libraries or $def: $message"
}

# PARASITICS
# The timer takes extracted parasitics only from a SPEF, so the extraction is written out and read
# back.
set spef $::env(CLOCK_SPEF)
if {$spef eq ""} {
    set spef $reports/$corner.spef
    if {[catch {
        source $platform/setRC.tcl
        define_process_corner -ext_model_index 0 nominal
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        adjust_rc -res_factor $rc_scale -cc_factor $rc_scale -gndc_factor $rc_scale
        write_spef $spef
    } message]} {
        fail "extraction from $def failed: $message"
    }
    puts "clock: parasitics extracted from [file tail $def], resistance and capacitance times $rc_scale"
} else {
    puts "clock: parasitics read from $spef"
}
if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
}

# CONSTRAINTS
# The constraints count port budgets from the built tree only when ::clock_tree_built is set.
set sdc $::env(CLOCK_SDC)
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
# The early and late derates of the constraints take effect, with the pessimism of common clock
# paths removed, only under on-chip variation.
set_operating_conditions -analysis_type on_chip_variation

set clocks $::env(CLOCK_CLOCKS)
foreach name $clocks {
    if {[llength [get_clocks -quiet $name]] != 1} {
        fail "no clock $name in [file tail $sdc]"
    }
}

# CLOCK NETS ANNOTATED
# Only drivers in a clock tree must carry parasitics. Unused SRAM outputs and unread inputs have
# none.
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set sources [get_full_name $source] [get_name $clock]
    }
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[dict exists $sources $name] || ([llength $pin] && [llength [get_property $pin clocks]])} {
        puts "clock: clock driver $name has no parasitics"
        incr bare
    }
}
if {$bare} {
    fail "$bare clock drivers have no parasitics in [file tail $spef]"
}

# CLOCK PORTS
set block [ord::get_db_block]
set microns [$block getDefUnits]
foreach name $clocks {
    set port [get_ports -quiet [get_full_name [get_property [get_clocks $name] sources]]]
    if {[llength $port] != 1} {
        fail "clock $name does not start at one port"
    }
    set at [rise_arrivals $port]
    if {![dict exists $at $name] || [dict get $at $name] eq ""} {
        fail "no arrival of $name at its port"
    }
    dict set port_late $name [lindex [dict get $at $name] 1]
    dict set port_place $name [center [[sta::sta_to_db_port $port] getBBox]]
}

# SINKS
# Every register and SRAM that the kit offers here takes the rising clock edge, so a sink's
# insertion delay is the late arrival of that edge as a rise at its clock pin, less the same at the
# clock port. The late arrival includes the constraints' 5% derate.
set registers [all_registers -edge_triggered -clock_pins]
if {![llength $registers]} {
    fail "no register clock pins in [file tail $def]"
}
set register_pins {}
set register_cells {}
foreach pin $registers {
    dict set register_pins [get_full_name $pin] 1
    dict set register_cells [get_full_name [get_cells -of_objects $pin]] 1
}

# TREES
# Where one clock reaches the flops through several muxes, as scan_clk does in shift, each sink
# belongs to the tree of the mux whose output it hangs on. The trees are traced forward from each
# mux output through every cell but a register, so buffers and clock gates are passed and names
# play no part. A tree is named after the first instance in its mux's name.
set trees {}
set tree_of {}
set tree_of_cell {}
foreach mux $::env(CLOCK_TREES) {
    set cell [get_cells -quiet $mux]
    set root [get_pins -quiet -of_objects $cell -filter "direction==output"]
    if {[llength $cell] != 1 || [llength $root] != 1} {
        fail "no tree mux $mux with one output"
    }
    set tree [lindex [split $mux .] 0]
    lappend trees $tree
    set queue [list $root]
    set passed {}
    while {[llength $queue]} {
        set queue [lassign $queue driver]
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction==input"] {
            set name [get_full_name $load]
            set owner [get_full_name [get_cells -of_objects $load]]
            if {[dict exists $register_pins $name]} {
                if {[dict exists $tree_of $name] && [dict get $tree_of $name] ne $tree} {
                    fail "$name hangs on both [dict get $tree_of $name] and $tree"
                }
                dict set tree_of $name $tree
                dict set tree_of_cell $owner $tree
                continue
            }
            if {[dict exists $register_cells $owner] || [dict exists $passed $owner]} {
                continue
            }
            dict set passed $owner 1
            lappend queue {*}[get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction==output"]
        }
    }
}
if {[llength $trees] && [llength $clocks] != 1} {
    fail "trees are traced for one clock, not for $clocks"
}
set groups [expr {[llength $trees] ? $trees : $clocks}]

set unclocked {}
set unreached {}
set off_tree {}
set all_sinks {}
foreach group $groups {
    dict set sinks $group {}
}
foreach pin $registers {
    set at [rise_arrivals $pin]
    if {![dict size $at]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set cell [get_cells -of_objects $pin]
    set kind [expr {[get_property $cell is_memory] || [get_property $cell is_macro] ? "macro" : "flop"}]
    foreach name $clocks {
        if {![dict exists $at $name]} {
            continue
        }
        if {[dict get $at $name] eq ""} {
            lappend unreached "[get_full_name $pin] ($name)"
            continue
        }
        lassign [dict get $at $name] early late
        lassign [dict get $port_place $name] port_x port_y
        lassign [center [[sta::sta_to_db_pin $pin] getBBox]] x y
        set distance [expr {(abs($x - $port_x) + abs($y - $port_y)) / $microns / 1000.0}]
        set sink [list [expr {$late - [dict get $port_late $name]}] [expr {$early - [dict get $port_late $name]}] \
                      $distance $kind [get_full_name $pin]]
        if {![llength $trees]} {
            dict lappend sinks $name $sink
            continue
        }

        # A sink off every tree still counts in the clock's own domain.
        lappend all_sinks $sink
        if {![dict exists $tree_of [get_full_name $pin]]} {
            lappend off_tree [get_full_name $pin]
            continue
        }
        dict lappend sinks [dict get $tree_of [get_full_name $pin]] $sink
    }
}

# JUDGEMENT
# Each clock pin is held to both limits. Where one clock feeds several trees, all its sinks form one
# domain, so the clock's own row judges them together and each tree keeps a row to show where a miss
# lies.
set max_insertion $::env(CLOCK_MAX_INSERTION_NS)
set max_skew $::env(CLOCK_MAX_SKEW_NS)
if {![string is double -strict $max_insertion] || ![string is double -strict $max_skew]} {
    fail "insertion limit '$max_insertion' or skew limit '$max_skew' is not a number"
}
if {[llength $trees]} {
    puts "clock: $clocks sinks grouped by tree, insertion from the $clocks port, the $clocks row over all its sinks"
    set heading tree
} else {
    set heading clock
}
set width [tcl::mathfunc::max 9 {*}[lmap group [concat $groups $clocks] {string length $group}]]
set row "%-${width}s %6s %6s %6s %8s %8s %8s %8s  %s"
puts [format "clock: limits %.3f ns insertion, %.3f ns skew" $max_insertion $max_skew]
puts [format $row $heading sinks flops macros "min ns" "max ns" "mean ns" "skew ns" verdict]

# Prints the row of one group of sinks and writes its sink list, latest first. Returns the verdict
# line with the earliest and latest insertion, which are empty when the group has no sinks.
proc judge {group label group_sinks} {
    set width $::width
    set ranked [lsort -real -decreasing -index 0 $group_sinks]
    set count [llength $ranked]
    if {!$count} {
        puts [format $::row $group 0 - - - - - - FAIL]
        return [list "clock: $label FAIL: no sinks" {} {}]
    }
    set macro_count [llength [lsearch -all -index 3 $ranked macro]]
    set latest [lindex $ranked 0 0]
    set earliest [lindex $ranked end 0]
    set total 0.0
    foreach sink $ranked {
        set total [expr {$total + [lindex $sink 0]}]
    }
    set skew [expr {$latest - $earliest}]
    set reasons {}
    if {$latest > $::max_insertion} {
        lappend reasons [format "insertion %.3f ns over %.3f" $latest $::max_insertion]
    }
    if {$skew > $::max_skew} {
        lappend reasons [format "skew %.3f ns over %.3f" $skew $::max_skew]
    }
    set verdict [expr {[llength $reasons] ? "FAIL" : "PASS"}]
    puts [format "%-${width}s %6d %6d %6d %8.3f %8.3f %8.3f %8.3f  %s" $group $count \
              [expr {$count - $macro_count}] $macro_count $earliest $latest [expr {$total / $count}] $skew $verdict]

    set report [open $::reports/$group.tsv w]
    puts $report "insertion_ns\tearly_ns\tdistance_mm\tkind\tpin"
    foreach sink $ranked {
        puts $report [format "%.4f\t%.4f\t%.3f\t%s\t%s" {*}$sink]
    }
    close $report

    if {[llength $reasons]} {
        return [list "clock: $label FAIL: [join $reasons {, }]" $earliest $latest]
    }
    list "clock: $label PASS" $earliest $latest
}

set verdicts {}
foreach group $groups {
    set label [expr {[llength $trees] ? "$clocks in $group" : $group}]
    lassign [judge $group $label [dict get $sinks $group]] verdict earliest latest
    lappend verdicts $verdict
    if {$earliest ne ""} {
        dict set bounds $group [list $earliest $latest]
    }
}
if {[llength $trees]} {
    lappend verdicts [lindex [judge $clocks $clocks $all_sinks] 0]
}
set failed [llength [lsearch -all -glob $verdicts "* FAIL*"]]

# BETWEEN TREES
# A path from one tree to another sees the later tree's sinks against the earlier tree's, so each
# entry is the latest insertion of the column's tree less the earliest of the row's. The table is
# not judged on its own, because the skew in the clock's own row already covers every pair of trees.
if {[llength $trees] > 1} {
    set spread {}
    puts "clock: $clocks between trees, latest sink of the column less earliest sink of the row (ns)"
    puts [format "%-${width}s" from][join [lmap tree $trees {format " %${width}s" $tree}] ""]
    foreach from $trees {
        set line [format "%-${width}s" $from]
        foreach to $trees {
            if {$from eq $to || ![dict exists $bounds $from] || ![dict exists $bounds $to]} {
                append line [format " %${width}s" -]
                continue
            }
            set difference [expr {[lindex [dict get $bounds $to] 1] - [lindex [dict get $bounds $from] 0]}]
            append line [format " %${width}.3f" $difference]
            if {![llength $spread] || $difference > [lindex $spread 0]} {
                set spread [list $difference $from $to]
            }
        }
        puts $line
    }
    if {![llength $spread]} {
        fail "no two trees with sinks"
    }
    lassign $spread difference from to
    puts [format "clock: %s largest difference between trees %.3f ns, earliest %s %.3f ns to latest %s %.3f ns" \
              $clocks $difference $from [lindex [dict get $bounds $from] 0] $to [lindex [dict get $bounds $to] 1]]
}

# FARTHEST, LATEST AND EARLIEST SINKS
foreach group $groups {
    set ranked [lsort -real -decreasing -index 0 [dict get $sinks $group]]
    if {![llength $ranked]} {
        continue
    }
    set farthest [lindex [lsort -real -decreasing -index 2 $ranked] 0]
    puts [format "clock: %s farthest sink %s, %.2f mm from the port, %.3f ns" \
              $group [lindex $farthest 4] [lindex $farthest 2] [lindex $farthest 0]]
    foreach sink [lrange $ranked 0 2] {
        puts [format "clock: %s latest   %.3f ns %s" $group [lindex $sink 0] [lindex $sink 4]]
    }
    foreach sink [lreverse [lrange $ranked end-2 end]] {
        puts [format "clock: %s earliest %.3f ns %s" $group [lindex $sink 0] [lindex $sink 4]]
    }
}

# Tree of a register's instance, or the clock that reaches it outside every tree
proc tree_label {cell clock} {
    if {[dict exists $::tree_of_cell $cell]} {
        return [dict get $::tree_of_cell $cell]
    }
    return [get_name $clock]
}

proc is_port {pin} {
    get_property $pin is_port
}

# {count delay buffers} of the cells on a path that pass the test, where a cell counts once its
# input and output both lie on the path
proc path_cells {end test} {
    set count 0
    set delay 0.0
    set previous ""
    set previous_arrival 0.0
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [expr {[is_port $pin] ? "" : [get_cells -of_objects $pin]}]
        if {$cell ne "" && $cell eq $previous && [get_property $pin direction] eq "output" && [$test $cell]} {
            incr count
            set delay [expr {$delay + $arrival - $previous_arrival}]
        }
        set previous $cell
        set previous_arrival $arrival
    }
    list $count $delay
}

proc is_hold_cell {cell} {
    string match hold* [get_full_name $cell]
}

proc is_added_cell {cell} {
    set name [get_full_name $cell]
    expr {![string match hold* $name] && ![dict exists $::synthesized $name]}
}

proc is_buffer_cell {cell} {
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

# HOLD PATHS
# The worst hold paths, one for each endpoint, with the cells on them that the synthesized netlist
# lacks: hold buffers, named hold*, and whatever else the layout added. Hold slack is reported
# here and judged by sign-off.
set hold_count $::env(CLOCK_HOLD_PATHS)
if {$hold_count > 0} {
    set netlist $::env(CLOCK_SYNTH_NETLIST)
    if {[catch {
        set file [open $netlist]
        set text [read $file]
        close $file
    } message]} {
        fail "cannot read the synthesized netlist: $message"
    }
    set synthesized {}
    foreach {- type name} [regexp -all -inline -line \
                               {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
        if {$type ne "module"} {
            dict set synthesized [regsub {^\\} $name ""] 1
        }
    }
    unset text
    if {![dict size $synthesized]} {
        fail "no instances in [file tail $netlist]"
    }
    puts "clock: [dict size $synthesized] instances in the synthesized netlist [file tail $netlist]"

    set ends [lrange [find_timing_paths -path_delay min -group_path_count $hold_count -endpoint_path_count 1 \
                          -sort_by_slack] 0 [expr {$hold_count - 1}]]
    if {![llength $ends]} {
        fail "no hold paths"
    }
    puts "clock: worst [llength $ends] hold paths, one for each endpoint"
    set row "%8s  %-10s %-10s %5s %8s %6s %9s  %s"
    puts [format $row "slack ns" launch capture hold "hold ns" added "added ns" "startpoint, endpoint"]
    foreach end $ends {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        foreach {pin clock side} [list $start [get_property $end startpoint_clock] launch \
                                       $finish [get_property $end endpoint_clock] capture] {
            if {[is_port $pin]} {
                set $side port
                continue
            }
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {![dict exists $synthesized $cell]} {
                fail "register $cell is not in [file tail $netlist], which must belong to this layout"
            }
            set $side [tree_label $cell $clock]
        }
        lassign [path_cells $end is_hold_cell] holds hold_delay
        lassign [path_cells $end is_added_cell] added added_delay
        puts [format "%8.3f  %-10s %-10s %5d %8.3f %6d %9.3f  %s, %s" [get_property $end slack] \
                  $launch $capture $holds $hold_delay $added $added_delay \
                  [get_full_name $start] [get_full_name $finish]]
    }
}

# SCAN ENABLE
# scan_en fans out through a buffer tree of its own. Its loads are the pins that the tree reaches
# through buffers and inverters alone.
set scan_en_checks $::env(CLOCK_SCAN_EN)
if {[llength $scan_en_checks]} {
    set port [get_ports -quiet scan_en]
    if {[llength $port] != 1} {
        fail "no scan_en port"
    }
    set loads 0
    set buffers 0
    set depth 0
    set level [get_nets -quiet [[[sta::sta_to_db_port $port] getNet] getName]]
    while {[llength $level]} {
        set next {}
        foreach net $level {
            foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
                set cell [get_cells -of_objects $load]
                if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                    incr buffers
                    lappend next {*}[get_nets -quiet -of_objects \
                                         [get_pins -quiet -of_objects $cell -filter "direction==output"]]
                } else {
                    incr loads
                }
            }
        }
        if {[llength $next]} {
            incr depth
        }
        set level $next
    }
    if {!$loads} {
        fail "scan_en reaches no loads"
    }
    puts "clock: scan_en paths, $loads loads through $buffers buffers and inverters, at most $depth deep"

    group_path -name scan_en -from $port
    set row "%-10s %10s %8s %8s %10s %7s  %s"
    puts [format $row check "arrival ns" "slack ns" "bound ns" "library ns" buffers endpoint]
    foreach kind $scan_en_checks {
        set end [lindex [find_timing_paths -path_group scan_en -path_delay $kind] 0]
        if {$end eq "" || [get_full_name [get_property $end startpoint]] ne "scan_en"} {
            fail "no scan_en path for the $kind check"
        }
        set check [$end check_role]
        set bound -
        if {[$end is_path_delay]} {
            set check "$kind delay"
            set bound [format %.3f [expr {([$end data_required_time] + [$end margin]) * 1e9}]]
        }
        lassign [path_cells $end is_buffer_cell] path_buffers -
        puts [format "%-10s %10.3f %8.3f %8s %10.3f %7d  %s" $check [expr {[$end data_arrival_time] * 1e9}] \
                  [get_property $end slack] $bound [expr {[$end margin] * 1e9}] $path_buffers \
                  [get_full_name [get_property $end endpoint]]]
    }
}

# VERDICT
if {[llength $unclocked]} {
    puts "clock: [llength $unclocked] register clock pins see no clock, first [lindex $unclocked 0]"
    lappend verdicts "clock: unclocked sinks FAIL"
    incr failed
}
if {[llength $unreached]} {
    puts "clock: [llength $unreached] sinks have no rising arrival, first [lindex $unreached 0]"
    lappend verdicts "clock: sinks without arrival FAIL"
    incr failed
}
if {[llength $off_tree]} {
    puts "clock: [llength $off_tree] $clocks sinks hang on no tree, first [lindex $off_tree 0]"
    lappend verdicts "clock: sinks off every tree FAIL"
    incr failed
}
puts [join $verdicts \n]
puts "clock: done in [expr {[clock seconds] - $started}] s"
if {$failed} {
    puts "CLOCK FAIL"
    exit 1
}
puts "CLOCK PASS"
