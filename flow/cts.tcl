source flow/load.tcl
source flow/backend.tcl
source flow/scan/restitch.tcl

# A level that repairs the tree's timing in a session of its own (cts_repair separate) runs this script twice: the
# tree step stops once 4_1_cts_tree.odb is written, and the repair step starts from that database. For any other
# level the repair step does nothing, and the tree step goes on to the repair as before.
set step [expr {[info exists ::env(CTS_STEP)] ? $::env(CTS_STEP) : "tree"}]
if {$step eq "repair" && $cts_repair ne "separate"} {
  puts "cts: no separate repair for $level"
  exit
}

if {$step eq "repair"} {
  load_stage $out/4_1_cts_tree.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  apply_flow_constraints
  estimate_parasitics -placement
  set start [clock seconds]
} else {
  load_stage $out/3_place.odb
  apply_flow_constraints
  set block [ord::get_db_block]
  set start [clock seconds]

  # MEMORY AND BLOCK CLOCK PINS
  # The tree builder would give memories and hardened blocks a macro tree of their own, clocked well before the
  # registers that they talk to. Their clock pins are taken off the clock net here. Once the register tree is built,
  # the memories get a branch of their own, timed against the registers, and so does each block.
  set memory_pins {}
  set block_pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $memory_masters && $master ni $block_masters} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getName] in $macro_clock_pins} {
        if {$master in $memory_masters} {
          lappend memory_pins [list $iterm [$net getName]]
        } else {
          lappend block_pins [list $iterm [$net getName]]
        }
        $iterm disconnect
      }
    }
  }
  puts "cts: [llength $memory_pins] memory and [llength $block_pins] block clock pins taken off the tree"

  # CLOCK TREE
  # With a trunk of its own, the level places it here and leaves the tree builder only the nets below its taps and
  # behind its clock gates.
  if {$clock_trunk ne ""} {
    set tree_nets [{*}$clock_trunk build $block_pins]
    repair_clock_inverters
    clock_tree_synthesis -clk_nets $tree_nets -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
      -sink_clustering_size $cts_sink_cluster_size -sink_clustering_max_diameter $cts_sink_cluster_diameter \
      -repair_clock_nets {*}$cts_extra_args
  } else {
    foreach clock $register_roots {
      middle_register_root $clock $register_root_buffer
    }
    repair_clock_inverters
    clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
      -sink_clustering_size $cts_sink_cluster_size -sink_clustering_max_diameter $cts_sink_cluster_diameter \
      -repair_clock_nets {*}$cts_extra_args
  }

  detailed_placement

  # PROPAGATED CLOCKS
  # Port budgets follow the mean arrival of the built tree, so the constraints are read again.
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  apply_flow_constraints
  estimate_parasitics -placement

  # LEAF BALANCE
  foreach {clock quantile} $leaf_balance {
    balance_register_leaves $clock $quantile $delay_cells
  }

  # MEMORY CLOCKS
  if {[llength $memory_pins]} {
    build_memory_branch $memory_pins $memory_clock_advance $branch_buffer $memory_pin_buffer $delay_cells
    estimate_parasitics -placement
  }

  # BLOCK CLOCK BRANCHES
  if {$clock_trunk ne ""} {
    {*}$clock_trunk balance $block_pins
  } elseif {[llength $block_pins]} {
    build_block_branches [block_clock_branches] $block_clock [lindex $block_pins 0 1] $branch_buffer $delay_cells \
      [block_insertion_delay $block_view]
  }

  # LATENCY MATCHING
  foreach {clock reference patterns} $latency_matches {
    match_clock_latency $clock $reference $patterns $branch_buffer $delay_cells
  }
  estimate_parasitics -placement

  # SCAN ORDER
  # Chains are ordered again now that the tree is known, so that neighbours in a chain share a leaf net.
  scan_restitch $out/reports/3_place.scan_chains.txt $out/reports/4_cts.scan_chains.txt

  detailed_placement
  estimate_parasitics -placement
  report_clock_skew_summary 4_1_cts_tree
  write_db $out/4_1_cts_tree.odb
  if {$clock_trunk ne ""} {
    {*}$clock_trunk report 4_1_cts_tree
  }

  # On the top, repair_design crashed in the session that built the tree and restitched the chains (Signal 11 in
  # RepairDesign::repairDriver), while the same repair of the saved database in a fresh session ran through.
  if {$cts_repair eq "separate"} {
    puts "cts: tree [expr {[clock seconds] - $start}] s"
    exit
  }
}

# TIMING REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect

write_db $out/4_cts.odb
puts "cts: [expr {[clock seconds] - $start}] s"
if {$clock_trunk ne ""} {
  {*}$clock_trunk report 4_cts
}

# REPORTS
estimate_parasitics -placement
report_clock_skew_summary 4_cts
report_timing_summary 4_cts
