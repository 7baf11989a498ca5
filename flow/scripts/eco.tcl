source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef }
set_dont_use $::env(DONT_USE_CELLS)

# The nets of new buffers have no parasitics until the next round, so the
# weakest buffers are kept out of the repair (r17: a clkbuf_1 wire buffer
# drove 0.25 pF of its routed net; r31: clkbuf_2 wire buffers of the last
# round drove 945 and 889 um of routed scan_en branch at 1.67 and 1.59 ns).
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_2}
source $::env(PROJECT_HOME)/flow/scripts/global_route.tcl

# incremental capacity
# The spare capacity that the main route keeps for pin access leaves the
# incremental route no room beside its neighbours, so it sends a rerouted net
# round the full band. In r26 net13119 went from 632 to 2,087 um with guides
# up to the north edge of the die, and the second round started at -2.187 ns.
# The nets that a round routes again, about a thousand, may use it.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0

proc report_state {} {
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
}
report_state

# cells before the ECO
# The shift-mode hold buffers of the clock-tree stage lose their dont_touch,
# so that the electrical repair can size them. Locking the placed cells left
# the new buffers no legal site beside their padded neighbours, so the
# legalizer may move old cells too, and their nets are routed again.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $states
}
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
set before [cell_states]

global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]

# nets over the limits on the extraction
# repair_design judges every net by its own estimate, which in this session
# is the wire load model (EST-0027), so a routed net over a limit on the
# extraction passed it unchanged in every round (r47: owner_warmup[3] at
# 1.09 ns behind an sdfrbp_2, three buf_16 nets of 0.9 to 1.2 mm at up to
# 1.06 ns). These nets are mended first, while the extraction still stands.
# A driver takes the next drive strength, which also sends its nets to the
# global router again. Where none is left, a logic driver gets a buf_8 beside
# it for all of its loads, and a buffer driver hands the loads beyond half its
# reach to a buf_8 halfway out to them, which halves the wire that each
# driver sees.
proc db_point {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] valid x y
  return [list $x $y]
}

proc stronger_master {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *clk* $master] || ![regexp {^(.*)_([0-9]+)$} $master -> base drive]} { return "" }
  set choice ""
  foreach candidate [get_lib_cells */${base}_*] {
    set candidate [get_name $candidate]
    set size [lindex [split $candidate _] end]
    if {$size <= $drive || ($choice ne "" && $size >= [lindex $choice 1])} continue
    set allowed 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $candidate]} { set allowed 0 }
    }
    if {$allowed} { set choice [list $candidate $size] }
  }
  return [lindex $choice 0]
}

# A new buffer that falls on an SRAM or its channel is put outside both, on
# the nearest side, since the channels hold the SRAM pin routes (trial r51: a
# clock relay that the legalizer moved to metric bank 3's face was reached by
# 1,252 um of met1 and met2).
proc clear_of_macros {x y} {
  set block [ord::get_db_block]
  set halo [expr {50 * [$block getDbUnitsPerMicron]}]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - $halo}]
    set x_high [expr {[$box xMax] + $halo}]
    set y_low [expr {[$box yMin] - $halo}]
    set y_high [expr {[$box yMax] + $halo}]
    if {$x <= $x_low || $x >= $x_high || $y <= $y_low || $y >= $y_high} continue
    set options {}
    if {$x_low > [$core xMin]} { lappend options [list [expr {$x - $x_low}] $x_low $y] }
    if {$x_high < [$core xMax]} { lappend options [list [expr {$x_high - $x}] $x_high $y] }
    if {$y_low > [$core yMin]} { lappend options [list [expr {$y - $y_low}] $x $y_low] }
    if {$y_high < [$core yMax]} { lappend options [list [expr {$y_high - $y}] $x $y_high] }
    lassign [lindex [lsort -real -index 0 $options] 0] distance x y
  }
  return [list $x $y]
}

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators -format end
set violators [sta::redirect_string_end]
set over_nets {}
foreach line [split $violators "\n"] {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set db_net [[sta::sta_to_db_pin $pin] getNet]
  } else {
    set port [$block findBTerm $name]
    if {$port eq "NULL" || [$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]]} continue
    set db_net [$port getNet]
    set iterm [lindex [$db_net getITerms] 0]
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $db_net eq "NULL"} continue
  dict set over_nets [$db_net getName] $net
}

