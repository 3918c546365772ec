set cts_extra_args {}
# A level that builds a clock trunk of its own names the command that builds, balances and reports it.
set clock_trunk {}
set memory_masters {}
set memory_clock_advance 0
set memory_pin_buffer BUFx4_ASAP7_75t_L
set scan_port_buffer BUFx4_ASAP7_75t_L
set branch_buffer BUFx12_ASAP7_75t_L
set delay_cells {HB4xp67_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set macro_clock_pins {}
set latency_matches {}
set block_masters {}
set register_roots {}
set register_root_buffer BUFx16f_ASAP7_75t_L
set leaf_balance {}
set grt_extra_args {}
set grt_drop_ndr 0
set grt_repair_parasitics global_routing
set grt_repair 1
set cts_repair 1
# Electrical repair aims this far inside the slew and load limits (percent), since detailed routing lengthens nets
# that repair saw only as estimates: the lane's first routed pass broke the 320 ps slew limit on 73 pins of its scan
# enable tree (runs/R006).
set slew_margin 20
set cap_margin 10
source flow/$level/backend.tcl

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# OpenSTA's skew and latency reports of the built tree
proc report_clock_skew_summary {stage} {
  global out
  set report $out/reports/$stage.skew.txt
  report_clock_skew -setup > $report
  report_clock_skew -hold >> $report
  report_clock_latency >> $report
  puts [exec cat $report]
}

# FLOW-ONLY CONSTRAINTS
# The flow's SDC leaves scan_en free so that shift paths get hold repair, and so times it at the functional period
# as well. Sign-off never does: its functional mode holds scan_en at 0 and its shift mode runs at 10 ns. The setup
# paths from scan_en, which reach clock gates that the tree clocks early, are therefore taken out of the repair.
proc apply_flow_constraints {} {
  set_false_path -setup -from [get_ports scan_en]
}

# Mean latency of the clock's registers at the slow corner in ps, over the registers whose names match patterns.
proc mean_register_latency {clock {patterns *}} {
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend values [clock_pin_latency $pin]
        break
      }
    }
  }
  if {![llength $values]} {
    error "no register of $clock matches $patterns"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Latest rising arrival of the clock at a pin (ps), which is the slow corner's wherever both corners are loaded.
proc clock_pin_latency {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {double($arrival)}]
}

# MEMORY CLOCKS
# The clock whose source port drives net, through buffers and inverters
proc net_clock {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
          if {[get_full_name $source] eq [$term getName]} {
            return [get_name $clock]
          }
        }
      }
      error "cts: port [$term getName] of net $name is no clock's source"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUFx|CKINVDCx|INVx|HB)} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "cts: net $name is not driven from a clock port"
}

