source flow/load.tcl
source flow/backend.tcl

set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)

# ONE CORNER
define_corners $corner
foreach lib [concat $::env([dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner]) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
foreach lib $::env(EXTRA_LIBS) {
  if {[string match *.$corner.lib $lib]} {
    read_liberty $lib
  }
}
read_db $out/$stage.odb
set_parasitics
set_layers
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set block [ord::get_db_block]

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
  set deviation [expr {max($mean - [lindex $sorted 0], [lindex $sorted end] - $mean)}]
  return [format "%6d %8.1f %8.1f %8.1f %8.1f %8.1f" [llength $sorted] [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}] $deviation]
}

# CLOCK NETWORK
# From each clock port through buffers, inverters, delay cells and clock gates: the cells of the tree, and for each
# register whether a gate lies on its way and how many cells
set tree_cells {}
set register_depth {}
set register_gated {}
foreach clock [all_clocks] {
  set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
  set queue [list [list [$port getNet] 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth gated
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        # The tree builder's dummy loads drive nothing.
        set driven 0
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend queue [list [$term getNet] [expr {$depth + 1}] $gated]
            set driven 1
          }
        }
        dict incr tree_cells [expr {$driven ? [regsub {_ASAP7.*} $master ""] : "dummy load"}]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict incr tree_cells gate
        lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}] 1]
      } else {
        dict set register_depth [$inst getName] $depth
        dict set register_gated [$inst getName] $gated
      }
    }
  }
}

# PORT REGISTERS
# The registers at the far end of every path from an input port or to an output port that has a budget
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {clk aclk rst_n aresetn} && ![string match scan_* $name]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set port_registers {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint] {
  set pin [get_property $end endpoint]
  if {[sta::object_type $pin] eq "Pin"} {
    dict set port_registers [[[sta::sta_to_db_pin $pin] getInst] getName] 1
  }
}
foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint] {
  set pin [get_property $end startpoint]
  if {[sta::object_type $pin] eq "Pin"} {
    dict set port_registers [[[sta::sta_to_db_pin $pin] getInst] getName] 1
  }
}

# LATENCY
set stream [open $out/reports/$stage.clock.$corner.txt w]
puts $stream "$stage at the $corner corner: latest rising clock arrival at the registers' clock pins (ps)"
puts $stream [format "%-22s %6s %8s %8s %8s %8s %8s" group count min mean max spread "from mean"]
set slews {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set groups {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [[$iterm getInst] getName]
    set latency [clock_pin_latency $pin]
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend groups "lane pins" $latency
      continue
    }
    dict lappend groups registers $latency
    dict lappend groups [expr {[dict get $register_gated $inst] ? "gated" : "free"}] $latency
    if {[dict exists $port_registers $inst]} {
      dict lappend groups "port registers" $latency
    }
    dict lappend groups "cells $name" [dict get $register_depth $inst]
  }
  foreach group {registers free gated "port registers" "lane pins"} {
    if {[dict exists $groups $group]} {
      puts $stream [format "%-22s %s" "$name $group" [statistics [dict get $groups $group]]]
    }
  }
  set depths [dict get $groups "cells $name"]
  puts $stream [format "%-22s %6d %8d %8.1f %8d" "$name cells on the way" [llength $depths] \
    [tcl::mathfunc::min {*}$depths] [expr {double([tcl::mathop::+ {*}$depths]) / [llength $depths]}] \
    [tcl::mathfunc::max {*}$depths]]
  puts $stream [format "%-22s %8.1f ps, %.1f%% of the period" "$name 5% of the period" \
    [expr {0.05 * [get_property $clock period]}] 5.0]
}

# LANE BOUNDARY AND CROSSINGS
# The lanes through their timing views at this corner, and the registers where aclk and clk data cross
set lanes [get_pins u_lane*/clk]
set slacks [lane_boundary_slacks $lanes $corner $corner]
puts $stream [format "lane boundary: worst setup %.1f ps into the lanes, %.1f ps out; worst hold %.1f ps in, %.1f ps out,\
  %.1f and %.1f ps at the %dth endpoint" [dict get $slacks setup_in] [dict get $slacks setup_out] \
  [dict get $slacks worst_hold_in] [dict get $slacks worst_hold_out] [dict get $slacks hold_in] \
  [dict get $slacks hold_out] $hold_rank]
foreach {from to} {aclk clk clk aclk} {
  set pins [crossing_register_pins $from $to]
  set launch [mean_corner_latency [dict get $pins $from] $corner]
  set capture [mean_corner_latency [dict get $pins $to] $corner]
  puts $stream [format "%s to %s: %d launching registers at %.1f ps, %d capturing at %.1f ps, capture less launch %.1f ps" \
    $from $to [llength [dict get $pins $from]] $launch [llength [dict get $pins $to]] $capture [expr {$capture - $launch}]]
}

# SLEW AND CELLS
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > 60.0} {
    incr over
  }
}
puts $stream [format "clock pin slew: worst %.1f ps at %s, %d of %d pins over 60 ps" [lindex $slews 0 0] \
  [lindex $slews 0 1] $over [llength $slews]]
set total 0
dict for {master count} $tree_cells {
  if {$master ni {gate "dummy load"}} {
    incr total $count
  }
}
set names [lsort [dict keys $tree_cells]]
puts $stream "tree cells: $total buffers and delay cells ([join [lmap name $names {expr {"$name [dict get $tree_cells $name]"}}] {, }])"
close $stream
puts [exec cat $out/reports/$stage.clock.$corner.txt]
