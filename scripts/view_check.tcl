set liberty $::env(VIEW_LIBERTY)
set view [file tail $liberty]
set failures {}

proc fail {message} {
    puts "view: $message"
    puts "view: FAIL"
    exit 1
}

# HELD PINS
# One line per test pin: its name and the value at which the mode holds it (0, 1 or X for free).
set held [dict create]
if {[catch {open $::env(VIEW_HELD)} channel]} {
    fail "cannot read $::env(VIEW_HELD)"
}
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(\S+) ([01X])$} $line -> port value]} {
        fail "$::env(VIEW_HELD): cannot read \"$line\""
    }
    dict set held $port $value
}
close $channel
set test_pins {scan_in[0] scan_out[0] scan_en test_mode scan_clk}
foreach port $test_pins {
    if {![dict exists $held $port]} {
        fail "$::env(VIEW_HELD) gives no value for $port"
    }
}

# VIEW
if {[catch {read_liberty $liberty} message]} {
    fail "cannot read $liberty: $message"
}
set cells [get_lib_cells -quiet */dunmore_rpt]
if {[llength $cells] != 1} {
    fail "$view holds [llength $cells] cells named dunmore_rpt"
}
set cell [lindex $cells 0]

# ARCS
# Arcs into a pin are kept as role and related pin, with the role of a clock-to-output arc called
# output. Arcs from a pin to others are only counted, by role.
set arcs [dict create]
set related [dict create]
set count 0
foreach arc_set [$cell timing_arc_sets] {
    set from_port [$arc_set from]
    set to [[$arc_set to] name]
    set role [string map {{Reg Clk to Q} output { } _} [$arc_set role]]
    if {$from_port eq "NULL"} {
        dict lappend arcs $to $role
    } else {
        set from [$from_port name]
        dict lappend arcs $to "$role $from"
        if {$from ne $to} {
            dict lappend related "$from $role" $to
        }
    }
    incr count
}
puts "view: $view, $count arc sets"

# TEST PINS
# A pin that the mode does not hold must carry an arc, unless the mode leaves it unused.
foreach port $test_pins {
    set liberty_port [$cell find_liberty_port $port]
    if {$liberty_port eq "NULL"} {
        lappend failures "no pin $port"
        puts [format "  %-12s missing" $port]
        continue
    }
    set shown [expr {[dict exists $arcs $port] ? [lsort -unique [dict get $arcs $port]] : {}}]
    dict for {key loads} $related {
        if {[lindex $key 0] eq $port} {
            set pins [llength [lsort -unique $loads]]
            lappend shown "[lindex $key 1] to $pins [expr {$pins == 1 ? "pin" : "pins"}]"
        }
    }
    set value [dict get $held $port]
    set state [expr {$value eq "X" ? "free" : "held at $value"}]
    puts [format "  %-12s %-6s %-10s %s" $port [get_property $liberty_port direction] $state \
              [expr {[llength $shown] ? [join $shown {, }] : "no arcs"}]]
    if {$value eq "X" && ![llength $shown] && $port ni $::env(VIEW_UNUSED)} {
        lappend failures "$port is free in this mode and has no arcs"
    }
}

# REQUIRED ARCS
# Each is FROM:TO:ROLE and must stand in the view.
foreach wanted $::env(VIEW_ARCS) {
    if {![regexp {^([^:]+):([^:]+):([a-z_]+)$} $wanted -> from to role]} {
        fail "cannot read the required arc \"$wanted\""
    }
    if {!([dict exists $arcs $to] && "$role $from" in [dict get $arcs $to])} {
        lappend failures "no $role arc from $from to $to"
    }
}

# VERDICT
foreach failure $failures {
    puts "view: $failure"
}
if {[llength $failures]} {
    puts "view: FAIL"
    exit 1
}
puts "view: PASS"
