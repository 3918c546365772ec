# CLOCK TRUNK
# Every place below comes from the die, the lanes' boxes and the strip's rows, so that the trunk follows the
# floorplan.
set clock_trunk clock_trunk
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_repeater_distance 100.0          ;# um, between feed repeaters from the port
# The buffer below a lane's clock pin stands in the first row below the pin band.
set pin_buffer_gap [expr {$macro_halo + $pin_band + 0.54}]

proc clock_trunk {phase args} {
  switch $phase {
    build { return [build_clock_trunk {*}$args] }
    balance { balance_clock_trunk {*}$args }
    report { report_clock_trunk {*}$args }
    default { error "clock trunk: no phase $phase" }
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_port {clock} {
  set block [ord::get_db_block]
  return [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
}

# A buffer of the trunk at x y (um) fed from input, with a net of its own
proc trunk_node {name x y input} {
  global trunk_buffer
  set inst [place_clock_buffer $name $trunk_buffer $x $y]
  [$inst findITerm A] connect $input
  return [connect_clock_net $name $inst {}]
}

proc binary_middle {xs} {
  if {[llength $xs] == 1} {
    return [lindex $xs 0]
  }
  set half [expr {[llength $xs] / 2}]
  return [expr {([binary_middle [lrange $xs 0 $half-1]] + [binary_middle [lrange $xs $half end]]) / 2.0}]
}

# A binary tree of trunk buffers on row y from input to one leaf buffer at each of xs. Every node sits midway
# between its two children, so that the wires from a node to its two children are of equal length at every level.
# Returns the leaves' nets in the order of xs.
proc binary_trunk {name xs y input} {
  set net [trunk_node $name [binary_middle $xs] $y $input]
  if {[llength $xs] == 1} {
    return [list $net]
  }
  set half [expr {[llength $xs] / 2}]
  return [concat [binary_trunk ${name}_0 [lrange $xs 0 $half-1] $y $net] \
    [binary_trunk ${name}_1 [lrange $xs $half end] $y $net]]
}

# STRIP AND LANE GEOMETRY
proc trunk_geometry {block_pins} {
  set block [ord::get_db_block]
  set lanes [lmap entry $block_pins {[lindex $entry 0] getInst}]
  if {[llength $lanes] < 2} {
    error "clock trunk: [llength $lanes] lane clock pins"
  }

  # Columns of lanes, west to east
  set columns {}
  foreach lane $lanes {
    set box [$lane getBBox]
    dict lappend columns [um [$box xMin]] $lane
  }
  set lefts [lsort -real [dict keys $columns]]
  if {[llength $lefts] % 2} {
    error "clock trunk: an odd number of lane columns ([llength $lefts])"
  }
  set rights [lmap left $lefts {um [[[lindex [dict get $columns $left] 0] getBBox] xMax]}]
  set channel [expr {[lindex $lefts 1] - [lindex $rights 0]}]

  # Strip: the rows below the lowest lane
  set lane_bottom [tcl::mathfunc::min {*}[lmap lane $lanes {um [[$lane getBBox] yMin]}]]
  set strip_bottom $lane_bottom
  set row_ys {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMax]] <= $lane_bottom + 1e-3} {
      set strip_bottom [expr {min($strip_bottom, [um [$box yMin]])}]
      lappend row_ys [um [$box yMin]]
    }
  }
  if {![llength $row_ys]} {
    error "clock trunk: no rows below the lanes"
  }
  set middle [expr {($strip_bottom + $lane_bottom) / 2.0}]
  set trunk_y [lindex [lsort -real -unique $row_ys] 0]
  foreach y [lsort -real -unique $row_ys] {
    if {abs($y - $middle) < abs($trunk_y - $middle)} {
      set trunk_y $y
    }
  }

  # Taps: equal intervals over the lane columns and half a channel beyond them, a power of two of them, whose pitch
  # comes nearest the strip's height
  set west [expr {[lindex $lefts 0] - $channel / 2.0}]
  set east [expr {[lindex $rights end] + $channel / 2.0}]
  set height [expr {$lane_bottom - $strip_bottom}]
  set count 2
  while {abs(($east - $west) / (2 * $count) - $height) < abs(($east - $west) / $count - $height)} {
    set count [expr {2 * $count}]
  }
  set pitch [expr {($east - $west) / $count}]
  set taps {}
  for {set tap 0} {$tap < $count} {incr tap} {
    lappend taps [expr {$west + ($tap + 0.5) * $pitch}]
  }

  # Lane branches: each pair of columns has its node in the channel between them, midway between the buffers that
  # stand just below the lanes' clock pins
  set pins {}
  foreach entry $block_pins {
    set lane [[lindex $entry 0] getInst]
    lassign [iterm_location [lindex $entry 0]] x y
    dict set pins [$lane getName] [list [um $x] [expr {[um [[$lane getBBox] yMin]] - $::pin_buffer_gap}]]
  }
  set pin_ys [lmap {name point} $pins {lindex $point 1}]
  set branch_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0}]
  set pairs {}
  for {set column 0} {$column < [llength $lefts]} {incr column 2} {
    set x [expr {([lindex $rights $column] + [lindex $lefts $column+1]) / 2.0}]
    set pair_lanes [concat [dict get $columns [lindex $lefts $column]] [dict get $columns [lindex $lefts $column+1]]]
    lappend pairs [list $x $pair_lanes]
  }

  return [dict create trunk_y $trunk_y taps $taps pitch $pitch pairs $pairs branch_y $branch_y pin_buffers $pins \
    strip [list $strip_bottom $lane_bottom] root_x [binary_middle $taps]]
}

