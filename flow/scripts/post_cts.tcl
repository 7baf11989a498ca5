set block [ord::get_db_block]

proc is_buffer {master} {
  return [regexp {__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d)_} [$master getName]]
}

set dbu [$block getDbUnitsPerMicron]

# port budgets on the built tree
# The SDC counts input and output delays from the mean clock arrival at the
# registers, so it is read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ungated tree nets
# Every net of a clock's tree reached from its root through buffers alone,
# never through a clock gate, with the late arrival at its driver at the slow
# corner and the driver's location.
proc ungated_nets {root} {
  set block [ord::get_db_block]
  set found {}
  set pending [list [$block findNet $root]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] valid x y
        set arrival [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        if {abs($arrival) < 1e3} { lappend found [list $net $arrival $x $y] }
      } elseif {[is_buffer [[$iterm getInst] getMaster]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e3 || $arrival == 0} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# Net whose arrival, plus the wire out to the pin and one buffer, comes
# closest to the target. The wire is counted at 1 ns a millimetre.
set ::clock_wire_delay 1.0e-3
proc closest_net {nets target iterm buffer_delay} {
  lassign [$iterm getAvgXY] valid pin_x pin_y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  foreach candidate $nets {
    lassign $candidate net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set error [expr {abs($arrival + $buffer_delay + $::clock_wire_delay * $distance - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $net $arrival] }
  }
  return $best
}

# trim cells again
# The first choice is made before the tree's repair and legalization, and in
# r17 the regions were spread by 1.408 ns at ss after this stage. The trims
# are chosen again from the fastest master on the legal tree, ahead of the
# test clock buffer, which aims at the mean core arrival, and of the timing
# repair, so that hold is repaired on the final clock arrivals.
foreach trim $::trims {
  replace_cell [get_cells [$trim getName]] [lindex [get_lib_cells */[lindex $::trim_masters 0]] 0]
}
set latest [clock_balance $::trims $::trim_masters 0.6]
utl::info FLW 944 [format "trim cells chosen again for a latest region mean of %.3f ns" $latest]
estimate_parasitics -placement

# port registers
# The sign-off holds the clk registers on port paths within 0.5 ns of their
# mean clock arrival. A register more than 0.25 ns early, such as the core
# reset synchronizer beside the clk pin (0.857 ns early in r17), gets a delay
# cell in front of its clock pin, the one that brings it closest to the mean.
set clk_pins {}
foreach pin [all_registers -clock clk -clock_pins] { dict set clk_pins [get_full_name $pin] 1 }

# registers reached from a data or reset input through logic alone, and
# registers that reach an output the same way
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(clk|pclk|scan_|test_mode)} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    lappend pending [list [$bterm getNet] [$bterm getIoType]]
  }
  while {[llength $pending]} {
    lassign [lindex $pending end] net direction
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match *__sdlclkp_* [$master getName]]} continue
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set found [$inst getName]/CLK 1
        continue
      }
      if {[dict exists $seen $direction,[$inst getName]]} continue
      dict set seen $direction,[$inst getName] 1
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next isSpecial]} continue
        if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend pending [list $next $direction]
        }
      }
    }
  }
  return [dict keys $found]
}
set port_clock_pins {}
foreach name [port_registers] {
  if {[dict exists $clk_pins $name]} { dict set port_clock_pins $name 1 }
}
if {[dict size $port_clock_pins] == 0} { utl::error FLW 946 "no clk register found on a port path" }
set port_mean [mean_arrival [lmap name [dict keys $port_clock_pins] {sta::find_pin $name}]]
set delay_masters {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1}

# A delay cell in front of a clock pin that arrives over 0.25 ns before the
# target, the one of the masters that brings the pin closest to it.
proc delay_toward {name target masters} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [sta::find_pin $name]
  if {[get_property $pin arrival_max_rise] > $target - 0.25} { return 0 }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] valid x y
  set base clock_delay_[incr ::clock_count]
  insert_buffer -buffer_cell [lindex $masters 0] -load_pins $pin -buffer_name $base -net_name clknet_$base \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  # insert_buffer appends a number to both names
  set net [$iterm getNet]
  $net setSigType CLOCK
  set cell [[[lindex [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0] getInst] getName]
  set best {}
  foreach master $masters {
    replace_cell [get_cells $cell] [lindex [get_lib_cells */$master] 0]
    set error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $master] }
  }
  replace_cell [get_cells $cell] [lindex [get_lib_cells */[lindex $best 1]] 0]
  utl::info FLW 947 [format "%s behind %s, %.3f ns from %.3f ns" $name [lindex $best 1] [lindex $best 0] $target]
  return 1
}

