# Small top of the flat timing cases, scan shift mode

# Shift clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name out_clk -period 40.0 [get_ports out_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan shift
set_case_analysis 1 [get_ports scan_en]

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
foreach {clock inputs outputs} {
  core     {spill_gate scan_in core_rst_n} {src_ready scan_out}
  output   {evt_ready}                     {evt_valid}
  register {reg_req}                       {reg_ack}
} {
  set reference [set $clock]
  set_input_delay {*}$reference -max 10.0 [get_ports $inputs]
  set_input_delay {*}$reference -min 0.0 [get_ports $inputs]
  set_output_delay {*}$reference -max 10.0 [get_ports $outputs]
  set_output_delay {*}$reference -min 0.0 [get_ports $outputs]
}
