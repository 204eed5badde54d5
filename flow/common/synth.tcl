# Synthesis of one level, run by yosys -c
yosys -import

set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set platform build/platform
set slow_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set period_ps 9708
file mkdir $out/reports

# Cell and macro views
read_liberty -lib $slow_lib
foreach macro $macros {
  read_liberty -lib $platform/lib/${macro}_slow_1p08V_125C.lib
}

# RTL
set slang_args [list --top $level -D SYNTHESIS --ignore-assertions --keep-hierarchy]
if {$level eq "evb_group"} {
  lappend slang_args -G PAGES=$::env(FLOW_PAGES)
} else {
  lappend slang_args --blackboxed-module evb_group
}
read_slang {*}$slang_args {*}$::env(FLOW_RTL)
hierarchy -check -top $level

# The partition is hardened on its own, so the top keeps only its ports. Its
# instances lose the parameters that elaboration wrote on them, local ones
# included, because the netlist must instantiate the partition as delivered.
if {$level ne "evb_group"} {
  set dump [tee -q -s result.string dump $level/t:evb_group]
  set names [lmap {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {set name}]
  foreach name [lsort -unique $names] {
    setparam -unset $name $level/t:evb_group
  }
}

# Synchronizer first stages are marked before flattening, so that scan
# stitching can keep them off the end of a chain.
setattr -set synchronizer_first_stage 1 evb_sync*/w:stage evb_reset_sync*/w:stage

# Generic synthesis
synth -top $level -flatten -noabc
opt_clean -purge
set first_stage_wires {}
foreach name [split [string trim [tee -q -s result.string select -list $level/a:synchronizer_first_stage]] "\n"] {
  if {$name ne ""} {
    lappend first_stage_wires [string range $name [string length $level/] end]
  }
}

# Registers named after their outputs, so that equivalence and the SDC find them
splitnets
yosys rename -wire {t:$_*DFF*}

# Flip-flops
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

# Logic, mapped for delay at the core clock period
set constraints $out/reports/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -D $period_ps -constr $constraints -liberty $slow_lib {*}$dont_use_args \
  -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

# Constants and clean-up
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert -mapped

# Reports and netlist
set liberty_args [list -liberty $slow_lib]
foreach macro $macros {
  lappend liberty_args -liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
tee -q -o $out/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# Cell counts for the size check: buffers and ties aside
proc count_cells {pattern} {
  global level
  set listed [string trim [tee -q -s result.string select -list $level/t:$pattern]]
  return [llength [split $listed "\n"]]
}
set total [count_cells *]
set buffers [expr {[count_cells sg13g2_buf_*] + [count_cells sg13g2_tie*]}]
set handle [open $out/reports/synth_cells.txt w]
puts $handle [format "%-28s %s" "level" $level]
if {$level eq "evb_group"} {
  puts $handle [format "%-28s %s" "pages" $::env(FLOW_PAGES)]
}
puts $handle [format "%-28s %d" "cells" $total]
puts $handle [format "%-28s %d" "cells without buffers, ties" [expr {$total - $buffers}]]
puts $handle [format "%-28s %d" "flip-flops" [count_cells sg13g2_*df*]]
puts $handle [format "%-28s %d" "clock gates" [count_cells sg13g2_slgcp_1]]
puts $handle [format "%-28s %d" "macros" [count_cells RM_IHPSG13_*]]
close $handle

# Synchronizer first stages, by instance
set handle [open $out/reports/synchronizer_first_stages.txt w]
foreach name [split [string trim [tee -q -s result.string select -list $level/t:sg13g2_*df*]] "\n"] {
  set cell [string range $name [string length $level/] end]
  foreach wire $first_stage_wires {
    if {[string match "$wire\\$*" $cell] || [string match "$wire\\\[*\\\]\\$*" $cell]} {
      puts $handle $cell
    }
  }
}
close $handle
