source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO1_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/constraints_after_tree.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# Each corner reads the parasitics extracted from the release layout. New and rerouted nets are
# estimated from their global routes until sign-off extracts the ECO layout again.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO1_SPEF_$corner)
}

proc eco1_report {stage} {
    puts [format "ECO1 %s: setup %.4f ns (slow), hold %.4f ns (fast), hold %.4f ns (slow)" $stage \
        [worst_slack -max -corner slow] [worst_slack -min -corner fast] [worst_slack -min -corner slow]]
}

eco1_report before

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# STARTING POINT
# Every start cell is noted with its place and master. They are locked while the new cells are
# placed and kept from repair, so that only the new cells take sites.
set start [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

remove_fillers
global_route -start_incremental

# LOOK-UP
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 950 "ECO 1: no instance $name."
    }
    return $inst
}

# The database writes a bracket in a name as \[, as the netlist's escaped names need.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# A register of the released netlist, found by its RTL name as synthesis writes it.
proc find_register {name} {
    set prefix "[db_name $name]\$"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 951 "ECO 1: [llength $found] flops for the register $name."
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 952 "ECO 1: [$inst getName]/$pin is not connected."
    }
    return $net
}

# An input port as the logic reads it: after its port buffer. The port's net also reaches an
# antenna diode where the router added one.
proc port_signal {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 953 "ECO 1: no port $name."
    }
    set buffers {}
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend buffers $inst
        } elseif {![string match sg13g2_antenna* [[$inst getMaster] getName]]} {
            utl::error FLW 966 "ECO 1: the port $name reaches [$inst getName] beside its port buffer."
        }
    }
    if {[llength $buffers] != 1} {
        utl::error FLW 953 "ECO 1: the port $name has [llength $buffers] port buffers."
    }
    return [pin_net [lindex $buffers 0] X]
}

# The new registers take the instance names that synthesis gives them in the patched netlist, so
# that the equivalence check pairs them by name.
set synth_text [read [open $::env(ECO1_SYNTH_NETLIST)]]
proc synth_name {register} {
    set pattern "\\\\[string map {. \\. [ \\[ ] \\]} $register]\\\$\[A-Za-z0-9_\]+"
    set names [lsort -unique [regexp -all -inline -- $pattern $::synth_text]]
    if {[llength $names] != 1} {
        utl::error FLW 954 "ECO 1: [llength $names] flops for $register in the patched netlist."
    }
    return [db_name [string range [lindex $names 0] 1 end]]
}

# EDITS
set new_insts {}
set eco_index 0

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] [db_name $name]]
    if {$net eq "NULL"} {
        utl::error FLW 955 "ECO 1: cannot create the net $name."
    }
    return $net
}

# A new cell, its pins joined to nets as given, placed at the anchor instance for a start.
proc new_cell {master name anchor connections} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} {
        utl::error FLW 956 "ECO 1: cannot create $name ($master)."
    }
    foreach {pin net} $connections {
        join_pin [$cell findITerm $pin] $net
    }
    lassign [$anchor getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend ::new_insts $cell
    return $cell
}

proc new_gate {master anchor connections} {
    incr ::eco_index
    return [new_cell $master "eco1_gate_$::eco_index" $anchor $connections]
}

# A pin of an existing cell is moved to a new net, which a new gate drives. OLD in the gate's pins
# stands for the pin's former net.
proc insert_before {inst pin master pins output} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    incr ::eco_index
    set net [new_net "eco1_net_$::eco_index"]
    leave_pin $iterm
    join_pin $iterm $net
    set connections [list $output $net]
    foreach {gate_pin source} $pins {
        lappend connections $gate_pin [expr {$source eq "OLD" ? $old : $source}]
    }
    return [new_gate $master $inst $connections]
}

# FANOUT TREES
# A net is followed back through buffers and inverters to the root of its tree, and a tree is
# listed forward from its root with the polarity of each net.
proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc tree_root {net} {
    set inverted 0
    set depth 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_repeater [$driver getInst]]} {
            return [list $net $inverted $depth]
        }
        set inst [$driver getInst]
        if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        }
        incr depth
        set net [pin_net $inst A]
    }
}

