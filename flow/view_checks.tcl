# CHECK TABLES OF A TIMING VIEW
# Sourced by flow/views.tcl after write_timing_model, in the same session of one corner. write_timing_model gives each
# input one setup and one hold value, taken at the slew that the SDC gives the input and with the SDC's derates moved
# aside. A top brings up to 290 ps of slew to the northern lanes' pins, where the lane's input delay cells then take up
# to 93 ps more than that value says, and it times the lane's clock and data paths without their derates (R030: +37.1 ps
# at sign-off, -74.6 ps in flat timing at u_lane7/cfg_base[17]). Here each input's setup and hold margins are measured
# again at a grid of input and clock-pin slews, with the SDC's derates, for flow/view_tables.py to write as tables over
# constrained_pin_transition and related_pin_transition.
#
# The margin of an input is what write_timing_model writes: with the input's arrival at the clock edge and no clock
# uncertainty, setup margin = period - setup slack and hold margin = -hold slack, the worst over the input's registers
# and clock gates. A first point without derates, at the slews of write_timing_model's own run, repeats that run's
# values, and flow/view_tables.py stops on any that differ.
#
# The session's set_driving_cell was made a no-op before the SDC was read (flow/views.tcl), so that the slews set here
# bind: OpenSTA times an input with a driving cell from the cell, whatever set_input_transition says.

# Input slews (index_1) and clock-pin slews (index_2) of the tables, in ps. The top's limit at the lane pins is 320 ps.
set ::view_data_slews {10 60 160 320}
set ::view_clock_slews {10 80}

proc view_margins {stream label data_inputs clk_port period} {
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach {check prop rf} {setup slack_max_rise rise setup slack_max_fall fall hold slack_min_rise rise \
                             hold slack_min_fall fall} {
      set slack [get_property $port $prop]
      if {$slack eq "" || abs($slack) > 1e20} {
        set margin none
      } elseif {$check eq "setup"} {
        set margin [format %.5f [expr {$period - $slack}]]
      } else {
        set margin [format %.5f [expr {-$slack}]]
      }
      puts $stream "$label\t$name\t$check\t$rf\t$margin"
    }
  }
}

proc write_view_checks {file} {
  set clk [get_clocks clk]
  set clk_port [get_ports clk]
  set period [get_property $clk period]
  # An input that reaches no register (cfg_base[1:0], the line offset) reads a slack of zero, not none: it gets no arc,
  # as in write_timing_model's view.
  set data_inputs {}
  set open_inputs 0
  foreach port [all_inputs -no_clocks] {
    if {[llength [find_timing_paths -from $port -path_delay max -group_path_count 1]]} {
      lappend data_inputs $port
    } else {
      incr open_inputs
    }
  }
  if {![llength $data_inputs]} {
    error "view checks: no data input"
  }

  # Arrival at the clock edge replaces the pin budgets, for the minimum and the maximum alike.
  set_input_delay 0 -clock $clk $data_inputs
  set_clock_uncertainty -setup 0 $clk
  set_clock_uncertainty -hold 0 $clk

  set stream [open $file.part w]
  puts $stream "# point\tpin\tcheck\ttransition\tmargin_ps; written by flow/view_checks.tcl"

  # Grid with the SDC's derates.
  foreach clock_slew $::view_clock_slews {
    set_input_transition $clock_slew $clk_port
    foreach data_slew $::view_data_slews {
      set_input_transition $data_slew $data_inputs
      view_margins $stream "$data_slew/$clock_slew" $data_inputs $clk_port $period
    }
  }

  # Point of write_timing_model's own run, last since it drops the derates: inputs and clock pin at zero slew.
  set_input_transition 0 $data_inputs
  set_input_transition 0 $clk_port
  unset_timing_derate
  view_margins $stream plain $data_inputs $clk_port $period
  close $stream
  file rename -force $file.part $file
  puts "view checks: [llength $data_inputs] inputs ($open_inputs without a register) at [llength $::view_data_slews] x [llength $::view_clock_slews] slews\
    written to $file"
}