# BUILD
# Returns the nets left to the tree builder: the taps, every clock gate's output and the other clocks' ports.
proc build_clock_trunk {block_pins} {
  global trunk_repeater_distance
  set block [ord::get_db_block]
  set geometry [trunk_geometry $block_pins]
  dict with geometry {}
  set port [clock_port clk]
  set port_net [$port getNet]

  # Feed from the port to the root, with repeaters
  lassign [$port getFirstPinLocation] found port_x port_y
  set port_x [um $port_x]
  set stages [expr {max(1, int(ceil(($root_x - $port_x) / $trunk_repeater_distance)))}]
  set net $port_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {$port_x + 5.0 + $stage * ($root_x - $port_x - 5.0) / $stages}]
    set net [trunk_node clk_feed_$stage $x $trunk_y $net]
  }
  set root_net [trunk_node clk_root $root_x $trunk_y $net]

  # Register taps
  set tap_nets [binary_trunk clk_trunk $taps $trunk_y $root_net]
  set moved 0
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] getName] eq "clk_feed_0"} continue
    lassign [iterm_location $iterm] x y
    set x [um $x]
    set nearest 0
    for {set tap 1} {$tap < [llength $taps]} {incr tap} {
      if {abs($x - [lindex $taps $tap]) < abs($x - [lindex $taps $nearest])} {
        set nearest $tap
      }
    }
    $iterm disconnect
    $iterm connect [lindex $tap_nets $nearest]
    incr moved
  }
  set counts [lmap net $tap_nets {expr {[llength [$net getITerms]] - 1}}]
  puts [format "clock trunk: %d taps %.1f um apart on y = %.2f um, %d sinks moved to them (%s)" [llength $taps] $pitch \
    $trunk_y $moved [join $counts " "]]

  # A tap without sinks goes, and so does every trunk buffer left without loads.
  set loaded {}
  foreach net $tap_nets count $counts {
    if {$count} {
      lappend loaded $net
    } else {
      odb::dbInst_destroy [[$net getFirstOutput] getInst]
      odb::dbNet_destroy $net
    }
  }
  set tap_nets $loaded
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match clk_trunk* [$inst getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }

  # Lane branches
  # From the pair's node each lane takes a buffer of its own, then one at the end of the channel on the row of its
  # pin and one just below the pin, so that all eight branches have the same wires and cells.
  set pair_nets [binary_trunk clk_lanes [lmap pair $pairs {lindex $pair 0}] $trunk_y $root_net]
  foreach pair $pairs net $pair_nets {
    lassign $pair x lanes
    foreach lane $lanes {
      set name [$lane getName]
      lassign [dict get $pin_buffers $name] pin_x pin_y
      set branch [trunk_node ${name}_clock_0 $x $branch_y $net]
      set corner [trunk_node ${name}_clock_1 $x $pin_y $branch]
      set buffer [place_clock_buffer ${name}_clock_2 $::trunk_buffer $pin_x $pin_y]
      [$buffer findITerm A] connect $corner
      connect_clock_net ${name}_clock_2 $buffer [list [$lane findITerm clk]]
    }
    puts [format "clock trunk: lanes %s from x = %.2f um, y = %.2f um" [join [lmap lane $lanes {$lane getName}] " "] \
      $x $branch_y]
  }

  # Nets for the tree builder
  set nets [lmap net $tap_nets {$net getName}]
  foreach clock [all_clocks] {
    if {[get_name $clock] ne "clk"} {
      lappend nets [[[clock_port [get_name $clock]] getNet] getName]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend nets [$gated getName]
      }
    }
  }
  puts "clock trunk: [llength $nets] nets left to the tree builder"

  # The tree builder reads the names as plain words, so escaped brackets must not be quoted as a Tcl list would.
  return [join $nets " "]
}

