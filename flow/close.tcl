# CLOSURE STAGE ON THE ROUTED DATABASE (5_4_close)
# The last sign-off misses after the repair stage (runs/R029: 65 slew pins, one clock leaf 110 um from its
# registers, 3 hold endpoints at lane inputs, one setup endpoint) are fixed here by a scripted ECO, in rounds and a
# last step, each a session of its own:
#   CLOSE_STEP=route  a round: the edits named in CLOSE_EDITS, in that order, on CLOSE_FROM.odb with its extraction,
#                     legalization of the changed cells with every other cell locked, and the route of the nets that
#                     they touch: writes CLOSE_TO.odb (5_4_close_route unless named), which is extracted in a session
#                     of its own (flow/extract.tcl) and can be the next round's CLOSE_FROM
#   CLOSE_STEP=swap   threshold-voltage swaps for setup on the extraction of the last round, CLOSE_ROUTED
#                     (5_4_close_route unless named); no cell changes its footprint and no wire moves: writes
#                     5_4_close.odb, which the final stage reads
# The edits (CLOSE_EDITS, "hold slew leaf" unless named):
#   hold   a delay cell at each hold miss at FF
#   slew   a larger drive or a repeater for each pin over the slew limit
#   leaf   a clock leaf far from its registers moved to them
#   trim   a delay cell on a setup path under the margin sized to the least delay that its hold paths allow
# R029's second round on the top runs "slew leaf trim hold" on the first round's route: its first round
# ("hold slew leaf") moved the request clock's leaf 63 ps earlier, so the hold cells that the late leaf had called
# for now cost setup, and its repeaters, put in after the hold step, made two new hold misses.
# A level whose repair stage leaves nothing to fix gets a copy of its database from both steps.
source flow/load.tcl
source flow/backend.tcl
source flow/route_stop.tcl
source flow/names.tcl

set ::clock_tree_built 1
set step $::env(CLOSE_STEP)
set from $::env(CLOSE_FROM)
set start [clock seconds]
set to [expr {[info exists ::env(CLOSE_TO)] ? $::env(CLOSE_TO) : "5_4_close_route"}]
set routed [expr {[info exists ::env(CLOSE_ROUTED)] ? $::env(CLOSE_ROUTED) : "5_4_close_route"}]
set edits [expr {[info exists ::env(CLOSE_EDITS)] ? $::env(CLOSE_EDITS) : "hold slew leaf"}]
# Reports and the list of pins without access take the round's name (5_4_close for 5_4_close_route).
set tag [regsub {_route$} $to {}]

# MARGINS
# A slew repair aims 10% under the limit, since the route that follows lengthens some nets again (R019, R028). Hold is
# repaired to 10 ps at FF and setup to the sign-off margin of 25 ps at SS plus 5 ps, as in the repair stage.
set close_slew_target 0.9
set close_hold_margin 10
set close_setup_margin 30
# A clock leaf whose farthest register lies this far (um, Manhattan) from its buffer is moved to its registers
# (R029: clkbuf_3_3__f_u_coalescer.request_clk, 110 um, 215 ps of slew at TT).
set close_leaf_reach 80
# The buffer that a slew repair inserts where no larger drive of the driver meets the target
set close_slew_buffer BUFx12f_ASAP7_75t_SL
# Delay cells for hold, tried in turn at each missing endpoint
set close_hold_cells {HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R
  HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L}

# Cells that a delay cell on a setup path may take instead, when its hold paths allow less delay (trim)
set close_trim_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_SL
  HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L
  HB3xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_R
  HB4xp67_ASAP7_75t_L}

proc worst_slack {corner type} {
  sta::worst_slack_scene [sta::find_scene $corner] $type
}

proc load_routed {stage} {
  global out
  load_stage $out/$stage.odb
  apply_flow_constraints
  rename_nets_apart close
  foreach corner {slow fast} {
    read_spef -corner $corner $out/$stage.spef
  }
}

proc close_report {label} {
  foreach corner {slow fast} {
    puts "close: $label $corner setup [sta::format_time [worst_slack $corner max] 1] hold [sta::format_time [worst_slack $corner min] 1]"
  }
}

# A pin of an instance, or a port of the level (an output endpoint such as scan_out[30])
proc pin_object {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    error "close: no pin or port named $name"
  }
  return $object
}

