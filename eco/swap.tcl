source eco/common.tcl

# The routed ECO with the threshold-voltage swaps of eco/polish.tcl. The session reads the database alone, so that no
# router follows the swaps and every wire stays. The database goes to the final folder as the route stage's, for the
# flow's repair stage (mk/eco.mk).
read_db $out/eco_routed.odb
set block [ord::get_db_block]
set db [ord::get_db]
set stream [open $out/vt_swaps.txt]
set swaps 0
foreach line [split [string trim [read $stream]] "\n"] {
  if {$line eq ""} continue
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![$inst swapMaster [$db findMaster $master]]} {
    error "eco swap: $name could not take $master"
  }
  incr swaps
}
close $stream

set level $::env(LEVEL)
file mkdir $out/final/build/$level
write_db $out/final/build/$level/5_2_route.odb
puts "eco swap: $swaps instances swapped ([elapsed])"
