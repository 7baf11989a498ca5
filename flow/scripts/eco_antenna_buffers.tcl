# buffers at SRAM inputs
# A diode raises the allowed side-area ratio only up to the kit's ceiling, so a
# long met4 run into an SRAM input pin, which has 0.06 um2 of gate, stays over
# the ratio however many diodes the net carries (net13701 in r29 held 43 and
# read 10,515 against 10,433). A buffer beside the pin drives it over a short
# wire, and the long run then ends on the buffer's input, which has four times
# that gate area and keeps the net's diodes.
# In r29 the SRAM inputs stood up to 99% of the ratio beside the two over it,
# and in trial r35 the incremental route moved a history RAM data net from
# 22% to 102% while it routed the buffers of its neighbours. So every SRAM
# input over ECO_ANTENNA_BUFFER_RATIO of its limit takes a buffer, as does
# every other pin over the ratio, and the check repeats after each route.
# No diodes are added here, since a diode round reroutes the nets it touches.
proc antenna_pins {report} {
  set stream [open $report]
  set violated {}
  set pin ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*Net:\s+(\S+)} $line]} { set pin "" ; continue }
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line]} {
      if {$pin eq ""} { utl::error FLW 992 "$report: violation outside a pin entry: $line" }
      dict set violated $pin 1
    }
  }
  close $stream
  return [dict keys $violated]
}

# highest share of its limit on any layer, from the antenna check of its net
proc antenna_share {iterm report} {
  check_antennas -net [[$iterm getNet] getName] -verbose -report_file $report
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set stream [open $report]
  set mine 0
  set share ""
  set partial ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} { set mine [expr {$pin eq $name}] ; continue }
    if {!$mine} continue
    if {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> partial]} continue
    if {[regexp {Required ratio:\s+([0-9.]+) \((Gate|Side) area\)} $line -> required] && $required > 0} {
      set share [expr {$share eq "" ? $partial / $required : max($share, $partial / $required)}]
    }
  }
  close $stream
  if {$share eq ""} { utl::error FLW 996 "no antenna ratio read for $name from $report" }
  return $share
}

proc sram_inputs_near_limit {limit report} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      set tie 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match *conb* [[[$driver getInst] getMaster] getName]]} { set tie 1 }
      }
      if {$tie} continue
      if {[antenna_share $iterm $report] > $limit} { lappend pins "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  return $pins
}

set buffer_cell sky130_fd_sc_hd__buf_4
set report $::env(REPORTS_DIR)/$::env(ECO_STEM)_antennas.log
set net_report $::env(REPORTS_DIR)/$::env(ECO_STEM)_antenna_net.log
for {set round 0} {$round < $::env(ECO_ANTENNA_BUFFER_ROUNDS)} {incr round} {
  set pins [lsort -unique [concat [antenna_pins $report] \
    [sram_inputs_near_limit $::env(ECO_ANTENNA_BUFFER_RATIO) $net_report]]]
  utl::info FLW 994 "[llength $pins] pins over the antenna ratio or SRAM inputs near it take a buffer"
  if {![llength $pins]} break

  set before [cell_states]
  global_route -start_incremental
  set index 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { utl::error FLW 993 "antenna pin $name not found" }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] valid x y
    # The stem begins with a digit, which a Verilog name may not (r41), so it
    # goes after the word.
    set buffer antenna_buffer_$::env(ECO_STEM)_${round}_$index
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name $buffer \
      -net_name ${buffer}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr index
  }
  detailed_placement
  check_placement -verbose
  global_connect
  unroute_changed_cells $before
  global_route -end_incremental
  detailed_route {*}$route_args

  set report $::env(REPORTS_DIR)/$::env(ECO_STEM)_antennas_buffered_$round.log
  check_antennas -report_file $report
}
source $::env(PROJECT_HOME)/flow/scripts/eco_antenna_margin.tcl
