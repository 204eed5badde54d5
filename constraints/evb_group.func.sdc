# Source-group partition evb_group, functional mode

set period 9.708

# Core clock
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.292 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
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
# Timing views are written without the driver, which they would otherwise count
# into every arc.
if {![info exists ::flow_timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Source links
# They run from the top's pins through buffers in the edge channel straight to
# the input registers, so they take the top's 3.9 ns plus 0.5 ns for the channel.
set source_inputs [get_ports {src_valid[*] src_data[*]}]
set_input_delay {*}$core -max 4.4 $source_inputs
set_input_delay {*}$core -min 0.0 $source_inputs
set_output_delay {*}$core -max 4.4 [get_ports {src_ready[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {src_ready[*]}]

# Registered ports toward the top logic
# Both sides register these, so the period is split evenly between the
# partition and the top's wires and flops.
set registered_budget [expr {0.5 * $period}]
set registered_inputs [get_ports {core_rst_n spill_open walk_req_valid walk_req_event[*] walk_line_ready
                                  csr_valid csr_write csr_addr[*] csr_wdata[*]}]
set registered_outputs [get_ports {walk_req_ready walk_sum_valid walk_sum_present[*] walk_sum_lines[*]
                                   walk_line_valid walk_line_data[*] walk_line_last
                                   walk_last_event[*] walk_last_valid walk_busy_event[*] walk_busy_valid
                                   csr_rdata[*]}]
set_input_delay {*}$core -max $registered_budget $registered_inputs
set_input_delay {*}$core -min 0.0 $registered_inputs
set_output_delay {*}$core -max $registered_budget $registered_outputs
set_output_delay {*}$core -min 0.0 $registered_outputs

# Scan ports
set scan_budget $registered_budget
source constraints/evb_group.scan.sdc