set resized 0
set buffered 0
dict for {net_name net} $over_nets {
  set db_net [$block findNet $net_name]
  set driver ""
  set loads {}
  foreach net_pin [get_pins -of_objects $net] {
    if {[sta::sta_to_db_pin $net_pin] eq "NULL"} continue
    if {[get_property $net_pin direction] eq "output"} { set driver $net_pin } else { lappend loads $net_pin }
  }
  if {$driver eq ""} continue
  set inst [[sta::sta_to_db_pin $driver] getInst]
  if {[[$inst getMaster] isBlock]} continue
  lassign [db_point $driver] driver_x driver_y

  # The clk launch trunks over the limit are left to the clock tree. A relay
  # closes their slew but puts about 0.6 ns of cell delay at ss on the latest
  # region, and a trunk routed again here keeps its met2 (trial r51).
  if {[$db_net getSigType] ne "SIGNAL"} continue
  set stronger [stronger_master $inst]
  if {$stronger ne ""} {
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    incr resized
    continue
  }
  if {![llength $loads]} continue
  if {![string match *buf* [[$inst getMaster] getName]]} {
    set moved $loads
    set x $driver_x
    set y $driver_y
  } else {
    set reach 0
    foreach load $loads {
      lassign [db_point $load] x y
      set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    set moved {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [db_point $load] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach / 2.0} continue
      lappend moved $load
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    if {[llength $moved]} {
      lassign [clear_of_macros [expr {($driver_x + $sum_x / [llength $moved]) / 2.0}] \
        [expr {($driver_y + $sum_y / [llength $moved]) / 2.0}]] x y
    } else {
      set moved $loads
      set x $driver_x
      set y $driver_y
    }
  }
  set name eco_slew_buffer_[incr buffered]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $moved -buffer_name $name \
    -net_name ${name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
utl::info FLW 987 "[dict size $over_nets] nets over the limits on the extraction: $resized drivers take a stronger cell, $buffered take a buffer"

# functional repair
# scan_en and test_mode lose their case values for the electrical repair
# alone, as scan_en does in the clock-tree stage, since the gate copies, scan
# flops and test muxes on their nets are timed in shift mode, and so are the
# nets mended above. The repair judges a net that it buffers by its own
# estimate, which reads short of the extracted wire, so it works to margins
# (r28 left 22 nets between 1.00 and 1.12 ns of slew).
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# shift-mode hold
# One delay cell in front of each listed pin for every 0.25 ns of missing
# slack, the least delay of a dlygate4sd3_1 at the fast corner.
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set inserted 0
set input [open $::env(RESULTS_DIR)/eco_shift_pins.txt]
while {[gets $input line] >= 0} {
  lassign $line pin slack
  set count [expr {int(ceil(($::env(ECO_HOLD_MARGIN) - $slack) / 0.25))}]
  lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] valid x y
  for {set index 0} {$index < $count} {incr index} {
    set name eco_shift_hold_${inserted}
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pin] -buffer_name $name \
      -net_name ${name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr inserted
  }
}
close $input
utl::info FLW 981 "$inserted delay cells on shift-mode hold endpoints"

# legalize the new and resized cells
detailed_placement
check_placement -verbose
global_connect

# nets of changed cells are routed again
proc unroute_changed_cells {before} {
  set changed 0
  set after [cell_states]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr changed
      }
    }
  }
  utl::info FLW 982 "$changed nets of new, resized or moved cells unrouted"
}
unroute_changed_cells $before
global_route -end_incremental
# The pass limit of the main route applies here too. In r15 the ECO's route
# reached 183 markers at pass 15 and rose past 600 after pass 40.
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
detailed_route {*}$route_args

# antenna repair
# Diodes on the routed nets, then the router once more on the nets they touch.
# repair_antennas routes the diode nets again without -allow_congestion and
# marks their guides congested where they cross the overflow at the SRAM
# faces, which the detailed router refuses (DRT-0352 in r17). The marked
# guides are written again without the mark, as every other guide of this
# flow is.
proc clear_congested_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} continue
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsJumper [$guide isJumper]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      incr count
    }
  }
  utl::info FLW 983 "$count congested guides written again unmarked"
}
for {set round 0} {$round < $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  if {![repair_antennas]} break
  global_connect
  clear_congested_guides
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_STEM)_antennas.log
source $::env(PROJECT_HOME)/flow/scripts/eco_antenna_buffers.tcl

# distinct router markers
# Each detailed_route call of one session lists the markers of every earlier
# call again, so the report of r20's second round held its 174 markers
# three times (522 lines).
set stream [open $::env(REPORTS_DIR)/$::env(ECO_STEM)_drc.rpt]
set markers {}
set marker ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*violation type:} $line]} { set marker [string trim $line] ; continue }
  append marker " [string trim $line]"
  if {[regexp {^\s*bbox} $line]} { dict set markers $marker 1 }
}
close $stream
utl::info FLW 984 "[dict size $markers] distinct router markers after the ECO"
write_db $::env(ECO_OUTPUT)

# closing report
# A congested incremental route inside repair_antennas withdraws the global
# router's routes (EST-0005 in r17), so the report uses placement parasitics.
# The final report extracts the routed wires.
estimate_parasitics -placement
report_state
