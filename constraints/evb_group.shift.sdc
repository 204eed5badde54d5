# Source-group partition evb_group, scan shift mode

set period 40.0

# Shift clock
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift
# Every scan flop takes its scan input, and the test mode holds the clock gates open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set shift_budget 10.0
set functional_inputs [get_ports {core_rst_n spill_open walk_req_valid walk_req_event[*] walk_line_ready
                                  csr_valid csr_write csr_addr[*] csr_wdata[*] src_valid[*] src_data[*]}]
set functional_outputs [get_ports {walk_req_ready walk_sum_valid walk_sum_present[*] walk_sum_lines[*]
                                   walk_line_valid walk_line_data[*] walk_line_last
                                   walk_last_event[*] walk_last_valid walk_busy_event[*] walk_busy_valid
                                   csr_rdata[*] src_ready[*]}]
set_input_delay {*}$core -max $shift_budget $functional_inputs
set_input_delay {*}$core -min 0.0 $functional_inputs
set_output_delay {*}$core -max $shift_budget $functional_outputs
set_output_delay {*}$core -min 0.0 $functional_outputs

# Scan ports
set scan_budget $shift_budget
source constraints/evb_group.scan.sdc
