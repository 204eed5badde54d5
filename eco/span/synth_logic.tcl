# Synthesis of the span limit's added logic, for the ECO stage to place into
# the routed partition: the partition's slow library, the same cells left
# out and the same register mapping as flow/common/synth.tcl, and ABC's area
# mapping, since the added logic runs beside the window test with over 2 ns of
# slack (runs/eco-span-1.rst)
yosys -import

set out $::env(FLOW_OUT)
set platform build/platform
set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set period_ps 9708
file mkdir $out/reports

read_liberty -lib $slow_lib
read_slang --top span_logic eco/span/span_logic.v
hierarchy -check -top span_logic
synth -top span_logic -flatten -noabc
opt_clean -purge
splitnets
yosys rename -wire {t:$_*DFF*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
set constraints $out/reports/span_logic_abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -liberty $slow_lib {*}$dont_use_args
setundef -zero
splitnets -ports
opt_clean -purge
check -assert -mapped
tee -q -o $out/reports/span_logic_stat.txt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $out/span_logic.v