# BALANCE
# Clock pins of the level's own registers on clock
proc own_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "" && $iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pins of the registers at either end of the paths between two clocks
proc crossing_register_pins {from to} {
  set pins {}
  foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach {pin clock} [list [get_property $end startpoint] $from [get_property $end endpoint] $to] {
      if {[sta::object_type $pin] ne "Pin"} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
      dict set pins $clock [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set result {}
  foreach clock [list $from $to] {
    set names [expr {[dict exists $pins $clock] ? [dict keys [dict get $pins $clock]] : {}}]
    dict set result $clock [lmap name $names {get_pins $name/CLK}]
  }
  return $result
}

# LIFT
# The tree builder gives each tap and each clock gate a tree of its own and cannot balance them against each other:
# under a gate the registers come one gate and a whole tree later than beside it. Where a branch comes late, its
# input is moved up its own tree, onto the net ahead of one or more of its buffers, until it meets the median of the
# free registers. A clock gate moves its whole tree, up to two trunk levels above its tap, and a leaf buffer its own
# registers, no higher than its tap or the first buffer below its gate. No cell is added.
proc clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[clock_gate $inst] ? "CLK" : "A"}]]
}

# Nets above pin, each with the arrival at its driver's input, as far as its tap or its clock gate's output, and on
# up the trunk for as many levels as asked
proc clock_ancestors {iterm {trunk_levels 0}} {
  set ancestors {}
  set net [$iterm getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match clk_trunk* [$net getName]]} {
      if {[incr trunk_levels -1] < 0 || ![string match clk_trunk_* [$driver getName]]} break
    }
    if {[clock_gate $driver] || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set input [clock_input $driver]
    set net [$input getNet]
    # A gate's own output is no place for a lifted branch: leaf buffers moved there loaded an ICGx1 with nine cells and
    # 216 ps of slew, and put its 64 registers 80 ps after the rest.
    if {[clock_gate [[$net getFirstOutput] getInst]]} break
    lappend ancestors [list $net [clock_pin_latency [get_pins [$driver getName]/[[$input getMTerm] getName]]]]
  }
  return $ancestors
}

proc lift_late_branches {clock tolerance} {
  set block [ord::get_db_block]
  foreach kind {gate leaf} {
    # Branches and the registers behind them
    set branches {}
    set free {}
    foreach pin [own_register_pins $clock] {
      set iterm [sta::sta_to_db_pin $pin]
      set leaf [[[$iterm getNet] getFirstOutput] getInst]
      set gate ""
      set net [$iterm getNet]
      while {![string match clk_trunk* [$net getName]]} {
        set driver [[$net getFirstOutput] getInst]
        if {[clock_gate $driver]} {
          set gate $driver
        } elseif {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
          break
        }
        set net [[clock_input $driver] getNet]
      }
      set latency [clock_pin_latency $pin]
      if {$gate eq ""} {
        lappend free $latency
      }
      set branch [expr {$kind eq "gate" ? $gate : $leaf}]
      if {$branch ne "" && ($kind eq "gate" || ![string match clk_trunk* [[$iterm getNet] getName]])} {
        dict lappend branches [$branch getName] $latency
      }
    }
    set target [lindex [lsort -real $free] [expr {[llength $free] / 2}]]

    set moved 0
    set levels 0
    dict for {name latencies} $branches {
      set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
      set excess [expr {$mean - $target}]
      if {$excess < $tolerance} continue
      set input [clock_input [$block findInst $name]]
      set arrival [clock_pin_latency [get_pins $name/[[$input getMTerm] getName]]]
      set best ""
      set count 0
      foreach ancestor [clock_ancestors $input [expr {$kind eq "gate" ? 2 : 0}]] {
        lassign $ancestor net upstream
        incr count
        if {$arrival - $upstream > $excess + $tolerance} break
        set best $net
        set best_count $count
      }
      if {$best ne ""} {
        $input disconnect
        $input connect $best
        incr moved
        incr levels $best_count
      }
    }
    estimate_parasitics -placement
    puts [format "clock trunk: %d %s branches of %s moved up %d buffers in all, aimed at %.1f ps" $moved $kind \
      $clock $levels $target]
  }
}

