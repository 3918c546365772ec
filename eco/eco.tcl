source flow/load.tcl
source flow/backend.tcl
source eco/common.tcl
source $out/plan.tcl

# LOAD
# The frozen database with the updated kit (DONT_USE, PLATFORM_DIR), timed on the frozen wiring extracted with the
# updated rules (eco/start.tcl).
load_stage $::env(ECO_START)/6_final.odb
apply_flow_constraints
read_corner_spef $out/eco_0_start.spef
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

remove_fillers
set masters [instance_masters]
set places [instance_places]

# ROUTING DEMAND
# A session started from a saved database holds no global routes: an incremental update there routes the opened nets
# over an empty grid (its congestion table read no demand at all on the lane's saved global route, runs/R025), and
# guides them through gcells that the kept wires fill. So the level's global route runs in full first, with its own
# settings, and the update then routes the opened nets against the demand of every other net.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $out/reports/eco_0_grt.congestion.rpt {*}$grt_extra_args
global_route -start_incremental

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc new_cell {master name x y orient} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: could not create $name of $master"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# FLOPS
# A banned flop takes its twin of another threshold voltage, of the same footprint.
foreach entry $eco_swaps {
  lassign $entry name master
  if {![[$block findInst $name] swapMaster [$db findMaster $master]]} {
    error "eco: $name could not take $master"
  }
}

# SHARED HELPERS
# One helper feeds every nearby gate that needs the same function of the same nets.
foreach entry $eco_shared {
  lassign $entry name master pins output x y
  set inst [new_cell $master $name [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] R0]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
  }
  [$inst findITerm $output] connect [odb::dbNet_create $block ${name}_net]
}

# BANNED GATES
# The last cell of a rebuilt gate keeps the banned cell's name and place and drives its output. A helper of its own
# goes beside it, for the legalizer to settle.
set helpers 0
foreach entry $eco_rebuilds {
  lassign $entry name steps
  set inst [$block findInst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set nets Y [$iterm getNet]
    } elseif {[$iterm isInputSignal]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set last [expr {[llength $steps] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $steps $index] master pins output signal
    if {$index == $last} {
      set cell [new_cell $master $name $x $y $orient]
    } else {
      set cell [new_cell $master eco_helper_[incr helpers] $x $y $orient]
      dict set nets $signal [odb::dbNet_create $block eco_net_$helpers]
    }
    dict for {pin source} $pins {
      if {[string index $source 0] eq "="} {
        set net [find_net [string range $source 1 end]]
      } else {
        set net [dict get $nets $source]
      }
      [$cell findITerm $pin] connect $net
    }
    [$cell findITerm $output] connect [dict get $nets $signal]
  }
}
global_connect
puts "eco: [llength $eco_swaps] flops swapped, [llength $eco_rebuilds] gates rebuilt with $helpers helpers of their own\
  and [llength $eco_shared] shared ([elapsed])"

legalize_edit $masters

# ELECTRICAL AND HOLD REPAIR
# On the frozen wiring's extraction. A net that the edit made or split has no wire yet and is timed without one, which
# makes its paths faster: hold repair errs on the safe side there. The estimator cannot fill those nets in, since it
# refuses to mix its own parasitics with read ones (EST-0104), and repair_design warns of wire load models for them
# (EST-0027). Neither repair touches the clock nets. Setup is repaired after the route, on its extraction
# (eco/polish.tcl).
set before_repair [llength [$block getInsts]]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Hold buffers may take half of what the replacement left of the change budget (10% of the frozen standard cells),
# the other half being kept for the setup swaps after the route.
set frozen_cells 0
dict for {name master} $masters {
  if {![string match TAPCELL* $master] && [regexp {_ASAP7_75t_(L|R|SL)$} $master]} {
    incr frozen_cells
  }
}
set used [expr {[llength $eco_swaps] + [llength $eco_rebuilds] + $helpers + [llength $eco_shared]}]
set instances [llength [$block getInsts]]
set hold_buffers [expr {max(0, int(0.10 * $frozen_cells) - $used - ($instances - $before_repair)) / 2}]
puts "eco: $used of [expr {int(0.10 * $frozen_cells)}] changes taken by the replacement,\
  [expr {$instances - $before_repair}] buffers added by electrical repair, up to $hold_buffers hold buffers"
if {$hold_buffers == 0} {
  puts "eco: no change left for hold buffers"
} elseif {[catch {repair_timing -hold -hold_margin $hold_margin \
    -max_buffer_percent [expr {100.0 * $hold_buffers / $instances}]} message]} {
  puts "eco: hold repair stopped at its buffer budget ($message)"
}
report_timing_summary eco_1_placed
legalize_edit $masters

release_crossing_nets $masters $places
release_nets $masters $places
global_route -end_incremental -congestion_report_file $out/reports/eco_1_placed.congestion.rpt {*}$grt_extra_args
check_guides
write_db $out/eco_placed.odb
puts "eco: placed ([elapsed])"
