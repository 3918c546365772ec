# The M9 straps are the block supply pins, under the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# RAILS
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# LANE SUPPLY PINS
# The drop analysis feeds each lane supply pin at its middle, and an M6 pair 4.3 um away from it read 12 mV more than
# one across it (doc/plan.rst, IR budget). The M6 pairs are therefore centred on the middle of the pins, which
# is the same point in both rows because the row pitch is a whole number of strap pitches.
set m6_width 0.576
set m6_spacing 0.096
set m6_pitch $m6_strap_pitch
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pfu_lane"} {
    set lane $inst
  }
}
set pin_bottoms {}
set pin_tops {}
foreach pin [[[$lane getMaster] findMTerm VSS] getMPins] {
  foreach box [$pin getGeometry] {
    lappend pin_bottoms [$box yMin]
    lappend pin_tops [$box yMax]
  }
}
set pin_bottom [tcl::mathfunc::min {*}$pin_bottoms]
set pin_top [tcl::mathfunc::max {*}$pin_tops]
set pin_middle [expr {([[$lane getBBox] yMin] + ($pin_bottom + $pin_top) / 2.0) / $dbu}]
set core_bottom [expr {[[$block getCoreArea] yMin] / $dbu}]
set m6_offset [expr {fmod($pin_middle - $core_bottom - ($m6_width + $m6_spacing) / 2.0, $m6_pitch)}]
puts "pdn: lane supply pins centred at [format %.3f $pin_middle] um, M6 offset [format %.3f $m6_offset] um"

# STRAPS
# M5 serves the strip and the channels only, since the lanes own M1 to M5. M6 and M7 run over the lanes and meet
# their M5 supply pins. M8 and M9 carry no signal, so they are nearly solid straps fed from the bumps.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.192 -pitch 8.64 -offset 4.32
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Default via arrays between these straps break the cut spacing of the deck, so the cuts are spread.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# LANES
# The rows end at the placement halo, and the last rail below a lane lay on the edge of a grid halo as wide: no M5
# strap reached it, and the cells on it read 76 mV on VSS (runs/R013). The straps therefore stop half a halo short
# of the last rail. Below a lane the rows end at the pin band (flow/obelisk_pfu/floorplan.tcl), and so do the M5
# straps, which would otherwise stand under the lane's pins.
set grid_halo [expr {$macro_halo / 2.0}]
set band_halo [expr {$macro_halo + $pin_band - $grid_halo}]
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells {pfu_lane} \
  -halo [list $grid_halo $band_halo $grid_halo $grid_halo]
add_pdn_connect -grid lanes -layers {M5 M6}
