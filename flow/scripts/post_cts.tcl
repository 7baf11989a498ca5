set block [ord::get_db_block]

proc is_buffer {master} {
  return [regexp {__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d)_} [$master getName]]
}

# Buffer on the clock net in front of the given loads, placed at x y um and
# legalized later with the repair. insert_buffer stops here with EST-0104 on
# the tree's parasitics, so the cell is made in the database.
proc add_clock_buffer {name master net loads x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# clock port buffer
# The tree builder puts its root buffer near the middle of the sinks, about a
# millimetre from the pin, and the port's own driver then carries that wire
# (0.8 ns and a 1 ns slew at ss). A clkbuf_16 beside the pin takes it over.
set dbu [$block getDbUnitsPerMicron]
set pin [[$block findBTerm clk] getBBox]
set root [$block findNet clk]
set loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} { lappend loads $iterm }
}
add_clock_buffer clkbuf_port_clk sky130_fd_sc_hd__clkbuf_16 $root $loads \
  [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {[[$block getCoreArea] yMin] / double($dbu) + 5.0}]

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
# closest to the target. The wire is counted at 1 ns a millimetre, about what
# the SRAM buffers measured at ss.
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

# SRAM clock pins
# Each pin gets a clkbuf_8 of its own just outside the macro's channel, driven
# from the ungated net of its clock that best matches the mean arrival at the
# registers that capture its read data. Hung straight on a leaf, the pins were
# up to 1.4 ns late, because the pin load and the wire to the nearest ungated
# leaf slowed it. The first choice takes the buffer as 0.3 ns, and the choice
# is made again three times with the delay measured on the last. The nets
# interact, so each buffer ends on the choice whose measurement came closest.
proc pin_arrival {iterm} {
  return [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

set sram_buffers {}
foreach item $::sram_clocks {
  lassign $item iterm root
  set sram [$iterm getInst]
  set capture {}
  set pending {}
  foreach pin [$sram getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend pending [$pin getNet] }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[$master findMTerm SCD] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
        lappend capture [get_pins [[$load getInst] getName]/CLK]
      } elseif {[is_buffer $master]} {
        lappend pending [[[$load getInst] findITerm X] getNet]
      }
    }
  }
  set target [mean_arrival $capture]
  if {![llength $capture]} { set target [mean_arrival [all_registers -clock clk -clock_pins]] }
  set candidates [ungated_nets $root]
  set best [closest_net $candidates $target $iterm 0.3]
  if {$best eq ""} { utl::error FLW 933 "no ungated net of $root for [$sram getName]" }
  set net [lindex $best 1]

  # buffer across the channel from the pin's face
  lassign [$iterm getAvgXY] valid pin_x pin_y
  set box [$sram getBBox]
  set reach [expr {25.0 * $dbu}]
  set faces [list \
    [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $reach}] $pin_y] \
    [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $reach}] $pin_y] \
    [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $reach}]] \
    [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $reach}]]]
  lassign [lindex [lsort -real -index 0 $faces] 0] gap x y
  $iterm connect $net
  set name clkbuf_[string map {. _} [$sram getName]]_[[$iterm getMTerm] getName]
  set buffer [add_clock_buffer $name sky130_fd_sc_hd__clkbuf_8 $net [list $iterm] [expr {$x / $dbu}] [expr {$y / $dbu}]]
  lappend sram_buffers [list $buffer $iterm $target $candidates]
}
global_connect
estimate_parasitics -placement

set measured {}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach item $sram_buffers {
    lassign $item buffer iterm target candidates
    set input [$buffer findITerm A]
    set net [$input getNet]
    lassign [lsearch -inline -index 0 $candidates $net] net arrival x y
    lassign [$iterm getAvgXY] valid pin_x pin_y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set delay [expr {[pin_arrival $iterm] - $arrival - $::clock_wire_delay * $distance}]
    dict lappend measured $buffer [list [expr {abs([pin_arrival $iterm] - $target)}] $net]
    lassign [closest_net $candidates $target $iterm $delay] error chosen chosen_arrival
    if {$chosen ne $net} {
      $input disconnect
      $input connect $chosen
    }
  }
  estimate_parasitics -placement
}

# Each buffer is left on the net whose own measurement came closest.
foreach item $sram_buffers {
  lassign $item buffer iterm target
  set input [$buffer findITerm A]
  lassign [lindex [lsort -real -index 0 [dict get $measured $buffer]] 0] error net
  if {$net ne [$input getNet]} {
    $input disconnect
    $input connect $net
  }
}
estimate_parasitics -placement
foreach item $sram_buffers {
  lassign $item buffer iterm target
  utl::info FLW 934 [format "%s/%s on %s at %.2f ns, target %.2f ns" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [[[$buffer findITerm A] getNet] getName] [pin_arrival $iterm] $target]
}

# test clock mux onto the clk tree
# In shift mode the APB registers are clocked through the mux. Its clk input
# joins the ungated net of the clk tree, within 1 mm of the mux, whose arrival
# plus the delay from the mux to the APB registers comes closest to the mean
# arrival at the core registers.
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
set best [closest_net $nearby $target $::test_clock_pin 0.0]
if {$best eq ""} { utl::error FLW 935 "no clk tree net within reach of [$mux getName]" }
$::test_clock_pin connect [lindex $best 1]
utl::info FLW 936 [format "%s/A1 on %s, %.2f ns from the target arrival of %.2f ns" [$mux getName] \
  [[lindex $best 1] getName] [lindex $best 0] $target]
estimate_parasitics -placement

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
