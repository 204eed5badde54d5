# Clock tree, timing repair on the built tree and legalization
source flow/common/open.tcl
load_database 3_place
set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# Clock tree
# Clock gates stay in the tree as sinks of the root tree, with their own
# subtrees below them.
repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_macro_cluster_size \
  -macro_clustering_max_diameter $cts_macro_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets {*}[cts_tree_options]
split_clock_fanout $clock_fanout_limit $cts_root_buffer
if {[info exists cts_resize_leaves] && $cts_resize_leaves} {
  resize_clock_leaves $cts_sink_buffer
}
legalize

# Constraints on the built tree
# The port budgets count from the mean arrival at the registers, which is only
# known now, so the constraints are read again with the tree marked as built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
report_stage 4_cts_built
report_clock_tree 4_cts_built

# Skew
# The tree builder balances the gated subtrees against the free ones only
# coarsely. Every subtree whose sinks all arrive more than the window before
# the latest sink gets a buffer in front of it, one a round, so that it moves
# toward the window without passing the latest sink. The read capture flops
# are among them, and the SRAM read path gains what they move.
proc clock_input_pin {inst} {
  foreach name {A CLK A_CLK} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL"} {
      return $pin
    }
  }
  return NULL
}

proc clock_parent {inst} {
  set input [clock_input_pin $inst]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return NULL
  }
  set driver [[$input getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

proc balance_clock_tree {window buffer rounds} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [clock_sink_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    # A level may balance to its latest flop and leave later macro clock
    # pins where they are, rather than delay the flops after them.
    if {[info exists ::cts_balance_to_flops] && $::cts_balance_to_flops} {
      set flop_times {}
      dict for {pin time} $arrivals {
        if {![is_macro_pin $pin]} {
          lappend flop_times $time
        }
      }
      set latest [tcl::mathfunc::max {*}$flop_times]
    }
    set floor [expr {$latest - $window}]

    # Latest sink below every sink and tree cell, and the clock input of each
    set latest_below [dict create]
    set inputs [dict create]
    dict for {pin time} $arrivals {
      set node [[sta::sta_to_db_pin $pin] getInst]
      dict set inputs [$node getName] $pin
      while {$node ne "NULL"} {
        set name [$node getName]
        if {![dict exists $latest_below $name] || [dict get $latest_below $name] < $time} {
          dict set latest_below $name $time
        }
        set node [clock_parent $node]
      }
    }

    # A buffer goes in front of the topmost cell whose whole subtree is early.
    # A sink that hangs on a branch of later sinks gets its own.
    set inserted 0
    dict for {name time} $latest_below {
      if {$time >= $floor} continue
      set node [$block findInst $name]
      set parent [clock_parent $node]
      if {$parent eq "NULL" || [dict get $latest_below [$parent getName]] < $floor} continue
      if {[dict exists $inputs $name]} {
        set load [dict get $inputs $name]
      } else {
        set input [clock_input_pin $node]
        set load [sta::find_pin [string map {\\ {}} $name]/[[$input getMTerm] getName]]
      }
      lassign [$node getLocation] x y
      insert_buffer -buffer_cell $buffer -load_pins [list $load] \
        -buffer_name clock_delay -net_name clock_delay_net \
        -location [list [expr {$x / $units}] [expr {$y / $units}]]
      incr inserted
    }
    flow_note [format "skew round %d: latest sink %.3f ns, %d subtrees below %.3f ns delayed" \
      $round $latest $inserted $floor]
    if {!$inserted} break
    estimate_parasitics -placement
  }
}
balance_clock_tree $cts_skew_window $cts_delay_buffer $cts_skew_rounds
legalize
estimate_parasitics -placement
read_flow_constraints
report_clock_tree 4_cts_balanced

# Repair
# The test mode is held by case analysis, so repair leaves its net alone,
# though it runs from its pin to every clock gate. Its case is released for
# one round of electrical repair, as at the top.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_setup_ports -repair_tns 100
repair_hold $hold_margin
legalize

# Hold buffers crowd the store channel, where legalizing moves cells far
# enough to lose setup again.
estimate_parasitics -placement
repair_setup_ports -repair_tns 100
legalize
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
report_clock_tree 4_cts
check_constrained
save_stage 4_cts