proc tree_nets {root} {
    set nets [list $root 0 0]
    set queue [list $root 0 0]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net inverted depth]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![is_repeater $inst]} {
                continue
            }
            set output [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
            if {$output eq "NULL"} {
                continue
            }
            set polarity [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? !$inverted : $inverted}]
            lappend nets $output $polarity [expr {$depth + 1}]
            lappend queue $output $polarity [expr {$depth + 1}]
        }
    }
    return $nets
}

# The net of a tree, with a given polarity, nearest to an instance whose driver has room below the
# fanout limit of 8. New flops take their clock, reset and scan enable from such nets. A clock net
# must also lie as many repeaters below the root as the reference flop's, so that the new flop is
# balanced with it, and it must have room, since the tree keeps its cells. In a reset or scan
# enable tree whose nets are all full, the nearest net gives one of its loads to a new buffer, and
# the new flops join that. Where every clock net at the reference's depth is full, the nearest one's
# driver is copied beside it onto its input net, with its wire rule, and the copy drives the new
# flops. A net's loads are counted from its pins alone: a new cell joins its nets as it is made, so
# a net chosen for an earlier new flop already shows that flop.
proc spare_net {root inverted near {split 0} {level -1}} {
    lassign [$near getLocation] x y
    set best ""
    set nearest ""
    foreach {net polarity depth} [tree_nets $root] {
        if {$polarity != $inverted || ($level >= 0 && $depth != $level)} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
        set sinks [expr {[llength [$net getITerms]] - 1}]
        if {$sinks >= 8} {
            continue
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "" && $split && $nearest ne ""} {
        set best [split_net $nearest $near]
    }
    if {$best eq "" && $level >= 0 && $nearest ne ""} {
        set best [copy_leaf $nearest $near]
    }
    if {$best eq ""} {
        utl::error FLW 964 "ECO 1: the tree of [$root getName] has no net with room for another load."
    }
    return $best
}

proc copy_leaf {net near} {
    set driver [[net_driver $net] getInst]
    set input [pin_net $driver A]
    set sinks [expr {[llength [$input getITerms]] - 1}]
    if {$sinks >= 8} {
        utl::error FLW 967 "ECO 1: [$input getName], which drives the clock leaf [$net getName], has no room."
    }
    # The copy drives only the few new flops beside it, so it takes the four-fold buffer where the
    # leaf's own is larger: a sixteen-fold copy drew 21 uW in idle for four flops.
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind strength] && $strength > 4} {
        set master sg13g2_${kind}_4
    }
    set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
    incr ::eco_index
    set leaf [new_net "eco1_clock_leaf_$::eco_index"]
    $leaf setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
        $leaf setNonDefaultRule [$net getNonDefaultRule]
    }
    new_cell $master "eco1_clock_buffer_$::eco_index" $driver [list A $input $output $leaf]
    puts "ECO1 clock: a copy of [$driver getName] ($master) on [$input getName] drives a new leaf"
    return $leaf
}

proc split_net {net near} {
    set moved ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![is_repeater [$iterm getInst]]} {
            set moved $iterm
            break
        }
    }
    if {$moved eq ""} {
        utl::error FLW 965 "ECO 1: [$net getName] has no load to move to a new buffer."
    }
    incr ::eco_index
    set branch [new_net "eco1_branch_$::eco_index"]
    leave_pin $moved
    new_cell sg13g2_buf_2 "eco1_buffer_$::eco_index" $near [list A $net X $branch]
    join_pin $moved $branch
    puts "ECO1 split: [[$moved getInst] getName] moved from [$net getName] to a new buffer"
    return $branch
}

# The same signal as a pin of a reference instance, from the spare net nearest to that instance.
proc like_pin {reference pin} {
    lassign [tree_root [pin_net $reference $pin]] root inverted depth
    if {$pin eq "CLK"} {
        return [spare_net $root $inverted $reference 0 $depth]
    }
    return [spare_net $root $inverted $reference 1]
}

# Some tree nets are marked dont_touch by the flow, and the mark is kept.
proc join_pin {iterm net} {
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
}

