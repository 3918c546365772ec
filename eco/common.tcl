set out $::env(ECO_DIR)
file mkdir $out/reports
set ::clock_tree_built 1
set start [clock seconds]

proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

# EXTRACTION
# As in the final stage, with the extraction rules of the updated platform (PLATFORM_DIR)
proc read_corner_spef {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc extract_updated {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_corner_spef $spef
}

proc is_filler {inst} {
  return [string match CORE_SPACER [[$inst getMaster] getType]]
}

# PLACEMENT OF AN EDIT
# Only cells that the edit added or gave a wider master may move: every other cell is locked while the legalizer
# runs, so that a cell of the frozen design keeps its place and its wiring.
proc legalize_edit {masters} {
  set db [ord::get_db]
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [is_filler $inst]} continue
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    if {[[$db findMaster [dict get $masters $name]] getWidth] >= [[$inst getMaster] getWidth]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# name -> master of every placed instance, fillers aside
proc instance_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_filler $inst]} continue
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_filler $inst]} continue
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

# WIRES TO ROUTE AGAIN
# The wires of every net on an added, moved or differently laid out cell are taken off, for the detailed router to
# route again. A swap between threshold voltages keeps the cell's layout, so its nets keep their wires.
proc changed_cells {masters places} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_filler $inst]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $name]} {
      set before [dict get $masters $name]
      set same_layout [expr {[regsub {_ASAP7_75t_(L|R|SL)$} $before {}] eq [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]}]
      if {$same_layout && [dict get $places $name] eq [$inst getLocation]} continue
    }
    lappend changed $inst
  }
  return $changed
}

proc release_nets {masters places} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [changed_cells $masters $places] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set released 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  puts "eco: [dict size $nets] nets on changed cells, $released of them had wires"
}

# WIRES OVER CHANGED CELLS
# A net that keeps its wires is fixed for the detailed router, which cannot reach a new cell's pin under such a wire
# without a marker: the ECO route with only the changed cells' nets opened stalled at 514 markers, M1 and M2 spacing
# and M2 shorts (runs/R025). eco/crossing.py, in a session of its own on the legalized database (the Tcl API has no
# wire shape iterator), names every net with a wire or via on M1 or M2 over a changed cell or within two sites of it
# on either side; their wires go too. Their pins stay where they were, so the global route's guides of the frozen
# database still serve them.
proc release_crossing_nets {masters places} {
  set block [ord::get_db_block]
  set cells_file $::out/changed_cells.txt
  set nets_file $::out/crossing_nets.txt
  set stream [open $cells_file w]
  foreach inst [changed_cells $masters $places] {
    puts $stream [$inst getName]
  }
  close $stream
  write_db $::out/eco_legal.odb
  set openroad [info nameofexecutable]
  if {$openroad eq ""} {
    error "eco: no path to openroad for eco/crossing.py"
  }
  file delete $nets_file
  puts [exec env CROSS_ODB=$::out/eco_legal.odb CROSS_CELLS=$cells_file CROSS_OUT=$nets_file \
    $openroad -python -no_splash -exit eco/crossing.py 2>@1]
  file delete $::out/eco_legal.odb
  if {![file exists $nets_file]} {
    error "eco: eco/crossing.py wrote no $nets_file"
  }
  set stream [open $nets_file]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  set released 0
  foreach name $names {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: crossing net $name not in the database"
    }
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr released
  }
  puts "eco: wires of $released nets over changed cells taken off"
}

# Every signal net without wires has guides, which the detailed router follows: one without would be left open.
proc check_guides {} {
  set missing {}
  set opened 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr opened
    if {![llength [$net getGuides]]} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing]} {
    error "eco: [llength $missing] of $opened unwired nets have no guides, [lrange $missing 0 9]"
  }
  puts "eco: each of $opened unwired nets has guides"
}

proc hold_clock_cells {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        $inst setDoNotTouch 1
        incr held
        break
      }
    }
  }
  puts "eco: $held clock cells held"
}

# A net that keeps its wires loses its global-route guides in the route's own session (eco/route.tcl), so that the
# detailed router's track assignment and passes take up only the opened nets; eco_placed.odb keeps every guide, so
# that a route started again can open a frozen net. With the guides of every net in place, the lane's route went through all of them and
# had taken 9 GB by a fifth of its first pass.
proc guide_opened_nets_only {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && [llength [$net getGuides]]} {
      $net clearGuides
      incr cleared
    }
  }
  puts "eco: guides taken off $cleared wired nets"
}