set delayed 0
dict for {name unused} $port_clock_pins {
  incr delayed [delay_toward $name $port_mean $delay_masters]
}
utl::info FLW 945 [format "%d of %d port registers delayed toward their mean clock arrival of %.3f ns" \
  $delayed [dict size $port_clock_pins] $port_mean]

# SRAM clock pins
# Each SRAM clock pin has a buffer of its own, one stage short of the flip-flops
# behind fine gates, so an early pin is delayed toward the mean arrival at
# the clk registers.
set core_mean [mean_arrival [all_registers -clock clk -clock_pins]]
set delayed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    incr delayed [delay_toward [$inst getName]/[[$iterm getMTerm] getName] $core_mean $delay_masters]
  }
}
utl::info FLW 948 [format "%d SRAM clock pins delayed toward the mean clk register arrival of %.3f ns" $delayed $core_mean]

# early registers
# After the trims a few registers on short branches still lead the latest sink
# of their clock by more than 0.55 ns at ss (clk: 12 in r23, the earliest a
# status synchronizer at 3.449 ns against 4.148 ns). Each gets a delay cell
# toward its clock's mean, so that the skew stays within 0.6 ns with some room
# for the routed wires. Clock gates are left alone, since they lead whole
# groups.
foreach clock {clk pclk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match *lclkp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e3 || $arrival == 0} continue
    dict set arrivals [get_full_name $pin] $arrival
  }
  set latest_sink [tcl::mathfunc::max {*}[dict values $arrivals]]
  set mean [mean_arrival [all_registers -clock $clock -clock_pins]]
  set delayed 0
  dict for {name arrival} $arrivals {
    if {$arrival < $latest_sink - 0.55} { incr delayed [delay_toward $name $mean $delay_masters] }
  }
  utl::info FLW 949 [format "%d %s registers over 0.55 ns ahead of the latest sink at %.3f ns delayed toward %.3f ns" \
    $delayed $clock $latest_sink $mean]
}
estimate_parasitics -placement

# test clock mux onto the clk tree
# In shift mode the APB registers are clocked through the mux. Its clk input
# gets a clkbuf_8 of its own at the driver of the ungated net of the clk tree,
# within 1 mm of the mux, whose arrival plus the buffer and the wire to the
# mux and the delay from the mux to the APB registers comes closest to the
# mean arrival at the core registers. Connected directly, the mux wire made
# the region behind the chosen net up to 1.4 ns late.
set mux [$::test_clock_pin getInst]
set core_mean [mean_arrival [all_registers -clock clk -clock_pins]]
set apb_mean [mean_arrival [all_registers -clock pclk -clock_pins]]
set mux_input [get_property [get_pins [$mux getName]/A0] arrival_max_rise]
set target [expr {$core_mean - ($apb_mean - $mux_input)}]
lassign [$::test_clock_pin getAvgXY] valid mux_x mux_y
set nearby {}
foreach candidate [ungated_nets $::test_clock_root] {
  lassign $candidate net arrival x y
  if {abs($x - $mux_x) + abs($y - $mux_y) <= 1000 * $dbu} { lappend nearby $candidate }
}
set best [closest_net $nearby $target $::test_clock_pin 0.3]
if {$best eq ""} { utl::error FLW 935 "no clk tree net within reach of [$mux getName]" }
set net [lindex $best 1]
foreach candidate $nearby {
  if {[lindex $candidate 0] eq $net} { lassign $candidate net arrival driver_x driver_y }
}
set buffer [clock_driver clock_test_[incr ::clock_count] sky130_fd_sc_hd__clkbuf_8 [list $::test_clock_pin] $driver_x $driver_y]
[clock_input $buffer] connect $net
utl::info FLW 936 [format "%s/A1 behind %s on %s, %.2f ns from the target arrival of %.2f ns" [$mux getName] \
  [$buffer getName] [$net getName] [lindex $best 0] $target]
estimate_parasitics -placement

# setup and hold at both corners
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