proc pin_slack {pin type corner} {
  set paths [find_timing_paths -to [pin_object $pin] -path_delay $type -scenes $corner]
  if {![llength $paths]} {
    error "close: no $type path to $pin at $corner"
  }
  # get_property gives the slack in the design's time unit (ps)
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} {
    error "close: no slack read for $pin: $slack"
  }
  return $slack
}

# Worst slack of the paths of one kind through a pin, at one corner (ps); a pin on no such path reads 1e6.
proc through_slack {pin type corner} {
  set paths [find_timing_paths -through [get_pins $pin] -path_delay $type -scenes $corner]
  if {![llength $paths]} {
    return 1e6
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} {
    error "close: no slack read through $pin: $slack"
  }
  return $slack
}

# The worst hold slack through a pin at FF and SS
proc through_hold {pin} {
  expr {min([through_slack $pin min fast], [through_slack $pin min slow])}
}

# The setup paths under a slack (ps) at SS, or the hold paths at FF, worst first, each as its endpoint and the output
# pins of its cells from its start (db pins). All are read before any other timing query, since the next query frees
# the paths of the last.
proc timing_paths {type corner limit} {
  set found {}
  foreach path [find_timing_paths -path_delay $type -scenes $corner -group_path_count 1000 -slack_max $limit] {
    set outputs {}
    foreach point [get_property $path points] {
      set db_pin [sta::sta_to_db_pin [get_property $point pin]]
      if {$db_pin eq "NULL" || $db_pin eq ""} continue
      if {[$db_pin isOutputSignal]} {
        lappend outputs $db_pin
      }
    }
    lappend found [list [get_full_name [get_property $path endpoint]] $outputs]
  }
  return $found
}

proc setup_paths {limit} {
  timing_paths max slow $limit
}

set stream [open $::env(DONT_USE)]
set banned [split [string trim [read $stream]] "\n"]
close $stream

# ------------------------------------------------------------------------------------------------------------------
# SWAP
# Each endpoint under the setup margin at SS, worst first: the cells of its worst path, from its start, each take
# their SLVT flavour (same footprint) where that raises the endpoint's slack and leaves the hold paths through the
# cell at the hold margin or where they were. Registers and clock gates keep their flavour. The swaps are made by
# swapMaster here rather than by repair_timing, which stopped with Signal 11 in grt::GlobalRouter::addDirtyNet on its
# first swap in a session without a global route (R029).
if {$step eq "swap"} {
  load_routed $routed
  set block [ord::get_db_block]
  close_report routed
  set widths [dict create]
  foreach inst [$block getInsts] {
    dict set widths [$inst getName] [list [[$inst getMaster] getName] [[$inst getMaster] getWidth]]
  }
  set tried {}
  set swapped 0
  set limit [expr {$close_setup_margin - 1e-3}]
  foreach item [setup_paths $limit] {
    lassign $item endpoint outputs
    set slack [pin_slack $endpoint max slow]
    foreach db_pin $outputs {
      if {$slack >= $close_setup_margin} break
      set inst [$db_pin getInst]
      set master [[$inst getMaster] getName]
      if {$inst in $tried || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]
          || [regexp {^(ICG|DHL|DLL|SDF|DFF)} $master]} continue
      lappend tried $inst
      set flavour [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL}]
      if {$flavour eq $master || $flavour in $banned} continue
      set candidate [[ord::get_db] findMaster $flavour]
      if {$candidate eq "NULL" || [$candidate getWidth] != [[$inst getMaster] getWidth]} continue
      set out_pin [$inst getName]/[[$db_pin getMTerm] getName]
      set hold_before [through_hold $out_pin]
      $inst swapMaster $candidate
      set after [pin_slack $endpoint max slow]
      set hold_after [through_hold $out_pin]
      if {$after > $slack + 0.5 && $hold_after >= min($close_hold_margin, $hold_before)} {
        incr swapped
        puts [format "close: %s %s to %s for %s (setup %.1f to %.1f ps, hold %.1f to %.1f ps)" [$inst getName] \
          $master $flavour $endpoint $slack $after $hold_before $hold_after]
        set slack $after
      } else {
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $widths $name]} {
      error "close: $name was added by the threshold-voltage step"
    }
    lassign [dict get $widths $name] master width
    if {$master ne [[$inst getMaster] getName] && $width != [[$inst getMaster] getWidth]} {
      error "close: $name changed its width from $master to [[$inst getMaster] getName]"
    }
  }
  puts "close: $swapped cells swapped to another threshold voltage"

  # HOLD BY SLOWER FLAVOURS
  # A hold miss at FF that the route left takes slower flavours of the same footprint along its path, from the
  # endpoint back, where the setup paths through the cell keep the setup margin (or what they had): no wire moves.
  set slowed 0
  foreach item [timing_paths min fast -1e-3] {
    lassign $item endpoint outputs
    set slack [pin_slack $endpoint min fast]
    foreach db_pin [lreverse $outputs] {
      if {$slack >= $close_hold_margin} break
      set inst [$db_pin getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]
          || [regexp {^(ICG|DHL|DLL|SDF|DFF)} $master] || [string match clk* [$inst getName]]} continue
      if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavour]} continue
      set out_pin [$inst getName]/[[$db_pin getMTerm] getName]
      set setup_before [through_slack $out_pin max slow]
      set best [list $master $slack]
      foreach slower [dict get {SL {L R} L {R} R {}} $flavour] {
        set candidate [[ord::get_db] findMaster $base$slower]
        if {$candidate eq "NULL" || $base$slower in $banned || [$candidate getWidth] != [[$inst getMaster] getWidth]} continue
        $inst swapMaster $candidate
        set hold [pin_slack $endpoint min fast]
        set setup [through_slack $out_pin max slow]
        if {$hold > [lindex $best 1] + 0.1 && $setup >= min($close_setup_margin, $setup_before)} {
          set best [list $base$slower $hold]
        }
        if {$hold >= $close_hold_margin} break
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
      if {[lindex $best 0] ne $master} {
        incr slowed
        puts [format "close: %s %s to %s for %s (hold %.1f to %.1f ps)" [$inst getName] $master [lindex $best 0] \
          $endpoint $slack [lindex $best 1]]
        set slack [lindex $best 1]
      }
    }
  }
  puts "close: $slowed cells swapped to a slower threshold voltage for hold"
  close_report swapped
  report_timing_summary 5_4_close
  write_db $out/5_4_close.odb
  puts "close: [expr {[clock seconds] - $start}] s"
  exit
}


