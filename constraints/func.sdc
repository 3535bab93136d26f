source /opt/signoff/sdc.tcl
# The link period of the speed grade that LINK_GRADE names.
source [file join [file dirname [info script]] grades.tcl]

# CLOCKS
create_clock -name rx_clk -period $link_period [get_ports rx_clk]
create_clock -name tx_clk -period $link_period [get_ports tx_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

set_clock_uncertainty -setup 0.25 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -setup 0.5 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Both test pins are low in functional operation: every clock mux passes its functional clock and
# every reset synchronizer drives its own output.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# hresetn is released synchronously to hclk by the fabric and is timed by recovery and removal in
# the register port. The link domains take it from a flop of the register port, so no functional
# path from the port leaves the hclk domain.
set_input_delay {*}$hclk_ports -max 10.0 [get_ports hresetn]
set_input_delay {*}$hclk_ports -min 0.0 [get_ports hresetn]

# SOUTH: TEST PINS
# scan_en is held low, so every scan flop takes D and the chain ports carry nothing. They keep a
# one-period bound so that no port is left untimed.
set_max_delay $link_period -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*] ;# unread in functional operation
set_max_delay $link_period -ignore_clock_latency -to [get_ports scan_out*] ;# unread in functional operation
set_false_path -hold -to [get_ports scan_out*] ;# unread in functional operation

# LINK RESETS
# Asserted asynchronously, released through the reset synchronizers.
set_max_delay $link_period -ignore_clock_latency -from [get_ports {rx_rst_n tx_rst_n}]
set_false_path -hold -from [get_ports {rx_rst_n tx_rst_n}] ;# no hold check on an asynchronous reset

# CROSSINGS
# Synchronizers and handshakes join the domains: Gray slot counts and reset flags between the link
# domains, the configuration and counter copies between hclk and each link domain. Each crossing is
# bounded by one link period of data delay, with no hold check.
set_max_delay $link_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks tx_clk]
set_max_delay $link_period -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks rx_clk] ;# reorder crossing
set_max_delay $link_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks {rx_clk tx_clk}] ;# configuration copy
set_max_delay $link_period -ignore_clock_latency -from [get_clocks {rx_clk tx_clk}] -to [get_clocks hclk] ;# counter copy
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks tx_clk] ;# crossing
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks rx_clk] ;# crossing
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {rx_clk tx_clk}] ;# crossing
set_false_path -hold -from [get_clocks {rx_clk tx_clk}] -to [get_clocks hclk] ;# crossing
