# Small top of the flat timing cases, functional mode

# Clocks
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

# Clock-path slew
# A limit for the cases only, so that the clock-pin slew check has something
# to judge.
set_max_transition 0.5 -clock_path [all_clocks]

# Scan held off
set_case_analysis 0 [get_ports scan_en]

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
set_input_delay {*}$core -max 5.3 [get_ports spill_gate]
set_input_delay {*}$core -min 0.0 [get_ports spill_gate]
set_output_delay {*}$core -max 3.9 [get_ports src_ready]
set_output_delay {*}$core -min 0.0 [get_ports src_ready]
set_input_delay {*}$output -max 3.6 [get_ports evt_ready]
set_input_delay {*}$output -min 0.0 [get_ports evt_ready]
set_output_delay {*}$output -max 3.6 [get_ports evt_valid]
set_output_delay {*}$output -min 0.0 [get_ports evt_valid]
set_input_delay {*}$register -max 25.0 [get_ports reg_req]
set_input_delay {*}$register -min 0.0 [get_ports reg_req]
set_output_delay {*}$register -max 25.0 [get_ports reg_ack]
set_output_delay {*}$register -min 0.0 [get_ports reg_ack]
set_input_delay {*}$core -max 4.854 [get_ports scan_in]
set_input_delay {*}$core -min 0.0 [get_ports scan_in]
set_output_delay {*}$core -max 4.854 [get_ports scan_out]
set_output_delay {*}$core -min 0.0 [get_ports scan_out]

# Reset
# The reset is released through synchronizers in the full design, so its way
# in is bounded by the shortest period without a hold check.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 8.0
set_false_path -hold -from [get_ports core_rst_n]
