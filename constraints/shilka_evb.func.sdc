# Top shilka_evb, functional mode

# Clocks
# The three clocks are asynchronous to each other. Paths between them are
# bounded below, under Clock crossings.
create_clock -name core_clk -period 9.708 [get_ports core_clk]
create_clock -name out_clk -period 8.0 [get_ports out_clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.292 [get_clocks core_clk]
set_clock_uncertainty -setup 0.24 [get_clocks out_clk]
set_clock_uncertainty -setup 1.5 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan held off
# Functional mode keeps the scan enable and the test mode low. The flow sets
# ::flow_scan_free to leave the scan enable free with an input delay, so that
# shift paths are timed and repaired too. The test mode only selects static
# bypasses, so it stays low in the flow as well.
if {![info exists ::flow_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set output [at_mean_arrival out_clk]
set register [at_mean_arrival reg_clk]

# Source links and spill gate
set source_inputs [get_ports {src_valid[*] src_data[*]}]
set_input_delay {*}$core -max 3.9 $source_inputs
set_input_delay {*}$core -min 0.0 $source_inputs
set_output_delay {*}$core -max 3.9 [get_ports {src_ready[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {src_ready[*]}]
set_input_delay {*}$core -max 5.3 [get_ports spill_gate]
set_input_delay {*}$core -min 0.0 [get_ports spill_gate]

# Event output
set event_outputs [get_ports {evt_valid evt_data[*] evt_last}]
set_output_delay {*}$output -max 3.6 $event_outputs
set_output_delay {*}$output -min 0.0 $event_outputs
set_input_delay {*}$output -max 3.6 [get_ports evt_ready]
set_input_delay {*}$output -min 0.0 [get_ports evt_ready]

# Register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 25.0 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max 25.0 $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# Resets
# Each reset is asserted asynchronously and released through its own domain's
# synchronizer, so it has no input delay. Its way to the synchronizer is held
# within one period of its clock, with no hold check.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 9.708
# Output-domain reset, bounded as above
set_max_delay -ignore_clock_latency -from [get_ports out_rst_n] 8.0
# Register-domain reset, bounded as above
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 50.0
# Asynchronous reset inputs carry no hold requirement
set_false_path -hold -from [get_ports {core_rst_n out_rst_n reg_rst_n}]

# Clock crossings
# The event FIFO's Gray pointers, the register bridge's toggles and the reset
# hand-overs pass through synchronizers, and the data they qualify is held
# stable. Each crossing is bounded by the shorter of the two periods, so a Gray
# pointer's bits arrive within one destination cycle of each other.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks out_clk] 8.0
# Read pointer and output-domain reset back into the core domain, bounded as above
set_max_delay -ignore_clock_latency -from [get_clocks out_clk] -to [get_clocks core_clk] 8.0
# Register bridge acknowledge and core reset hand-over, bounded as above
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] 9.708
# Register bridge request, address and data, bounded as above
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] 9.708
# A synchronized crossing has no hold relation between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {out_clk reg_clk}]
# The same, in the other direction
set_false_path -hold -from [get_clocks {out_clk reg_clk}] -to [get_clocks core_clk]

# Scan ports
set scan_budget_fraction 0.5
source constraints/shilka_evb.scan.sdc