# LADDERS
# Moving a branch up cannot make an early branch later. The tree builder gives a tap with few sinks, and a clock
# gate with few registers, a shallower tree than the others, so each branch whose registers come early by more
# than the tolerance gets a ladder of small buffers ahead of its root: its clock gate, or the first buffer below its
# tap. The target is a quantile of all the registers, so that the ladders bring the early branches up to the late
# ones that the lift could not bring down. No cell goes below a branch's root.
set ladder_buffer BUFx2_ASAP7_75t_L
set ladder_quantile 0.8

proc clock_branches {clock} {
  set branches {}
  foreach pin [own_register_pins $clock] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set gate ""
    set last ""
    while {![string match clk_trunk* [$net getName]]} {
      set driver [[$net getFirstOutput] getInst]
      if {[clock_gate $driver]} {
        set gate $driver
      } elseif {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set last $driver
      set net [[clock_input $driver] getNet]
    }
    set root [expr {$gate ne "" ? $gate : $last}]
    if {$root ne ""} {
      dict lappend branches [$root getName] $pin
    }
  }
  return $branches
}

proc build_ladders {clock tolerance} {
  global ladder_buffer ladder_quantile
  set block [ord::get_db_block]

  # A register that the tree builder left on its tap has no branch root, so it gets a ladder buffer of its own.
  set rooted 0
  foreach pin [own_register_pins $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match clk_trunk* [[$iterm getNet] getName]]} {
      insert_buffer -buffer_cell $ladder_buffer -load_pins [list [get_full_name $pin]] \
        -location [lmap value [[$iterm getInst] getLocation] {um $value}] -buffer_name ${clock}_ladder
      incr rooted
    }
  }
  if {$rooted} {
    estimate_parasitics -placement
    puts "clock trunk: $rooted registers on a tap given a ladder buffer"
  }
  set branches [clock_branches $clock]
  set latencies [lsort -real [lmap pin [own_register_pins $clock] {clock_pin_latency $pin}]]
  set target [lindex $latencies [expr {int($ladder_quantile * ([llength $latencies] - 1))}]]

  # Three passes, the first with an assumed stage delay and the later ones with each branch's measured delay
  set steps {}
  set total 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set added 0
    dict for {name pins} $branches {
      set mean [mean_pin_latency $pins]
      set deficit [expr {$target - $mean}]
      if {[dict exists $steps $name]} {
        lassign [dict get $steps $name] before count
        if {$count > 0} {
          dict set steps $name [list $mean 0 [expr {max(5.0, ($mean - $before) / $count)}]]
        }
      }
      if {$deficit < $tolerance} continue
      set step 25.0
      if {[dict exists $steps $name] && [llength [dict get $steps $name]] == 3} {
        set step [lindex [dict get $steps $name] 2]
      }
      set count [expr {$pass ? int(round($deficit / $step)) : max(1, int(0.8 * $deficit / $step))}]
      if {$count < 1} continue
      set inst [$block findInst $name]
      set input [clock_input $inst]
      set pin [$input getMTerm]
      set location [lmap value [$inst getLocation] {um $value}]
      for {set stage 0} {$stage < $count} {incr stage} {
        insert_buffer -buffer_cell $ladder_buffer -load_pins [list $name/[$pin getName]] -location $location \
          -buffer_name ${clock}_ladder
      }
      dict set steps $name [list $mean $count]
      incr added $count
    }
    estimate_parasitics -placement
    incr total $added
    puts [format "clock trunk: pass %d, %d ladder buffers ahead of early %s branches, aimed at %.1f ps" $pass $added \
      $clock $target]
    if {!$added} break
  }
  puts [format "clock trunk: %d ladder buffers on %d branches of %s" $total [llength [dict keys $steps]] $clock]
}

