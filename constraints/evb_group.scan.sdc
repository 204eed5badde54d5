# Scan ports of evb_group, against the chains' clock; the mode sets $scan_budget

set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]

# The scan enable is static in both modes. When the flow leaves it free, it
# gets a clock at no delay only so that shift paths are timed and repaired.
if {[info exists ::flow_scan_free]} {
  set_input_delay {*}$core 0.0 [get_ports scan_en]
}
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