if {$step ne "route"} {
  error "close: CLOSE_STEP is route or swap, not $step"
}

load_routed $from
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_timing_summary ${tag}_before
close_report before


# The router's incremental mode is opened ahead of any change (flow/fix.tcl, R020).
global_route -start_incremental

set changed {}
set reroute {}
proc touch_inst {inst} {
  global changed reroute
  if {$inst ni $changed} {
    lappend changed $inst
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $reroute} {
      lappend reroute $net
    }
  }
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inside_block {block x y} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc checked_insert {net pins cell location name} {
  global dbu
  set block [ord::get_db_block]
  set names [lmap pin $pins {get_full_name $pin}]
  insert_buffer -buffer_cell $cell -net $net -load_pins $pins \
    -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  # With one load pin insert_buffer ignores -net (RSZ-0069), and may name the buffer itself: the new buffer is found
  # as the driver of the first load pin.
  set load [sta::sta_to_db_pin [lindex $pins 0]]
  set inst NULL
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq "NULL"} {
    error "close: insert_buffer left [lindex $names 0] without a driver"
  }
  if {[[$inst getMaster] getName] ne $cell} {
    error "close: the driver of [lindex $names 0] is [$inst getName], not a new $cell"
  }
  puts "close: [$inst getName] inserted as $name"
  lassign [inst_centre $inst] x y
  if {abs($x - [lindex $location 0]) > 5 * $dbu || abs($y - [lindex $location 1]) > 5 * $dbu} {
    error "close: $name placed at [expr {$x / $dbu}] [expr {$y / $dbu}] um, not where it was asked"
  }
  return $inst
}

# A name for a new cell of an edit that no instance has yet (a later round goes on counting)
proc free_name {prefix counter_name} {
  upvar #0 $counter_name counter
  set block [ord::get_db_block]
  while 1 {
    set name ${prefix}_[incr counter]
    if {[$block findInst $name] eq "NULL"} {
      return $name
    }
  }
}