# Memory clock pins get a branch of their own from the clock port: a root buffer amid them, one buffer beside each
# pin, and delay cells ahead of the root until the pins' mean latency is advance (ps) below that of the registers. A
# memory has setup to spare on both sides, while its inputs need about 50 ps of hold, which a memory clocked with the
# registers would leave to hold buffers. Hung on the register tree instead, the memories loaded its upper nets with
# long wires and came out 60 to 100 ps later than meant (runs/R004).
proc build_memory_branch {memory_pins advance root_buffer pin_buffer delay_cells} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set clocks {}
  foreach entry $memory_pins {
    lassign $entry iterm name
    dict set clocks [net_clock $name] 1
  }
  if {[dict size $clocks] != 1} {
    error "cts: the memories are clocked from [dict keys $clocks], expected one clock"
  }
  set clock [lindex [dict keys $clocks] 0]
  set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  set target [expr {[mean_register_latency $clock] - $advance}]

  # Root amid the pins, fed from the port's net
  set xs {}
  set ys {}
  foreach entry $memory_pins {
    lassign [iterm_location [lindex $entry 0]] x y
    lappend xs [expr {$x / $dbu}]
    lappend ys [expr {$y / $dbu}]
  }
  set root_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set root_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set root [place_clock_buffer ${clock}_memory_root $root_buffer $root_x $root_y]
  [$root findITerm A] connect [$port getNet]
  set root_net [connect_clock_net ${clock}_memory_root $root {}]

  # One buffer beside each pin, just outside its macro's nearest edge
  set index 0
  foreach entry $memory_pins {
    set iterm [lindex $entry 0]
    lassign [iterm_location $iterm] x y
    set box [[$iterm getInst] getBBox]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    set margin [expr {3.0 * $dbu}]
    switch $side {
      0 { set x [expr {[$box xMin] - $margin}] }
      1 { set x [expr {[$box xMax] + $margin}] }
      2 { set y [expr {[$box yMin] - $margin}] }
      3 { set y [expr {[$box yMax] + $margin}] }
    }
    set buffer [place_clock_buffer ${clock}_memory_$index $pin_buffer [expr {$x / $dbu}] [expr {$y / $dbu}]]
    [$buffer findITerm A] connect $root_net
    connect_clock_net ${clock}_memory_$index $buffer [list $iterm]
    incr index
  }
  estimate_parasitics -placement

  set pins [lmap entry $memory_pins {
    set iterm [lindex $entry 0]
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
  insert_delay [$root getName]/A $target [list mean_pin_latency $pins] $delay_cells ${clock}_memory_delay \
    [list $root_x $root_y]
  foreach pin $pins {
    puts [format "cts: %s at %.1f ps" [get_full_name $pin] [clock_pin_latency $pin]]
  }
  puts [format "cts: memories at %.1f ps for a target of %.1f ps, registers at %.1f ps" [mean_pin_latency $pins] \
    $target [mean_register_latency $clock]]
}

proc mean_pin_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_pin_latency $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Delay at the root of clock until its mean latency reaches that of reference at the matching registers. A root buffer
# takes over every load of the port, so that gated and free branches are delayed alike.
proc match_clock_latency {clock reference patterns buffer cells} {
  set block [ord::get_db_block]
  set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  set root [root_buffer $port {} $buffer ${clock}_root]
  set target [mean_register_latency $reference $patterns]
  insert_delay $root/A $target [list mean_register_latency $clock] $cells ${clock}_delay [root_location $port]
  puts [format "cts: %s at %.1f ps, %s at %.1f ps" $clock [mean_register_latency $clock] $reference $target]
}

# A buffer beside port that drives every load of the port's net but those of the instances named in keep.
proc root_buffer {port keep buffer name} {
  set loads {}
  foreach iterm [[$port getNet] getITerms] {
    if {[[$iterm getInst] getName] ni $keep} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  insert_buffer -buffer_cell $buffer -load_pins $loads -location [root_location $port] -buffer_name $name
  # insert_buffer adds a number to the name, so the buffer is found as the driver of the first load.
  lassign [split [lindex $loads 0] /] inst_name term_name
  set net [[[[ord::get_db_block] findInst $inst_name] findITerm $term_name] getNet]
  return [[[$net getFirstOutput] getInst] getName]
}

proc root_location {port} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign [$port getFirstPinLocation] found x y
  return [list [expr {$x / $dbu + 5.0}] [expr {$y / $dbu}]]
}

# REGISTER TREE ROOT
# A buffer at the middle of the clock's loads takes over every load of the port, so that the tree builder starts the
# register tree there rather than at the port: from a port at the end of a long strip, the top's tree ran 7 to 8
# buffers deep and spread its registers over 200 ps (runs/R005). The tree builder skips a net that a buffer of its
# own list already drives (CTS-0105), so the root is of another size.
proc middle_register_root {clock buffer} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [[$port getNet] getITerms] {
    lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lassign [iterm_location $iterm] x y
    lappend xs [expr {$x / $dbu}]
    lappend ys [expr {$y / $dbu}]
  }
  if {![llength $loads]} {
    error "cts: the port of $clock drives nothing"
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  insert_buffer -buffer_cell $buffer -load_pins $loads -location [list $x $y] -buffer_name ${clock}_middle_root
  puts [format "cts: %s register tree rooted at %.1f %.1f um, %d loads" $clock $x $y [llength $loads]]
}

# LEAF BALANCE
# The tree builder balances gated and free branches only coarsely, and the top's registers spread over 200 ps
# (runs/R005). Delay cells ahead of each early leaf's driver bring its registers' mean latency up to a quantile of all
# leaves' means. Each cell is counted at the delay that the first early leaf measured for it, since an estimate of
# the whole top after every cell took minutes a leaf.
proc balance_register_leaves {clock quantile cells} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set leaves {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend leaves [$net getName] $pin
  }
  set means {}
  dict for {name pins} $leaves {
    lappend means [list $name [mean_pin_latency $pins]]
  }
  set sorted [lsort -real [lmap entry $means {lindex $entry 1}]]
  set target [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
  puts [format "cts: %d leaves of %s from %.1f to %.1f ps, aimed at %.1f ps" [llength $sorted] $clock \
    [lindex $sorted 0] [lindex $sorted end] $target]

  set delays {}
  set added 0
  set moved 0
  foreach entry [lsort -real -index 1 $means] {
    lassign $entry name mean
    if {$mean >= $target - 10.0} break
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set pin [$inst findITerm $input]
    if {$pin eq "NULL"} continue
    lassign [$inst getLocation] x y
    set location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    set gap [expr {$target - $mean}]
    foreach cell $cells {
      set last [expr {$cell eq [lindex $cells end]}]
      while {$gap > 10.0} {
        if {[dict exists $delays $cell]} {
          set step [dict get $delays $cell]
          if {!$last && $gap < 1.5 * $step} break
        }
        insert_buffer -buffer_cell $cell -load_pins [list [$inst getName]/$input] -location $location \
          -buffer_name ${name}_balance
        set inst [[[$pin getNet] getFirstOutput] getInst]
        set pin [$inst findITerm A]
        set input A
        incr added
        if {![dict exists $delays $cell]} {
          estimate_parasitics -placement
          set now [mean_pin_latency [dict get $leaves $name]]
          dict set delays $cell [expr {max(5.0, $now - ($target - $gap))}]
          set gap [expr {$target - $now}]
        } else {
          set gap [expr {$gap - [dict get $delays $cell]}]
        }
      }
    }
    incr moved
  }
  estimate_parasitics -placement
  set after [lsort -real [lmap {name pins} $leaves {mean_pin_latency $pins}]]
  puts [format "cts: %d delay cells ahead of %d leaves, leaves now from %.1f to %.1f ps" $added $moved \
    [lindex $after 0] [lindex $after end]]
}

# BLOCK CLOCK BRANCHES
# Mean of the shortest and longest clock tree path inside a block at the slow corner (ps), from its Liberty view.
proc block_insertion_delay {lib_file} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set values {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\[^v\]*values\\(\"(\[-0-9.\]+)\"\\)" $text -> value]} {
      error "$lib_file has no ${kind}_clock_tree_path"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc place_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect_clock_net {name driver loads} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}

# A trunk of buffers from the clock port along the first way points of the branches, then a chain of buffers from
# the trunk to each block's clock pin through its way points (um). Delay buffers at the start of each branch bring
# the block's registers to the mean latency of the top's own registers.
proc build_block_branches {branches clock clock_net buffer delay_cells insertion} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # TRUNK
  # The trunk runs a few microns below the branches' first buffers. It is fed at its middle, from the port through
  # repeaters at most 100 um apart, and runs from there to the branches on either side, so that the branches at both
  # ends are reached equally early.
  set feet {}
  foreach {pin points} $branches {
    lassign [lindex $points 0] x y
    dict set feet $x $y
  }
  set port [lindex [[$block findNet $clock_net] getBTerms] 0]
  lassign [$port getFirstPinLocation] found port_x port_y
  set port_x [expr {$port_x / double($dbu)}]
  set trunk_y [expr {[tcl::mathfunc::min {*}[dict values $feet]] - 4.0}]
  set xs [lsort -real [dict keys $feet]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set stages [expr {int(ceil(($middle - $port_x) / 100.0))}]
  set express {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    lappend express [expr {$port_x + 8.0 + $stage * ($middle - $port_x - 8.0) / $stages}]
  }
  set index 0
  set net [$block findNet $clock_net]
  foreach x [concat $express [list $middle]] {
    set trunk_buffer [place_clock_buffer ${clock}_trunk_$index $buffer $x $trunk_y]
    [$trunk_buffer findITerm A] connect $net
    set net [connect_clock_net ${clock}_trunk_$index $trunk_buffer {}]
    incr index
  }
  dict set taps $middle $net
  set middle_net $net
  foreach side [list [lreverse [lrange $xs 0 [expr {[llength $xs] / 2 - 1}]]] [lrange $xs [expr {[llength $xs] / 2 + 1}] end]] {
    set net $middle_net
    foreach x $side {
      set trunk_buffer [place_clock_buffer ${clock}_trunk_$index $buffer $x $trunk_y]
      [$trunk_buffer findITerm A] connect $net
      set net [connect_clock_net ${clock}_trunk_$index $trunk_buffer {}]
      dict set taps $x $net
      incr index
    }
  }

  # BRANCHES
  foreach {pin points} $branches {
    lassign [split $pin /] inst_name term_name
    set iterm [[$block findInst $inst_name] findITerm $term_name]
    set loads [list $iterm]
    set index [llength $points]
    foreach point [lreverse $points] {
      incr index -1
      lassign $point x y
      set buffer_inst [place_clock_buffer ${inst_name}_clock_$index $buffer $x $y]
      connect_clock_net ${inst_name}_clock_$index $buffer_inst $loads
      set loads [list [$buffer_inst findITerm A]]
    }
    set first [lindex $loads 0]
    lassign [lindex $points 0] first_x first_y
    $first connect [dict get $taps $first_x]
  }
  estimate_parasitics -placement

  # TARGET
  # The blocks' registers should see the mean latency of the top's own registers. Where the farthest branch reaches
  # its block too late for that, the register tree is delayed at its root instead.
  set latest 0.0
  foreach {pin points} $branches {
    set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
  }
  set registers [mean_register_latency $clock]
  puts [format "cts: registers at %.1f ps, %.1f ps inside the blocks, latest branch %.1f ps" $registers $insertion $latest]
  set target [expr {$registers - $insertion}]
  if {$latest > $target + 10.0} {
    set root [root_buffer $port ${clock}_trunk_0 $buffer ${clock}_register_root]
    insert_delay $root/A [expr {$latest + $insertion}] [list mean_register_latency $clock] $delay_cells \
      ${clock}_register_delay [root_location $port]
    set target $latest
  }
  puts [format "cts: block clock pins aimed at %.1f ps" $target]

  # DELAY BUFFERS
  foreach {pin points} $branches {
    lassign [split $pin /] inst_name term_name
    lassign [lindex $points 0] first_x first_y
    insert_delay ${inst_name}_clock_0/A $target [list get_property [get_pins $pin] arrival_max_rise] $delay_cells \
      ${inst_name}_clock_delay [list $first_x $first_y]
    puts [format "cts: %s at %.1f ps" $pin [get_property [get_pins $pin] arrival_max_rise]]
  }
}

# Delay buffers ahead of load pin until the figure that measure returns reaches target (ps), within 10 ps. The cells
# are used in their order, the slower first while at least one and a half of its delays remain. Each round adds as
# many cells as the last round's delay per cell suggests.
proc insert_delay {load target measure cells name location} {
  set block [ord::get_db_block]
  lassign [split $load /] inst_name term_name
  set pin [[$block findInst $inst_name] findITerm $term_name]
  set count 0
  set value [eval $measure]
  foreach cell $cells {
    set last [expr {$cell eq [lindex $cells end]}]
    # A slower cell is assumed at 60 ps until measured, and the last one is probed with a single cell.
    set step [expr {$last ? 0.0 : 60.0}]
    while {$value < $target - 10.0 && $count < 80} {
      if {!$last && $step > 0.0 && $target - $value < 1.5 * $step} break
      set number [expr {$step > 0.0 ? max(1, int(0.8 * ($target - $value) / $step)) : 1}]
      for {set added 0} {$added < $number} {incr added} {
        insert_buffer -buffer_cell $cell -load_pins [list [[$pin getInst] getName]/[[$pin getMTerm] getName]] \
          -location $location -buffer_name $name
        # insert_buffer adds a number to the name, so the new cell is found as the driver of the pin.
        set pin [[[[$pin getNet] getFirstOutput] getInst] findITerm A]
      }
      incr count $number
      estimate_parasitics -placement
      set before $value
      set value [eval $measure]
      set step [expr {max(5.0, ($value - $before) / $number)}]
    }
  }
  puts [format "cts: %d delay cells ahead of %s" $count $load]
}