# LANE WINDOW
# Latency of a clock pin at one corner (ps), midway between its early and late arrival, as the port budgets take it
proc corner_latency {pin corner} {
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    if {[dict exists $corners $corner]} {
      return [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  error "clock trunk: no $corner arrival at [get_full_name $pin]"
}

proc mean_corner_latency {pins corner} {
  # The arrivals at a pin are read as they stand, so every edit of the tree is timed first.
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [corner_latency $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Slack of the rank-th worst endpoint (ps)
proc worst_path_slack {from to delay scene {rank 1}} {
  set slacks {}
  foreach end [find_timing_paths -from $from -to $to -path_delay $delay -scenes $scene -group_path_count $rank \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend slacks [get_property $end slack]
  }
  if {![llength $slacks]} {
    error "clock trunk: no $delay path in $scene between the lanes and the top's registers"
  }
  set slacks [lsort -real $slacks]
  return [lindex $slacks [expr {min($rank, [llength $slacks]) - 1}]]
}

# Worst setup at setup_scene and hold at hold_scene (ps) of the paths from the top's registers into the lanes' pins
# and from the lanes to the top's registers. Hold is read at the hold_rank-th worst endpoint, so that a few short
# paths, which take a hold buffer each, do not decide the window. The lanes enter only by their timing views.
set hold_rank 20

proc lane_boundary_slacks {lanes setup_scene hold_scene} {
  global hold_rank
  set launch {}
  set capture {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "" && $iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend launch $pin
    }
  }
  foreach pin [all_registers -data_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "" && $iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend capture $pin
    }
  }
  set inputs {}
  foreach lane $lanes {
    foreach pin [get_pins -of_objects [get_cells -of_objects $lane] -filter "direction == input"] {
      if {![string match */clk [get_full_name $pin]]} {
        lappend inputs $pin
      }
    }
  }
  sta::worst_slack_cmd max
  return [dict create \
    setup_in [worst_path_slack $launch $inputs max $setup_scene] \
    hold_in [worst_path_slack $launch $inputs min $hold_scene $hold_rank] \
    setup_out [worst_path_slack $lanes $capture max $setup_scene] \
    hold_out [worst_path_slack $lanes $capture min $hold_scene $hold_rank] \
    worst_hold_in [worst_path_slack $launch $inputs min $hold_scene] \
    worst_hold_out [worst_path_slack $lanes $capture min $hold_scene]]
}

# The lanes are placed in time by their timing views, not by a figure of their latency. Moving the lane pins later
# by d at SS (r d at FF) gains d of setup into the lanes and loses it out of them, and the other way round for hold.
# The lane pins move by the d that balances the worst setup of the two directions at SS, within the range that keeps
# hold at FF at the hold margin both ways, so that only a few short paths at the boundary need a hold buffer. Delay
# cells go at the root of the lane trunk to move the lanes later, at the root of the register trunk to move them
# earlier.
proc lane_shift {lanes} {
  global hold_margin
  set slacks [lane_boundary_slacks $lanes slow fast]
  dict with slacks {}
  set ratio [expr {[mean_corner_latency $lanes fast] / [mean_corner_latency $lanes slow]}]
  set early [expr {($hold_margin - $hold_out) / $ratio}]
  set late [expr {($hold_in - $hold_margin) / $ratio}]
  set shift [expr {($setup_out - $setup_in) / 2.0}]
  if {$early > $late} {
    set shift [expr {($early + $late) / 2.0}]
  } else {
    set shift [expr {min(max($shift, $early), $late)}]
  }
  puts [format "clock trunk: lane boundary setup %.1f in, %.1f out at SS, hold %.1f in, %.1f out at FF (worst\
    %.1f, %.1f); window %.1f to %.1f ps, shift %.1f ps" $setup_in $setup_out $hold_in $hold_out $worst_hold_in \
    $worst_hold_out $early $late $shift]
  return $shift
}

proc balance_clock_trunk {block_pins} {
  global delay_cells
  set block [ord::get_db_block]
  set geometry [trunk_geometry $block_pins]
  set location [list [dict get $geometry root_x] [dict get $geometry trunk_y]]
  lift_late_branches clk 10.0
  build_ladders clk 10.0
  set registers [own_register_pins clk]
  set lanes [lmap entry $block_pins {get_pins [[[lindex $entry 0] getInst] getName]/clk}]
  # A side overshoots by up to one cell. A BUFx4 ahead of a trunk buffer took 29 ps, so the fine steps are
  # trunk buffers, and the second look takes them alone.
  set cells [concat [lrange $delay_cells 0 end-1] [list $::trunk_buffer]]
  for {set round 0} {$round < 2} {incr round} {
    set mean [mean_pin_latency $registers]
    set arrival [mean_pin_latency $lanes]
    puts [format "clock trunk: registers at %.1f ps, lane pins at %.1f ps" $mean $arrival]
    set shift [lane_shift $lanes]
    if {$shift > 10.0} {
      insert_delay clk_lanes/A [expr {$arrival + $shift}] [list mean_pin_latency $lanes] $cells clk_lanes_delay \
        $location
    } elseif {$shift < -10.0} {
      insert_delay clk_trunk/A [expr {$mean - $shift}] [list mean_pin_latency $registers] $cells clk_trunk_delay \
        $location
    } else {
      break
    }
    estimate_parasitics -placement
    set cells [list $::trunk_buffer]
  }
  foreach corner {slow fast} {
    puts [format "clock trunk: at %s registers at %.1f ps, lane pins at %.1f ps" $corner \
      [mean_corner_latency $registers $corner] [mean_corner_latency $lanes $corner]]
  }
  lane_shift $lanes

  # Every other clock meets clk at the clk registers that take its data, at FF, where a late launch breaks hold.
  # Only the other clock can be delayed, and only by buffers: a chain of delay cells matched at FF came 84 ps late
  # at SS, since those cells slow down more than the buffers of the clk tree.
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name eq "clk"} continue
    set into [crossing_register_pins $name clk]
    if {![llength [dict get $into clk]] || ![llength [dict get $into $name]]} {
      error "clock trunk: no path from $name into clk"
    }
    set target [mean_corner_latency [dict get $into clk] fast]
    set port [clock_port $name]
    set root [root_buffer $port {} $::branch_buffer ${name}_root]
    insert_delay $root/A $target [list mean_corner_latency [dict get $into $name] fast] [lrange $delay_cells end end] \
      ${name}_delay [root_location $port]
    estimate_parasitics -placement
    report_crossing_latency $name
  }
}