# HOLD
# An endpoint that misses hold at FF gets a delay cell in front of it alone, beside the endpoint's pin (outside a
# lane where the pin is a lane's). Each cell of the list is tried in place; the one kept meets the hold margin with
# the most setup slack at SS, or else gives the most hold slack with setup met. The cell's short output net has no
# extraction here, and the net that it now ends keeps the extraction it had with the endpoint's pin, so the route's
# extraction judges the result. Run after the edits that split or speed up nets (slew, leaf, trim), since those make
# hold misses of their own (R029: two lane-2 inputs, whose nets the first round's repeaters split after its hold step).
# Only misses are repaired: with the endpoints under the margin as well, a trial on the first round's route put in 77
# cells, each judged by that stale extraction 10 to 45 ps short of what it gives, and left a sibling load at -10.9 ps.
proc hold_endpoints {margin} {
  set found {}
  set limit [expr {$margin - 1e-3}]
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -slack_max $limit] {
    lappend found [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $found
}

set hold_index 0
proc edit_hold {} {
  global close_hold_cells close_hold_margin
  set hold_cells 0
  set hold_misses [hold_endpoints 0]
  if {![llength $hold_misses] && [worst_slack fast min] < 0} {
    error "close: hold misses at FF, but none read from the endpoint report"
  }
  foreach item $hold_misses {
    lassign $item pin slack
    set db_pin [sta::sta_to_db_pin [get_pins $pin]]
    if {[$db_pin getNet] eq "NULL"} {
      error "close: hold endpoint $pin has no net"
    }
    lassign [iterm_centre $db_pin] x y
    set name [free_name close_hold hold_index]
    incr hold_cells
    set cell [checked_insert [get_nets -of_objects [get_pins $pin]] [get_pins $pin] [lindex $close_hold_cells 0] \
      [list $x $y] $name]
    set best ""
    set report {}
    foreach candidate $close_hold_cells {
      $cell swapMaster [[ord::get_db] findMaster $candidate]
      set hold [pin_slack $pin min fast]
      set setup [pin_slack $pin max slow]
      lappend report "$candidate $hold/$setup"
      set meets [expr {$hold >= $close_hold_margin && $setup >= 0}]
      if {$best eq ""} {
        set best [list $candidate $hold $setup $meets]
        continue
      }
      lassign $best _ best_hold best_setup best_meets
      if {($meets && (!$best_meets || $setup > $best_setup)) || (!$meets && !$best_meets && $setup >= 0 && $hold > $best_hold)} {
        set best [list $candidate $hold $setup $meets]
      }
    }
    $cell swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    touch_inst $cell
    puts "close: $name [lindex $best 0] before $pin (hold $slack ps before; hold/setup ps by cell: [join $report {, }])"
  }
  puts "close: $hold_cells hold cells"
}

# SLEW
# Pins over the limit on the routed extraction, with the limit that applies there
proc slew_violations {} {
  set found {}
  with_output_to_variable text {report_check_types -max_slew -violators -digits 2}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin limit slew]} {
      lappend found [list $pin $limit $slew]
    }
  }
  return $found
}

proc worst_load_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "close: no slew at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc drive_strength {drive} {
  if {[regexp {^xp(\d+)$} $drive -> digits]} {
    return [expr {double("0.$digits")}]
  }
  return [string range $drive 1 end]
}

# Every larger drive of a master's function in SLVT outside the don't-use list, smallest first
proc stronger_masters {master banned} {
  if {![regexp {^([A-Z0-9]+?)(xp\d+|x\d+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> function drive suffix]} {
    return {}
  }
  set own [drive_strength $drive]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^${function}(xp\\d+|x\\d+)f?_ASAP7_75t_SL\$" $name -> other] || $name in $banned} continue
      set strength [drive_strength $other]
      if {$strength > $own} {
        lappend found [list $candidate $strength]
      }
    }
  }
  return [lmap item [lsort -real -index 1 $found] {lindex $item 0}]
}

