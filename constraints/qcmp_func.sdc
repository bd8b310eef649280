# Quanzhou-CMP functional mode
source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF

# Core and register port clocks
create_clock -name clk -period 937.5 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold test_mode and scan_en at 0, as functional operation requires. Each clock
# root then passes its functional clock and each scan flop takes D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its cell delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# Run ports, tombstone load and merged output
set core [at_mean_arrival clk]
set core_inputs [get_ports {run*_data[*] run*_valid run*_last tomb_data[*] tomb_valid tomb_last out_ready}]
set core_outputs [get_ports {run*_ready tomb_ready out_data[*] out_valid out_last}]
set_input_delay {*}$core -max 375 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 420 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Register port
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 5000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 5000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Bound every path between reg_clk and clk by one core clock period, counted
# from the launching register without clock latency, and drop its hold check.
# The request and the acknowledge each enter a two-flop synchronizer, and the
# handshake holds address, data and read data until the synchronized request
# or acknowledge is used, two or more edges of the receiving clock later.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 937.5
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 937.5
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Bound each reset pin by one period of its own clock up to the first
# synchronizer stage, and drop its hold check. The pins are asynchronous and
# reach the logic only through two-flop synchronizers. The zero input delay
# only gives the bound a clocked start.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 937.5
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 10000
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Cut the scan ports. In functional operation scan_in reaches only the
# chain-head latches, whose outputs go to scan inputs that scan_en deselects,
# and scan_out shows a register that nothing outside samples. The zero delays
# only give the ports a clock. Until the chains are stitched in the layout,
# scan_in drives nothing and scan_out is tied low, so nothing is cut.
set_input_delay 0 -clock clk [get_ports {scan_in[*]}]
set_output_delay 0 -clock clk [get_ports {scan_out[*]}]
if {[llength [get_fanout -from [get_ports {scan_in[*]}] -endpoints_only -flat]]} {
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
}