# Mean latency at each corner of the registers at both ends of the paths between clock and clk
proc report_crossing_latency {clock {corners {slow fast}}} {
  foreach {from to} [list $clock clk clk $clock] {
    set pins [crossing_register_pins $from $to]
    foreach corner $corners {
      set launch [mean_corner_latency [dict get $pins $from] $corner]
      set capture [mean_corner_latency [dict get $pins $to] $corner]
      puts [format "clock trunk: %s to %s at %s, %d launching registers at %.1f ps, %d capturing at %.1f ps,\
        capture less launch %.1f ps" $from $to $corner [llength [dict get $pins $from]] $launch \
        [llength [dict get $pins $to]] $capture [expr {$capture - $launch}]]
    }
  }
}

# REPORTS
# One session for each corner, as sign-off loads them
proc report_clock_trunk {stage} {
  global out
  set commands {}
  foreach corner {slow typical fast} {
    lappend commands "CLOCK_STAGE=$stage CLOCK_CORNER=$corner openroad -no_init -no_splash -exit -threads 1\
      flow/obelisk_pfu/clock_report.tcl > $out/logs/$stage.clock.$corner.log 2>&1"
  }
  exec sh -c "[join $commands { & }] & wait"
  foreach corner {slow typical fast} {
    set report $out/reports/$stage.clock.$corner.txt
    if {![file exists $report]} {
      error "clock trunk: no $report, see $out/logs/$stage.clock.$corner.log"
    }
    puts [exec cat $report]
  }
}
