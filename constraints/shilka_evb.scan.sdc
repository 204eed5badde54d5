# Scan ports of shilka_evb by chain clock; the mode sets $scan_budget_fraction of each period

# Chains 0 to 15 run through the partitions and 16, 17 through the top's core
# domain, all on core_clk; chain 18 is on out_clk and chain 19 on reg_clk.
set chain_clocks {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend chain_clocks $chain core
}
lappend chain_clocks 18 output 19 register

foreach {chain clock} $chain_clocks {
  set reference [set $clock]
  set budget [expr {$scan_budget_fraction * [get_property [get_clocks [lindex $reference 1]] period]}]
  set_input_delay {*}$reference -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$reference -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$reference -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$reference -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# The scan enable is static in both modes. When the flow leaves it free, it
# gets a clock at no delay only so that shift paths are timed and repaired.
if {[info exists ::flow_scan_free]} {
  set_input_delay {*}$core 0.0 [get_ports scan_en]
}
