# CELL AREA
# The outline holds the synthesized cells after the scan swap, grown by the expected repair, plus taps and macros.
set lib [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[microns [$lib getWidth]] * [microns [$lib getHeight]]}]
set cell_area 0.0
set macro_area 0.0
set banks {}
set queues {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch [$master getName] {
      fakeram7_128x64 { lappend banks $inst }
      fakeregfile_128x64 { lappend queues $inst }
      default { error "unexpected macro [$inst getName]" }
    }
    continue
  }
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $banks] != 8 || [llength $queues] != 1} {
  error "expected eight banks and one pending-queue memory, found [llength $banks] and [llength $queues]"
}

# OUTLINE
# Width and height are rounded to whole M5 tracks and sites, and to whole rows and M4 tracks.
set x_step 0.432
set y_step 2.16
set row_height 0.27
set logic_area [expr {$cell_area * $cell_growth}]
set core_area [expr {($logic_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 2} {incr pass} {
  set core_width [snap_up [expr {sqrt($core_area / $aspect_ratio)}] $x_step]
  set core_height [snap_up [expr {$core_area / $core_width}] $y_step]
  set taps [expr {($core_height / $row_height) * (2 + ceil($core_width / 25.0))}]
  set core_area [expr {($logic_area + $macro_area + $taps * $tap_area) / $utilization}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts "lane: cells [format %.1f $cell_area] um2 after scan swap, macros [format %.1f $macro_area] um2,\
  core [format %.3f $core_width] x [format %.3f $core_height] um"

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# BANKS
# Two columns of four against the west and east edges, from the north edge down. The west column is mirrored so that
# every bank's pins, all on its west edge, face the logic in the middle. Word w of a line lives in bank w.
set core [$block getCoreArea]
set west [microns [$core xMin]]
set east [microns [$core xMax]]
set north [microns [$core yMax]]
set names [lsort -dictionary [lmap inst $banks {$inst getName}]]
set banks [lmap name $names {$block findInst $name}]
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
for {set word 0} {$word < 8} {incr word} {
  set inst [lindex $banks $word]
  set row [expr {$word % 4}]
  set y [snap_down [expr {$north - ($row + 1) * $bank_height - $row * $bank_gap}] 0.048]
  if {$word < 4} {
    place_macro -macro_name [$inst getName] -location [list $west $y] -orientation MY -exact
  } else {
    set x [snap_down [expr {$east - $bank_width}] 0.054]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
}

# PENDING QUEUE
# At the north edge between the bank columns, pins facing west towards the queue's reader.
set queue [lindex $queues 0]
set queue_height [microns [[$queue getMaster] getHeight]]
set x [snap_down [expr {($west + $east) / 2.0}] 0.054]
set y [snap_down [expr {$north - $queue_height}] 0.048]
place_macro -macro_name [$queue getName] -location [list $x $y] -orientation R0 -exact
$queue setPlacementStatus FIRM

# PINS
# Every signal pin on the south edge on M5, in groups from west to east, with clk in the middle of the edge.
set groups {
  {fill_valid fill_slot* fill_data*}
  {idx_valid idx_credit idx_data*}
  {miss_valid miss_credit miss_line* miss_slot*}
  {elem_valid elem_credit elem_data*}
  {cfg_enable cfg_base* evt_hit evt_miss evt_stall}
  {rst_n scan_en scan_in* scan_out*}
}
set ordered {}
set placed {}
foreach group $groups {
  foreach pattern $group {
    set names {}
    foreach term [$block getBTerms] {
      set name [$term getName]
      if {[string match $pattern $name] && [regexp {^[a-z_]+(\[\d+\])?$} $name] && $name ni $placed} {
        lappend names $name
        lappend placed $name
      }
    }
    lappend ordered {*}[lsort -dictionary $names]
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getName] ni $placed && [$term getName] ne "clk"} {
    error "pin [$term getName] belongs to no group"
  }
}

# The pins spread over the whole edge, less 2 um at each corner, each on the M5 track nearest its share of the edge,
# so that neighbours stand two or three tracks apart. Packed two tracks apart, they took 89 of the edge's 127 um and
# the top's strip overflowed where their buses turned under the lane (runs/R005).
set count [expr {[llength $ordered] + 1}]
set track 0.048
set first [snap_up 2.0 $track]
set last [snap_down [expr {$die_width - 2.0}] $track]
set share [expr {($last - $first) / ($count - 1)}]
if {$share < 2 * $track} {
  error "lane: $count pins do not fit two tracks apart on the south edge"
}
set middle [expr {$count / 2}]
set pin_length 0.288
set slot 0
foreach name [linsert $ordered $middle clk] {
  set x [expr {$first + round($slot * $share / $track) * $track + 0.012}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length] -placed_status
  incr slot
}
puts "lane: $count pins on the south edge from [format %.3f $first] to [format %.3f $last] um,\
  [format %.3f $share] um apart on average"
