# NETS NAMED APART FROM INSTANCES
# A clock branch names a buffer and the net that it drives alike (the top's trunk, the lane's memory tree). Verilog
# cannot hold that, since instances and nets share one name space there, and a SPEF cannot either: OpenSTA reads the
# node name:index of such a net as a pin of the instance, so the net lost its parasitics (STA-1652, 1,001 warnings on
# the top's 5_2_route.spef, where 60 nets clash, and on the lane's with 11), and the top's repair stage saw its clock
# trunk without wire delay (runs/R027). Such a net takes the suffix _net, ahead of any extraction and of the final
# netlist. The rule is the same in every session, so a SPEF written after it matches every database renamed by it.
proc rename_nets_apart {stage} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      if {[$block findNet ${name}_net] ne "NULL" || [$block findInst ${name}_net] ne "NULL"} {
        error "$stage: cannot rename net $name apart from its instance: ${name}_net is taken"
      }
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "$stage: $renamed nets renamed apart from instances of the same name"
}