set buffer_index 0
proc edit_slew {} {
  global banned close_slew_target close_slew_buffer block
  set slew_sized 0
  set slew_buffered 0
  set slew_unmet {}
  set done_nets {}
  foreach violation [slew_violations] {
    lassign $violation pin limit slew
    set net [get_nets -of_objects [get_pins $pin]]
    set net_name [get_full_name $net]
    if {$net_name in $done_nets} continue
    lappend done_nets $net_name
    set target [expr {$limit * $close_slew_target}]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "close: $net_name has [llength $drivers] drivers"
    }
    set driver_iterm [sta::sta_to_db_pin $drivers]
    set inst [$driver_iterm getInst]
    set master [$inst getMaster]

    # The smallest larger drive that meets the target on the net's own extraction; the drive with the least slew is
    # kept in case no buffer can help.
    set met ""
    set least [list $master [worst_load_slew $net]]
    if {![$master isBlock]} {
      foreach candidate [stronger_masters [$master getName] $banned] {
        $inst swapMaster $candidate
        set worst [worst_load_slew $net]
        if {$worst < [lindex $least 1]} {
          set least [list $candidate $worst]
        }
        if {$worst <= $target} {
          set met $candidate
          break
        }
      }
      if {$met eq ""} {
        $inst swapMaster $master
      }
    }
    if {$met ne ""} {
      incr slew_sized
      touch_inst $inst
      puts [format "close: %s %s to %s for %s (%.1f ps, limit %.1f)" [$inst getName] [$master getName] \
        [$met getName] $pin $slew $limit]
      continue
    }

    # Otherwise a buffer drives the loads over the target: midway between the driver and them where that point lies
    # outside the lanes, else at the driver, so that the driver sees a short net.
    set far {}
    set xs {}
    set ys {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property $load slew_max] > $target} {
        lappend far $load
        lassign [iterm_centre [sta::sta_to_db_pin $load]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    lassign [iterm_centre $driver_iterm] dx dy
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    # Points along the two L-shaped paths from the driver to the loads' centre, from halfway outwards; the first that
    # lies outside every lane is taken.
    set location [list $dx $dy]
    set where "at the driver"
    if {![$master isBlock]} {
      set length [expr {abs($cx - $dx) + abs($cy - $dy)}]
      foreach fraction {0.5 0.4 0.6 0.3 0.7} {
        set reach [expr {$fraction * $length}]
        set vertical [expr {abs($cy - $dy)}]
        set horizontal [expr {abs($cx - $dx)}]
        set sx [expr {$cx >= $dx ? 1 : -1}]
        set sy [expr {$cy >= $dy ? 1 : -1}]
        # vertical first, then horizontal first
        set points {}
        if {$reach <= $vertical} {
          lappend points [list $dx [expr {$dy + $sy * $reach}]]
        } else {
          lappend points [list [expr {$dx + $sx * ($reach - $vertical)}] $cy]
        }
        if {$reach <= $horizontal} {
          lappend points [list [expr {$dx + $sx * $reach}] $dy]
        } else {
          lappend points [list $cx [expr {$dy + $sy * ($reach - $horizontal)}]]
        }
        foreach point $points {
          if {![inside_block $block {*}$point]} {
            set location [lmap value $point {expr {round($value)}}]
            set where "at [format %.0f [expr {100 * $fraction}]]% of the way"
            break
          }
        }
        if {$where ne "at the driver"} break
      }
    }
    # A buffer at the driver helps only where the driver is a lane's pin; a cell's own net to loads that lie beyond a
    # lane (the fill and index broadcasts from the strip to the northern row's pins, over the southern row) takes the
    # drive with the least slew instead, and stays listed where that is still over the limit.
    if {$where eq "at the driver" && ![$master isBlock]} {
      lassign $least strongest worst
      if {$strongest ne $master} {
        $inst swapMaster $strongest
        touch_inst $inst
        incr slew_sized
      }
      if {$worst > $limit} {
        lappend slew_unmet $pin
      }
      puts [format "close: %s %s to %s for %s (%.1f ps, %.1f ps with it, limit %.1f): no point outside the lanes for a buffer" \
        [$inst getName] [$master getName] [$strongest getName] $pin $slew $worst $limit]
      continue
    }
    set name [free_name close_slew buffer_index]
    set buffer [checked_insert $net $far $close_slew_buffer $location $name]
    incr slew_buffered
    touch_inst $buffer
    touch_inst $inst
    puts [format "close: %s (%s) %s for %d loads of %s over %.1f ps (%s %.1f ps, limit %.1f)" $name \
      $close_slew_buffer $where [llength $far] $net_name $target $pin $slew $limit]
  }
  puts "close: slew: $slew_sized drivers sized up, $slew_buffered buffers inserted"
  foreach pin $slew_unmet {
    puts "close: slew over the limit at $pin on this extraction after its repair"
  }
}

