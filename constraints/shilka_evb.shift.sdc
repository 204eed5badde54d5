# Top shilka_evb, scan shift mode

# Shift clocks
# Every clock port runs at 25 MHz. The clocks stay asynchronous to each other,
# and each chain stays in its own domain.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name out_clk -period 40.0 [get_ports out_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift
# Every scan flop takes its scan input, and the test mode bypasses the reset
# synchronizers and holds the clock gates open.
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
set output [at_mean_arrival out_clk]
set register [at_mean_arrival reg_clk]
set shift_budget 10.0

# Functional ports, each against its own clock
# With the synchronizers bypassed, the tester drives the resets like any other
# input of their domain.
foreach {clock inputs outputs} {
  core     {src_valid[*] src_data[*] spill_gate core_rst_n} {src_ready[*]}
  output   {evt_ready out_rst_n}                            {evt_valid evt_data[*] evt_last}
  register {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n} {reg_ack reg_rdata[*]}
} {
  set reference [set $clock]
  set_input_delay {*}$reference -max $shift_budget [get_ports $inputs]
  set_input_delay {*}$reference -min 0.0 [get_ports $inputs]
  set_output_delay {*}$reference -max $shift_budget [get_ports $outputs]
  set_output_delay {*}$reference -min 0.0 [get_ports $outputs]
}

# Clock crossings
# Functional paths between the domains stay bounded in shift, by the shift period.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {out_clk reg_clk}] 40.0
# The same, in the other direction
set_max_delay -ignore_clock_latency -from [get_clocks {out_clk reg_clk}] -to [get_clocks core_clk] 40.0
# A synchronized crossing has no hold relation between the clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {out_clk reg_clk}]
# The same, in the other direction
set_false_path -hold -from [get_clocks {out_clk reg_clk}] -to [get_clocks core_clk]

# Scan ports
set scan_budget_fraction 0.25
source constraints/shilka_evb.scan.sdc
