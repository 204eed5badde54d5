# Power of a flow stage at the typical corner, before routing, in the form of
# sign-off's power run, so that scripts/clock_power.py reads it alike.
#
# The stage's database is read with the flow's libraries at the typical
# corner and the level's fitted wire parasitics on placement estimates. The
# pins take the activity of a sign-off run's workload where their names
# match. The clock network is annotated from its sources down: each clock
# port keeps the workload's activity, each clock gate's output the
# workload's activity of that gate, and every buffer below passes on what it
# receives, so new tree cells get the activity of the branch that they join.
#
# Environment: FLOW_LEVEL, FLOW_OUT (a scratch folder), ESTIMATE_DATABASE
# (the stage's .odb), ESTIMATE_ACTIVITY (a sign-off run's activity.tcl),
# ESTIMATE_FOLDER (the output, laid out as a sign-off run's folder) and, at
# the top, ESTIMATE_BLOCK_VIEWS, the
# folder of the partition's timing views that sign-off would read (its final
# views; the flow's own are clocked views without the partition's clock
# network as a load).

source flow/common/open.tcl
set folder $::env(ESTIMATE_FOLDER)
set activity_file $::env(ESTIMATE_ACTIVITY)
foreach part {power activity layout parasitics} {
  file mkdir $folder/$part
}
if {![file exists $activity_file]} {
  flow_fail "no activity file $activity_file"
}

if {[info exists ::env(ESTIMATE_BLOCK_VIEWS)]} {
  set hardened_blocks [list evb_group $::env(ESTIMATE_BLOCK_VIEWS)]
}
read_libraries typ
read_db $::env(ESTIMATE_DATABASE)
set_parasitics
estimate_parasitics -placement -spef_file $folder/parasitics/typ_1p20V_25C.spef
set ::clock_tree_built 1
read_flow_constraints
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# The workload's activity, by the names that the stage shares with the run
namespace eval ::so {}
file copy -force $activity_file $folder/activity/activity.tcl
source $activity_file

# The clock network from each source: every cell whose output carries a clock
proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}
proc activity_of {name} {
  if {[info exists ::so::activity($name)]} {
    return $::so::activity($name)
  }
  return ""
}
set block [ord::get_db_block]
set annotated 0
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} continue
  foreach source [$clock sources] {
    set start [activity_of [plain_name $source]]
    if {$start eq ""} {
      set start [list [expr {2.0 / [$clock period]}] 0.5]
    }
    set queue [list [list [[$block findBTerm [plain_name $source]] getNet] $start]]
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item net activity
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [sta::find_pin [string map {\\ {}} [$iterm getName]]]
        sta::set_power_pin_activity $pin {*}$activity
        incr annotated
        set output ""
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set output $other
          }
        }
        if {$output eq ""} continue
        set out_pin [sta::find_pin [string map {\\ {}} [$output getName]]]
        if {![llength [get_property $out_pin clocks]]} continue
        set name [string map {\\ {}} [$inst getName]]
        set below $activity
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
          set below [activity_of $name.GCLK]
          if {$below eq ""} {
            flow_fail "the activity file has no activity for clock gate $name"
          }
        }
        sta::set_power_pin_activity $out_pin {*}$below
        lappend queue [list [$output getNet] $below]
      }
    }
  }
}
flow_note "clock network: $annotated clock pins annotated"

# Tables as sign-off's power run writes them
set handle [open $folder/power/clocks.log w]
foreach inst [all_registers -cells] {
  puts $handle "GROUP sequential [plain_name $inst]"
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    puts $handle "GROUP clock [plain_name [$pin instance]]"
  }
}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} continue
  foreach source [$clock sources] {
    puts $handle "CLOCK [plain_name $source] [$clock period] [llength [all_registers -clock $clock]]"
  }
}
close $handle

set libraries [list "\"[file normalize $platform/lib/$stdcell_lib(typ).lib]\""]
foreach macro $sram_macros {
  lappend libraries "\"[file normalize $platform/lib/${macro}_$macro_corner(typ).lib]\""
}
foreach {hardened views} $hardened_blocks {
  lappend libraries "\"[file normalize $views/${hardened}_typ.lib]\""
}
set handle [open $folder/power/power.tcl w]
puts $handle "# Written by scripts/clock_power_estimate.tcl"
puts $handle "set ::so::libs \[list [join $libraries]\]"
puts $handle "set ::so::spef \"$folder/parasitics/typ_1p20V_25C.spef\""
close $handle

set clock_cells {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_cells [plain_name [$pin instance]] 1
  }
}
set table [open $folder/power/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
set clock_total 0.0
foreach inst [sta::network_leaf_instances] {
  set name [plain_name $inst]
  set figures [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list $name [get_property $inst ref_name] {*}$figures] \t]
  set total [expr {$total + [lindex $figures 3]}]
  if {[dict exists $clock_cells $name]} {
    set clock_total [expr {$clock_total + [lindex $figures 3]}]
  }
}
close $table
set handle [open $folder/report.json w]
puts $handle [format "{\"figures\": {\"power_mw\": %.9g, \"clock_power_mw\": %.9g}}" \
  [expr {$total * 1e3}] [expr {$clock_total * 1e3}]]
close $handle
write_verilog $folder/layout/final.v
flow_note [format "estimate: power %.3f mW, clock cells %.3f mW" [expr {$total * 1e3}] [expr {$clock_total * 1e3}]]
