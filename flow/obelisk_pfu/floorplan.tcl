# LANES
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pfu_lane"} {
    if {![regexp {(\d+)$} [$inst getName] -> index]} {
      error "no lane number in [$inst getName]"
    }
    dict set lanes $index $inst
  }
}
if {[dict size $lanes] != 8} {
  error "expected eight lanes, found [dict size $lanes]"
}
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

# OUTLINE
# A 2:1 die set by its width: four lane columns with channels between them and an edge margin each side. The north
# row stands against the core's north edge and the strip takes all the height below the south row, since every long
# bus of the top crosses the column boundaries there (doc/plan.rst, Cut-line capacity).
set x_step 0.432
set y_step 2.16
set row_step 0.54
set column_pitch [snap_down [expr {$lane_width + $channel}] $x_step]
set row_pitch [snap_down [expr {$lane_height + $channel}] $m6_strap_pitch]
set width [expr {3 * $column_pitch + $lane_width + 2 * $edge_margin}]
set die_height [snap_up [expr {$width / 2.0}] $y_step]
set die_width [expr {2 * $die_height}]
set south_row [snap_down [expr {$die_height - $core_margin - $row_pitch - $lane_height}] $row_step]
if {$south_row < $strip_height} {
  error "top: the strip would be [format %.3f $south_row] um, below its [format %.3f $strip_height] um"
}
puts "top: lane [format %.3f $lane_width] x [format %.3f $lane_height] um,\
  die [format %.3f $die_width] x [format %.3f $die_height] um, strip [format %.3f $south_row] um"

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Column c holds lane 2c in the south row and lane 2c+1 in the north row, all unmirrored.
# The pitches are rounded down to the grid, so that every channel is equal and no wider than the limit.
set west [snap_down [expr {($die_width - 4 * $lane_width - 3 * ($column_pitch - $lane_width)) / 2.0}] $x_step]
set channel_gap [expr {$column_pitch - $lane_width}]
puts "top: channels [format %.3f $channel_gap] um between columns,\
  [format %.3f [expr {$row_pitch - $lane_height}]] um between rows"
for {set lane 0} {$lane < 8} {incr lane} {
  set column [expr {$lane / 2}]
  set row [expr {$lane % 2}]
  set x [expr {$west + $column * $column_pitch}]
  set y [expr {$south_row + $row * $row_pitch}]
  set inst [dict get $lanes $lane]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# COLUMN CHANNELS
# The channels between the columns carry the buses to the north row and their repeaters. Left open, they drew in
# whole element buffers of the north lanes, and the global route overflowed where the channels meet the strip
# (runs/R013). Soft blockages beside both rows keep the global placer out of them, while repair
# buffers and legalization may still use them.
for {set column 1} {$column < 4} {incr column} {
  set left [expr {$west + $column * $column_pitch - $channel_gap}]
  set right [expr {$west + $column * $column_pitch}]
  for {set row 0} {$row < 2} {incr row} {
    set bottom [expr {$south_row + $row * $row_pitch}]
    create_blockage -region [list $left $bottom $right [expr {$bottom + $lane_height}]] -soft
  }
}

# ROW CHANNEL
# Left open, the row channel drew in the north lanes' element registers, 140 um above the clock taps in the strip,
# and their clock pins saw 150 ps of slew. A soft blockage keeps the global placer out of it, so that every register
# of the top stands in the strip, while the lanes' clock branches and repair buffers may still use it.
set core_box [$block getCoreArea]
create_blockage -region [list [microns [$core_box xMin]] [expr {$south_row + $lane_height}] [microns [$core_box xMax]] \
  [expr {$south_row + $row_pitch}]] -soft

# PIN BAND
# Every pin of a lane leaves it downwards on M5, about 7.5 pins a micron. With the strip's M5 straps ending just
# below the halo, 76 to 84 pins of each lane stood over a strap, had to escape on M6 over the lane, and overflowed
# the global route there (runs/R013). The rows below each lane's halo are therefore cut for the depth of the band,
# and the grid's M5 straps stop at the band's lower edge (flow/obelisk_pfu/pdn.tcl), so that every pin can drop on
# M5 and turn onto M4 before the first strap. No cell or tap stands in the band.
set band_bottom [expr {$macro_halo + $pin_band}]
set cut_rows 0
foreach lane [dict values $lanes] {
  set box [$lane getBBox]
  set left [expr {[microns [$box xMin]] - $macro_halo}]
  set right [expr {[microns [$box xMax]] + $macro_halo}]
  set top [microns [$box yMin]]
  set bottom [expr {$top - $band_bottom}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_left [microns [$row_box xMin]]
    set row_right [microns [$row_box xMax]]
    if {[microns [$row_box yMin]] < $bottom - 1e-3 || [microns [$row_box yMax]] > $top + 1e-3 ||
        $row_right <= $left || $row_left >= $right} continue
    set site [$row getSite]
    set site_width [microns [$site getWidth]]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    # The pieces either side keep the row's site grid.
    set west_sites [expr {int(floor(($left - $row_left) / $site_width + 1e-6))}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west_sites [$site getWidth]
    }
    set east_start [expr {int(ceil(($right - $row_left) / $site_width - 1e-6))}]
    set east_sites [expr {int(round(($row_right - $row_left) / $site_width)) - $east_start}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site [expr {$origin_x + $east_start * [$site getWidth]}] $origin_y $orient \
        HORIZONTAL $east_sites [$site getWidth]
    }
    incr cut_rows
  }
}
puts "top: $cut_rows rows cut for [format %.2f $band_bottom] um below the lanes"

# SOUTH PINS
# The fabric's order, written by flow/obelisk_pfu/pin_order.py.
set stream [open flow/obelisk_pfu/south_pins.txt]
set south {}
foreach line [split [read $stream] "\n"] {
  if {$line ne "" && ![string match #* $line]} {
    lappend south $line
  }
}
close $stream

set track 0.048
set pitch [expr {$track * floor(($die_width - 8.0) / ([llength $south] * $track))}]
set start [snap_down [expr {($die_width - ([llength $south] - 1) * $pitch) / 2.0}] $track]
set pin_length 0.288
set slot 0
foreach name $south {
  if {[$block findBTerm $name] eq "NULL"} {
    error "south pin $name is not a port"
  }
  place_pin -pin_name $name -layer $south_pin_layer -location [list [expr {$start + $slot * $pitch + 0.012}] \
    [expr {$pin_length / 2}]] -pin_size [list 0.024 $pin_length] -placed_status
  incr slot
}

# WEST PINS
# From the south-west corner upwards: AXI next to the register block, then clocks, resets and scan.
set west_order {}
foreach pattern {axi_aw* axi_w* axi_b* axi_ar* axi_r* clk aclk rst_n aresetn scan_en scan_in* scan_out*} {
  set names {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[string match $pattern $name] && $name ni $west_order && $name ni $names} {
      lappend names $name
    }
  }
  lappend west_order {*}[lsort -dictionary $names]
}
foreach term [$block getBTerms] {
  if {[$term getName] ni $west_order && [$term getName] ni $south} {
    error "port [$term getName] has no edge"
  }
}
set pitch [expr {0.048 * 4}]
set slot 0
foreach name $west_order {
  set y [expr {2.016 + $slot * $pitch + 0.012}]
  place_pin -pin_name $name -layer $west_pin_layer -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length 0.024] -placed_status
  incr slot
}
puts "top: [llength $south] south pins, [llength $west_order] west pins"
