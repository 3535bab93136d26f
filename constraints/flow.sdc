source /opt/signoff/sdc.tcl
# The link period of the speed grade that LINK_GRADE names.
source [file join [file dirname [info script]] grades.tcl]

# CLOCKS
# The clocks of all three modes are present together and the test pins are left free, so that one
# layout is repaired for functional, shift and capture timing at once.
create_clock -name rx_clk -period $link_period [get_ports rx_clk]
create_clock -name tx_clk -period $link_period [get_ports tx_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# hclk reaches only the register port, through the hclk mux whose select is test_mode, and scan_clk
# reaches no register while test_mode is low. No mode has both, so paths between them are never real.
set_clock_groups -physically_exclusive -group hclk -group scan_clk

set_clock_uncertainty -setup 0.25 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -setup 0.5 [get_clocks hclk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# WEST: UPSTREAM PHY
set rx_ports [at_mean_arrival rx_clk]
set_input_delay {*}$rx_ports -max 3.3 [get_ports up_word*]
set_input_delay {*}$rx_ports -min 0.0 [get_ports up_word*]
set_output_delay {*}$rx_ports -max 3.3 [get_ports up_bc*]
set_output_delay {*}$rx_ports -min 0.0 [get_ports up_bc*]

# EAST: DOWNSTREAM PHY
set tx_ports [at_mean_arrival tx_clk]
set_output_delay {*}$tx_ports -max 3.3 [get_ports dn_word*]
set_output_delay {*}$tx_ports -min 0.0 [get_ports dn_word*]
set_input_delay {*}$tx_ports -max 3.3 [get_ports dn_bc*]
set_input_delay {*}$tx_ports -min 0.0 [get_ports dn_bc*]

# NORTH: AXI4-STREAM
set_input_delay {*}$tx_ports -max 4.2 [get_ports m_axis_tready]
set_input_delay {*}$tx_ports -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$tx_ports -max 4.2 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$tx_ports -min 0.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

# SOUTH: AHB-LITE
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set hclk_ports [at_mean_arrival hclk]
set_input_delay {*}$hclk_ports -max 10.0 $ahb_inputs
set_input_delay {*}$hclk_ports -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_ports -max 10.0 $ahb_outputs
set_output_delay {*}$hclk_ports -min 0.0 $ahb_outputs

# In capture and shift the tester drives the bus against scan_clk, which then runs the register port.
# The capture budget is the tighter of the two.
set scan_ports [at_mean_arrival scan_clk]
set_input_delay {*}$scan_ports -max 10.0 -add_delay $ahb_inputs
set_input_delay {*}$scan_ports -min 0.0 -add_delay $ahb_inputs
set_output_delay {*}$scan_ports -max 10.0 -add_delay $ahb_outputs
set_output_delay {*}$scan_ports -min 0.0 -add_delay $ahb_outputs

# hresetn is released synchronously to hclk by the fabric and is timed by recovery and removal in
# the register port. The link domains take it from a flop of the register port, so no functional
# path from the port leaves the hclk domain.
set_input_delay {*}$hclk_ports -max 10.0 [get_ports hresetn]
set_input_delay {*}$hclk_ports -min 0.0 [get_ports hresetn]

# In test mode the port drives the link domains' handshake resets through the synchronizer bypass,
# with the tester's bound of one link period. Here that bound follows the functional input delay.
set_max_delay [expr {10.0 + $link_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks {rx_clk tx_clk}] ;# test-mode bypass only

# SOUTH: TEST PINS
set_input_delay {*}$scan_ports -max 5.0 [get_ports scan_in*]
set_input_delay {*}$scan_ports -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan_ports -max 5.0 [get_ports scan_out*]
set_output_delay {*}$scan_ports -min 0.0 [get_ports scan_out*]

# The chains shift on scan_clk alone. Whenever a link clock runs the scan flops, scan_en is low and
# the chain ports are unread, as the functional and capture constraints take them.
set_false_path -from [get_ports scan_in*] -to [get_clocks {rx_clk tx_clk}] ;# unread while a link clock runs
set_false_path -from [get_clocks {rx_clk tx_clk}] -to [get_ports scan_out*] ;# unread while a link clock runs

# test_mode is static and every mode holds it by case analysis. It gets the bound of an asynchronous
# input, launched by the link clocks without a reference pin, because it selects the clock muxes
# ahead of any reference pin of scan_clk. Without a launching clock the clock controllers' gate
# enables that it drives would be unconstrained.
set_input_delay 0.0 -clock rx_clk [get_ports test_mode]
set_input_delay 0.0 -clock tx_clk -add_delay [get_ports test_mode]
set_max_delay $link_period -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode] ;# static in every mode

# scan_en is bounded by one link period from the port to every flop and clock gate, as capture bounds
# its fall. That also meets the tester's scan_clk budget in shift with room to spare. Hold is left to
# the mode files. Functional operation holds it low, so it never meets hclk.
set_input_delay 0.0 -clock rx_clk [get_ports scan_en]
set_input_delay 0.0 -clock tx_clk -add_delay [get_ports scan_en]
set_max_delay $link_period -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en] ;# timed in the mode files
set_false_path -from [get_ports scan_en] -to [get_clocks hclk] ;# low in functional operation

# LINK PORTS IN SHIFT
# In shift the tester drives and strobes the link ports against scan_clk, which then clocks the link
# flops through the clock controllers. A link port meets scan_clk in no other mode, so paths that
# mix its functional budget with scan_clk are cut in both directions.
set link_inputs [get_ports {up_word* dn_bc* m_axis_tready}]
set link_outputs [get_ports {up_bc* dn_word* m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$scan_ports -max 5.0 -add_delay $link_inputs
set_input_delay {*}$scan_ports -min 0.0 -add_delay $link_inputs
set_output_delay {*}$scan_ports -max 5.0 -add_delay $link_outputs
set_output_delay {*}$scan_ports -min 0.0 -add_delay $link_outputs
set_false_path -from [get_clocks {rx_clk tx_clk}] -through $link_inputs -to [get_clocks scan_clk] ;# shift budget only
set_false_path -from [get_clocks scan_clk] -through $link_inputs -to [get_clocks {rx_clk tx_clk}] ;# functional budget only
set_false_path -from [get_clocks {rx_clk tx_clk}] -through $link_outputs -to [get_clocks scan_clk] ;# functional budget only
set_false_path -from [get_clocks scan_clk] -through $link_outputs -to [get_clocks {rx_clk tx_clk}] ;# shift budget only

# LINK RESETS
# Asserted asynchronously, released through the reset synchronizers.
set_max_delay $link_period -ignore_clock_latency -from [get_ports {rx_rst_n tx_rst_n}]
set_false_path -hold -from [get_ports {rx_rst_n tx_rst_n}] ;# no hold check on an asynchronous reset

# CROSSINGS
# Synchronizers and handshakes join the domains. Every pair of clocks that meets at a crossing in some
# mode is bounded by one link period of data delay, with no hold check. In this file the same bound also
# covers paths between a link clock and scan_clk inside one domain, which the mode files never time.
set_max_delay $link_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks tx_clk]
set_max_delay $link_period -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks rx_clk] ;# reorder crossing
set_max_delay $link_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks {rx_clk tx_clk}] ;# configuration copy
set_max_delay $link_period -ignore_clock_latency -from [get_clocks {rx_clk tx_clk}] -to [get_clocks hclk] ;# counter copy
set_max_delay $link_period -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {rx_clk tx_clk}] ;# capture crossings
set_max_delay $link_period -ignore_clock_latency -from [get_clocks {rx_clk tx_clk}] -to [get_clocks scan_clk] ;# capture crossings
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks tx_clk] ;# crossing
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks rx_clk] ;# crossing
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {rx_clk tx_clk}] ;# crossing
set_false_path -hold -from [get_clocks {rx_clk tx_clk}] -to [get_clocks hclk] ;# crossing
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {rx_clk tx_clk}] ;# crossing
set_false_path -hold -from [get_clocks {rx_clk tx_clk}] -to [get_clocks scan_clk] ;# crossing
