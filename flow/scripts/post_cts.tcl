set block [ord::get_db_block]

proc is_buffer {master} {
  return [regexp {__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d)_} [$master getName]]
}

proc is_flop_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"}]
}

# SRAM clock pins onto the register tree
# Each pin joins the leaf net that clocks the SRAM's capture registers if that
# leaf belongs to the SRAM's own clock, and else the nearest leaf of that clock
# reached through buffers alone, never through a clock gate.
foreach item $::sram_clocks {
  lassign $item iterm root
  set sram [$iterm getInst]

  set leaves {}
  set pending [list [$block findNet $root]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[is_flop_clock $load]} {
        dict set leaves [$net getName] $net
      } elseif {[is_buffer [[$load getInst] getMaster]]} {
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }

  set target ""
  foreach pin [$sram getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      if {[[$load getMTerm] getName] ne "D"} continue
      set clock [[[$load getInst] findITerm CLK] getNet]
      if {[dict exists $leaves [$clock getName]]} { set target $clock; break }
    }
    if {$target ne ""} break
  }
  set reason "capture registers"
  if {$target eq ""} {
    set reason "nearest leaf"
    lassign [$iterm getAvgXY] found x y
    set best ""
    dict for {name net} $leaves {
      foreach load [$net getITerms] {
        if {![$load isOutputSignal]} continue
        lassign [$load getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set target $net
        }
      }
    }
  }
  if {$target eq ""} { utl::error FLW 933 "no leaf net of $root for [$sram getName]" }
  $iterm connect $target
  utl::info FLW 934 "[$sram getName]/[[$iterm getMTerm] getName] on [$target getName], $reason"
}

# port budgets on the built tree
# The SDC counts input and output delays from the mean clock arrival at the
# registers, so it is read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# test clock mux onto the clk tree
# In shift mode the APB registers are clocked through the mux. Its clk input
# joins the net of the clk tree, within 1 mm of the mux, whose arrival plus
# the delay from the mux to the APB registers comes closest to the mean
# arrival at the core registers. Arrivals are those of the slow corner.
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
set mux [$::test_clock_pin getInst]
set core_mean [mean_arrival [all_registers -clock clk -clock_pins]]
set apb_mean [mean_arrival [all_registers -clock pclk -clock_pins]]
set mux_input [get_property [get_pins [$mux getName]/A0] arrival_max_rise]
set target [expr {$core_mean - ($apb_mean - $mux_input)}]
lassign [$::test_clock_pin getAvgXY] found mux_x mux_y
set reach [expr {1000 * [$block getDbUnitsPerMicron]}]
set best ""
set pending [list [$block findNet $::test_clock_root]]
set seen {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $mux_x) + abs($y - $mux_y) > $reach} continue
      set arrival [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {abs($arrival) > 1e3} continue
      set error [expr {abs($arrival - $target)}]
      if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $net] }
    } elseif {[is_buffer [[$iterm getInst] getMaster]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
}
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