proc leave_pin {iterm} {
    set net [$iterm getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $kept
}

# A scan flop beside a reference flop, with its clock and scan enable and the reset of a second
# reference. Its scan input is joined when the chains are spliced.
proc new_flop {register reference reset_reference d q} {
    return [new_cell sg13g2_sdfrbpq_1 [synth_name $register] $reference [list \
        CLK [like_pin $reference CLK] RESET_B [like_pin $reset_reference RESET_B] \
        SCE [like_pin $reference SCE] D $d Q $q]]
}

# WRITE DECODE
# COUNTER_CLEAR is word 0x09 of the register port.
set write_phase [pin_net [find_register u_regs.write_phase] Q]
foreach bit {0 1 2 3 4 5} {
    set write_addr($bit) [pin_net [find_register "u_regs.write_addr\[$bit\]"] Q]
}
set port_anchor [find_register u_regs.rx_cfg_req]
set addr_zeros [new_net eco1_write_addr_zeros]
new_gate sg13g2_nor4_1 $port_anchor [list A $write_addr(1) B $write_addr(2) C $write_addr(4) D $write_addr(5) Y $addr_zeros]
set write_clear [new_net u_regs.write_counter_clear]
new_gate sg13g2_and4_1 $port_anchor [list A $write_addr(0) B $write_addr(3) C $write_phase D $addr_zeros X $write_clear]

# CLEAR HANDSHAKES
# One per group: pending flag and request in hclk, the request's and link_hresetn's synchronizer, the
# acknowledge and the clear pulse in the link domain, and the acknowledge's synchronizer in hclk.
set new_flops {}
foreach {group bit} {rx 0 tx 1} {
    set link_anchor [find_register u_${group}_cfg.cfg_ack]
    set link_reset [find_register u_${group}_cfg.cfg_need]
    set port_reset $port_anchor
    set host_reset [spare_net [pin_net [find_register u_regs.link_hresetn] Q] 0 $link_anchor 1]

    set req [new_net u_regs.${group}_clear_req]
    set pending [new_net u_regs.${group}_clear_pending]
    set ack_first [new_net u_regs.u_${group}_clear_sync.first_stage]
    set ack_sync [new_net u_regs.u_${group}_clear_sync.q]
    set req_first [new_net "u_${group}_cfg.u_clear_sync.first_stage\[0\]"]
    set host_first [new_net "u_${group}_cfg.u_clear_sync.first_stage\[1\]"]
    set link_req [new_net "u_${group}_cfg.u_clear_sync.q\[0\]"]
    set host_live [new_net "u_${group}_cfg.u_clear_sync.q\[1\]"]
    set link_ack [new_net u_${group}_cfg.clear_ack]
    set gate_req($group) [new_net u_${group}_cfg.clear_gate_req]
    set clear_now($group) [new_net u_${group}_cfg.clear_now]

    # pending <= pending && (req || ack) || write of the bit
    # req <= !ack && (req || pending)
    set set_bit [new_net eco1_${group}_clear_set]
    new_gate sg13g2_and2_1 $port_anchor [list A $write_clear B [port_signal "hwdata\[$bit\]"] X $set_bit]
    set busy [new_net eco1_${group}_clear_busy]
    new_gate sg13g2_or2_1 $port_anchor [list A $req B $ack_sync X $busy]
    set pending_next [new_net eco1_${group}_clear_pending_next]
    new_gate sg13g2_a21o_1 $port_anchor [list A1 $pending A2 $busy B1 $set_bit X $pending_next]
    set idle [new_net eco1_${group}_clear_idle]
    new_gate sg13g2_nor2_1 $port_anchor [list A $req B $pending Y $idle]
    set req_next [new_net eco1_${group}_clear_req_next]
    new_gate sg13g2_nor2_1 $port_anchor [list A $idle B $ack_sync Y $req_next]

    lappend new_flops hclk [new_flop u_regs.${group}_clear_pending $port_anchor $port_reset $pending_next $pending]
    lappend new_flops hclk [new_flop u_regs.${group}_clear_req $port_anchor $port_reset $req_next $req]
    lappend new_flops hclk [new_flop u_regs.u_${group}_clear_sync.first_stage $port_anchor $port_reset $link_ack $ack_first]
    lappend new_flops hclk [new_flop u_regs.u_${group}_clear_sync.q $port_anchor $port_reset $ack_first $ack_sync]

    # ack <= synchronized request && hresetn high
    # gate request = synchronized request && !ack && hresetn high
    lappend new_flops $group [new_flop "u_${group}_cfg.u_clear_sync.first_stage\[0\]" $link_anchor $link_reset $req $req_first]
    lappend new_flops $group [new_flop "u_${group}_cfg.u_clear_sync.first_stage\[1\]" $link_anchor $link_reset $host_reset $host_first]
    lappend new_flops $group [new_flop "u_${group}_cfg.u_clear_sync.q\[0\]" $link_anchor $link_reset $req_first $link_req]
    lappend new_flops $group [new_flop "u_${group}_cfg.u_clear_sync.q\[1\]" $link_anchor $link_reset $host_first $host_live]
    set ack_next [new_net eco1_${group}_clear_ack_next]
    new_gate sg13g2_and2_1 $link_anchor [list A $link_req B $host_live X $ack_next]
    lappend new_flops $group [new_flop u_${group}_cfg.clear_ack $link_anchor $link_reset $ack_next $link_ack]
    set fresh [new_net eco1_${group}_clear_fresh]
    new_gate sg13g2_nor2b_1 $link_anchor [list A $link_ack B_N $link_req Y $fresh]
    new_gate sg13g2_and2_1 $link_anchor [list A $fresh B $host_live X $gate_req($group)]
    lappend new_flops $group [new_flop u_${group}_cfg.clear_now $link_anchor $link_reset $gate_req($group) $clear_now($group)]
}

# ROOT GATES
# The clear opens the root gate of every counter of its group for the clearing edge.
set gate_groups {u_rx_gate rx u_fwd_gate tx u_replay_gate tx u_local_gate tx}
foreach {gate group} $gate_groups {
    insert_before [find_register $gate.enable] D sg13g2_or2_1 [list A OLD B $gate_req($group)] X
}

# COUNTERS
# Every counter bit loads 0 while the clear pulse is high.
set counter_patterns {
    rx {{^u_rx\.cnt_[a-z_]+\\\[[0-9]+\\\]\$} {^u_reorder\.cnt_flushed\\\[[0-9]+\\\]\$}}
    tx {{^u_tx\.cnt_tx_packets\\\[[0-9]+\\\]\$} {^u_extract\.cnt_local\\\[[0-9]+\\\]\$} {^u_replay\.cnt_[a-z_]+\\\[[0-9]+\\\]\$}}
}
foreach inst [$block getInsts] {
    foreach {group patterns} $counter_patterns {
        foreach pattern $patterns {
            if {[regexp $pattern [$inst getName]]} {
                lappend counters($group) $inst
            }
        }
    }
}
foreach group {rx tx} {
    if {[llength $counters($group)] != 128} {
        utl::error FLW 957 "ECO 1: [llength $counters($group)] $group counter flops, not 128."
    }
    foreach flop $counters($group) {
        insert_before $flop D sg13g2_nor2b_1 [list A $clear_now($group) B_N OLD] Y
    }
}

# ID VALUE
# The version field reads 0x02: on a read of 0x00, bit 1 is set and bit 0 cleared.
set id_anchor [find_register "u_regs.hrdata\[1\]"]
set high_zeros [new_net eco1_haddr_high_zeros]
new_gate sg13g2_nor4_1 $id_anchor [list A [port_signal "haddr\[7\]"] B [port_signal "haddr\[6\]"] \
    C [port_signal "haddr\[5\]"] D [port_signal "haddr\[4\]"] Y $high_zeros]
set low_zeros [new_net eco1_haddr_low_zeros]
new_gate sg13g2_nor2_1 $id_anchor [list A [port_signal "haddr\[3\]"] B [port_signal "haddr\[2\]"] Y $low_zeros]
set id_access [new_net eco1_id_access]
new_gate sg13g2_and4_1 $id_anchor [list A $high_zeros B $low_zeros C [port_signal hsel] D [port_signal hready] X $id_access]
set read_transfer [new_net eco1_read_transfer]
new_gate sg13g2_nor2b_1 $id_anchor [list A [port_signal hwrite] B_N [port_signal "htrans\[1\]"] Y $read_transfer]
set id_read [new_net eco1_id_read]
new_gate sg13g2_and2_1 $id_anchor [list A $id_access B $read_transfer X $id_read]
insert_before $id_anchor D sg13g2_or2_1 [list A OLD B $id_read] X
insert_before [find_register "u_regs.hrdata\[0\]"] D sg13g2_nor2b_1 [list A $id_read B_N OLD] Y

puts "ECO1 edits: [llength $new_insts] cells, [expr {[llength $new_flops] / 2}] flops"

# SCAN CHAINS
# The chain list names flops as the database does.
set chain_lines {}
set chain_file [open $::env(ECO1_CHAINS_IN)]
while {[gets $chain_file line] >= 0} {
    if {[llength $line] == 0} {
        continue
    }
    if {[scan $line "%d %s %d %s" chain domain position name] != 4} {
        utl::error FLW 958 "ECO 1: cannot read the chain list line \"$line\"."
    }
    lappend chain_lines [list $chain $domain $name]
}
close $chain_file

# Each new flop joins a chain of its own clock after the chain flop nearest to it that has a
# successor. A chain counts 50 um farther for each new flop that it has taken already, so that the
# new flops spread over the domain's chains where several pass nearby.
set domains {hclk hclk rx rx_clk tx tx_clk}
set taken [dict create]
foreach {group flop} $new_flops {
    set domain [dict get $domains $group]
    lassign [$flop getLocation] x y
    set best -1
    for {set i 0} {$i + 1 < [llength $chain_lines]} {incr i} {
        lassign [lindex $chain_lines $i] chain chain_domain name
        if {$chain_domain ne $domain || [lindex $chain_lines [expr {$i + 1}] 0] != $chain} {
            continue
        }
        lassign [[find_inst $name] getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        set cost [expr {$distance + 50 * $dbu * ([dict exists $taken $chain] ? [dict get $taken $chain] : 0)}]
        if {$best < 0 || $cost < $best_cost} {
            set best $i
            set best_cost $cost
            set best_distance $distance
        }
    }
    if {$best < 0} {
        utl::error FLW 959 "ECO 1: no scan chain of $domain."
    }
    set chain [lindex $chain_lines $best 0]
    dict incr taken $chain
    set successor [find_inst [lindex $chain_lines [expr {$best + 1}] 2]]
    set successor_scan [$successor findITerm SCD]
    set scan_net [$successor_scan getNet]
    join_pin [$flop findITerm SCD] $scan_net
    leave_pin $successor_scan
    join_pin $successor_scan [pin_net $flop Q]
    set chain_lines [linsert $chain_lines [expr {$best + 1}] [list $chain $domain [$flop getName]]]
    puts [format "ECO1 scan: %s into chain %d (%s) after %s, %.1f um away" [$flop getName] $chain $domain \
        [lindex $chain_lines $best 2] [expr {double($best_distance) / $dbu}]]
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set previous -1
foreach entry $chain_lines {
    lassign $entry chain domain name
    if {$chain != $previous} {
        set position 0
        set previous $chain
    }
    puts $chain_file "$chain $domain $position $name"
    incr position
}
close $chain_file

# PLACEMENT
# Start cells are locked, so the detailed placer moves only the new cells into free sites near the
# start that they were given.
set status [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
proc place_new {} {
    detailed_placement
    check_placement -verbose
}
place_new

# REPAIR
# Only the new cells and the nets that they touch may change: start cells and the other nets are
# kept from repair.
set touched [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] 1
        }
    }
}
set kept_insts {}
set kept_nets {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept_insts $inst
    }
    if {[dict exists $start [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend kept_nets $net
    }
    if {![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
    }
}
eco1_report edited
repair_design
repair_timing -setup -setup_margin 0
# Every end that the new nets reach is padded to the margin: the rest of the layout is kept from
# repair, so the repair stays on the new paths.
repair_timing -hold -hold_margin $::env(ECO1_HOLD_MARGIN) -setup_margin 0
place_new
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst $kept_insts {
    $inst setDoNotTouch 1
}
foreach net $kept_nets {
    $net setDoNotTouch 1
}
dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
}

# TOUCHED NETS
# Every net of a new cell, or of a start cell that changed, loses its wires and is routed again.
set touched [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $start $name]} {
        if {[dict get $start $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
if {$changed > 0} {
    utl::error FLW 961 "ECO 1: $changed start cells moved or changed."
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO1 changes: $added cells added, [dict size $touched] nets rerouted"

global_route -end_incremental

# ROUTING
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1
if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
if {![design_is_routed]} {
    utl::error FLW 962 "ECO 1 left unrouted nets."
}

filler_placement $::env(FILL_CELLS)
global_connect

# RESULT
eco1_report after
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
