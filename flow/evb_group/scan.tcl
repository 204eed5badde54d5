# Scan chains of evb_group: four balanced core_clk chains on the RTL's own scan ports

set_dft_config -max_chains $scan_chains -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} \
  -scan_out_name_pattern {scan_out[{}]}
report_dft_plan
execute_dft_plan