# CLOCK LEAVES FAR FROM THEIR REGISTERS
# A leaf buffer whose registers lie far from it moves to their centre, and hangs from the buffer of the level above
# in its own tree that lies nearest to them (R029: the request clock's leaf 3_3 sat at x = 181 um under the western
# branch while its eight registers sit at x = 260 to 277 um, beside the eastern branch's buffer).
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc edit_leaf {} {
  global block dbu close_leaf_reach reroute
  set leaves_moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set out_iterm [output_iterm $inst]
    if {$out_iterm eq "NULL" || [$out_iterm getNet] eq "NULL"} continue
    set sinks {}
    foreach iterm [[$out_iterm getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend sinks [$iterm getInst]
      }
    }
    if {![llength $sinks]} continue
    # A leaf drives registers and clock gates only, no other clock buffer
    set leaf 1
    foreach sink $sinks {
      if {[string match clkbuf_* [$sink getName]]} {
        set leaf 0
      }
    }
    if {!$leaf} continue
    lassign [inst_centre $inst] bx by
    set far 0
    set sx 0
    set sy 0
    foreach sink $sinks {
      lassign [inst_centre $sink] x y
      set far [expr {max($far, abs($x - $bx) + abs($y - $by))}]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    if {$far <= $close_leaf_reach * $dbu} continue
    set cx [expr {$sx / [llength $sinks]}]
    set cy [expr {$sy / [llength $sinks]}]

    set in_iterm [input_iterm $inst]
    set parent_net [$in_iterm getNet]
    set parent [driver_inst $parent_net]
    set grand [driver_inst [[input_iterm $parent] getNet]]
    if {$parent eq "NULL" || $grand eq "NULL"} {
      error "close: the tree above [$inst getName] has no buffer two levels up"
    }
    set best $parent
    lassign [inst_centre $parent] px py
    set best_distance [expr {abs($px - $cx) + abs($py - $cy)}]
    foreach iterm [[[output_iterm $grand] getNet] getITerms] {
      set other [$iterm getInst]
      if {$other eq $grand || ![string match clkbuf_* [$other getName]]} continue
      lassign [inst_centre $other] ox oy
      set distance [expr {abs($ox - $cx) + abs($oy - $cy)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    foreach net [list $parent_net [[output_iterm $best] getNet]] {
      if {$net ni $reroute} {
        lappend reroute $net
      }
    }
    if {$best ne $parent} {
      $in_iterm disconnect
      $in_iterm connect [[output_iterm $best] getNet]
    }
    set box [$inst getBBox]
    $inst setLocation [expr {$cx - ([$box xMax] - [$box xMin]) / 2}] [expr {$cy - ([$box yMax] - [$box yMin]) / 2}]
    touch_inst $inst
    incr leaves_moved
    puts [format "close: %s moved from (%.1f, %.1f) to its %d registers at (%.1f, %.1f) um, farthest %.1f um; it hangs from %s (was %s)" \
      [$inst getName] [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}] [llength $sinks] \
      [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] [expr {$far / double($dbu)}] [$best getName] [$parent getName]]
  }
  puts "close: $leaves_moved clock leaves moved"
}

# TRIM
# A delay cell on a setup path under the margin at SS takes, of the cells of the trim list, one whose hold paths keep
# the hold margin at FF and SS (or the slack they had, where that was less): of those that bring the setup paths
# through it to the setup margin, the one with the most hold slack, else the one with the most setup slack. A cell
# keeps its nets, so the extraction still holds for them; the new footprint is legalized and routed with the rest.
# The paths are read again after each pass, since an endpoint's next path can hold other delay cells.
proc edit_trim {} {
  global close_setup_margin close_hold_margin close_trim_cells banned
  set trimmed 0
  set seen {}
  set limit [expr {$close_setup_margin - 1e-3}]
  for {set pass 1} {$pass <= 4} {incr pass} {
    set trimmed_before $trimmed
    foreach item [setup_paths $limit] {
      foreach db_pin [lindex $item 1] {
        set inst [$db_pin getInst]
        set master [[$inst getMaster] getName]
        if {$inst in $seen || ![string match HB* $master]} continue
        lappend seen $inst
        set out_pin [$inst getName]/[[$db_pin getMTerm] getName]
        set setup [through_slack $out_pin max slow]
        # A cell whose own setup paths meet the margin lies on an endpoint's other path: it stays as it is.
        if {$setup >= $close_setup_margin} continue
        set hold [through_hold $out_pin]
        set floor [expr {min($close_hold_margin, $hold)}]
        set results [list [list $master $setup $hold]]
        set report {}
        foreach candidate $close_trim_cells {
          if {$candidate eq $master || $candidate in $banned} continue
          set cell [[ord::get_db] findMaster $candidate]
          if {$cell eq "NULL"} continue
          $inst swapMaster $cell
          set candidate_setup [through_slack $out_pin max slow]
          set candidate_hold [through_hold $out_pin]
          lappend report [format "%s %.1f/%.1f" $candidate $candidate_hold $candidate_setup]
          if {$candidate_hold >= $floor} {
            lappend results [list $candidate $candidate_setup $candidate_hold]
          }
        }
        set meeting [lmap result $results {expr {[lindex $result 1] >= $close_setup_margin ? $result : [continue]}}]
        if {[llength $meeting]} {
          set best [lindex [lsort -real -decreasing -index 2 $meeting] 0]
        } else {
          set best [lindex [lsort -real -decreasing -index 1 $results] 0]
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        if {[lindex $best 0] eq $master} continue
        touch_inst $inst
        incr trimmed
        puts [format "close: %s %s to %s (setup %.1f to %.1f ps, hold %.1f to %.1f ps; hold/setup ps by cell: %s)" \
          [$inst getName] $master [lindex $best 0] $setup [lindex $best 1] $hold [lindex $best 2] [join $report {, }]]
      }
    }
    if {$trimmed == $trimmed_before} break
  }
  puts "close: $trimmed delay cells trimmed"
}

# THE EDITS OF THIS ROUND, IN ORDER
foreach edit $edits {
  if {$edit ni {hold slew leaf trim}} {
    error "close: no edit named $edit"
  }
  puts "close: edit $edit"
  edit_$edit
}

# LEGALIZATION
# Every other cell is locked, so that only the changed cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $changed {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $changed {
  touch_inst $inst
}

# The nets of every cell within a micron of a changed cell are routed again too (DRT-1231, flow/fix.tcl).
set reach [expr {$dbu * 1}]
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
    if {[[$other getMaster] isBlock]} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $reroute} {
        lappend reroute $net
      }
    }
  }
}

# Pins that had no access point in an earlier run of this step (flow/route_stop.tcl)
set unwire_file $out/$tag.unwire
if {[file exists $unwire_file]} {
  set stream [open $unwire_file]
  foreach pin [split [string trim [read $stream]] "\n"] {
    set net [pin_net $block $pin close]
    if {$net ni $reroute} {
      lappend reroute $net
    }
  }
  close $stream
}

# ROUTE AGAIN
# CLOSE_ROUTE_SCOPE=all (the lane's kit-update ECO, mk/eco.mk) takes the wires off every signal net, each routed
# again in its guides: the nets that the edits touch get new guides from the global route's update, every other
# net keeps the guides it was routed in. With every other wire kept (the default, touched), the ECO's round took
# 11,276 s on six threads to one marker, and a route of that marker's two nets did not converge (R030).
set route_scope [expr {[info exists ::env(CLOSE_ROUTE_SCOPE)] ? $::env(CLOSE_ROUTE_SCOPE) : "touched"}]
if {$route_scope ni {touched all}} {
  error "close: CLOSE_ROUTE_SCOPE is $route_scope, not touched or all"
}
foreach net $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "close: [llength $changed] cells changed, [llength $reroute] nets routed again"
global_route -end_incremental
if {$route_scope eq "all"} {
  set all_opened 0
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr all_opened
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    error "close: [llength $unguided] nets have no guides to be routed in, [lrange $unguided 0 9]"
  }
  puts "close: scope all, the wires of $all_opened more nets taken off"
}
route_or_stop $unwire_file close -output_drc $out/reports/$tag.drc.rpt -droute_end_iter 8 -verbose 1
global_connect
set antennas [check_antennas -report_file $out/reports/$tag.antenna.txt]
set stream [open $out/reports/$tag.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "close: $violations router violations, $antennas antenna violations"
write_db $out/$to.odb
puts "close: [expr {[clock seconds] - $start}] s"