source $::env(PROJECT_HOME)/flow/scripts/padding.tcl
source $::env(PROJECT_HOME)/flow/scripts/clock_tree.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_root [$block findNet clk]
set ::clock_count 0

# test clock mux
# The clk input of the mux that clocks the APB registers in test mode is taken
# off here and joined to the built tree in the POST_CTS hook. Left on, it is a
# sink that no clk path can time, since that arc is disabled in the functional
# SDC.
set ::test_clock_pin [[$block findInst u_apb_clock_mux.u_cell] findITerm A1]
set ::test_clock_root [[$::test_clock_pin getNet] getName]
$::test_clock_pin disconnect

# domains
# The free domain is everything that clk reaches without a coarse gate. Each
# domain keeps its fine gates, its flip-flops and its SRAM clock pins.
proc sort_loads {net domain} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict lappend ::domain_macros $domain $iterm
    } elseif {[string match {u_*_clock_gate.u_cell} [$inst getName]]} {
      dict set ::coarse_gates [$inst getName] $inst
      sort_loads [[clock_output $inst] getNet] [$inst getName]
    } elseif {[string match *__sdlclkp_* [$master getName]]} {
      dict lappend ::domain_gates $domain $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      dict lappend ::domain_sinks $domain $iterm
    } else {
      utl::error FLW 937 "[$inst getName]/[[$iterm getMTerm] getName] on clock net [$net getName] is no register, gate or SRAM clock pin"
    }
  }
}
set ::domain_gates {}
set ::domain_sinks {}
set ::domain_macros {}
set ::coarse_gates {}
sort_loads $clock_root free
if {[dict size $::coarse_gates] != 5} { utl::error FLW 930 "[dict size $::coarse_gates] coarse clock gates found, 5 expected" }

set pin [[$block findBTerm clk] getBBox]
set launch_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set launch_y [expr {[[$block getCoreArea] yMin] + 15 * $dbu}]
set heads {}
foreach domain [lsort -unique [concat [dict keys $::domain_gates] [dict keys $::domain_sinks] [dict keys $::domain_macros]]] {
  set leaves {}

  # fine gates
  # A gate drives its flip-flops directly, so each gate is cloned until every
  # copy drives a compact group small enough for the clock pin slew limit.
  set gate_limit 6
  set gate_span [expr {60 * $dbu}]
  foreach gate [expr {[dict exists $::domain_gates $domain] ? [dict get $::domain_gates $domain] : {}}] {
    set flops {}
    foreach iterm [[[clock_output $gate] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend flops [clock_point $iterm] }
    }
    lappend leaves {*}[clock_level "" [[$gate getMaster] getName] $flops $gate_limit $gate_span $gate]
  }

  # leaf buffers
  set leaf_limit 12
  set leaf_span [expr {100 * $dbu}]
  if {[dict exists $::domain_sinks $domain]} {
    set flops [lmap iterm [dict get $::domain_sinks $domain] {clock_point $iterm}]
    lappend leaves {*}[clock_level clock_leaf sky130_fd_sc_hd__clkbuf_8 $flops $leaf_limit $leaf_span]
  }

  # SRAM clock pins
  # Each pin has a clkbuf_8 of its own just outside the macro's channel.
  foreach iterm [expr {[dict exists $::domain_macros $domain] ? [dict get $::domain_macros $domain] : {}}] {
    lassign [$iterm getAvgXY] valid pin_x pin_y
    set box [[$iterm getInst] getBBox]
    set reach [expr {25 * $dbu}]
    set faces [list \
      [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $reach}] $pin_y] \
      [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $reach}] $pin_y] \
      [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $reach}]] \
      [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $reach}]]]
    lassign [lindex [lsort -real -index 0 $faces] 0] gap x y
    set buffer [clock_driver clock_macro_[incr ::clock_count] sky130_fd_sc_hd__clkbuf_8 [list $iterm] $x $y]
    lappend leaves [clock_point [clock_input $buffer]]
  }

  # taps
  set taps [clock_level clock_tap sky130_fd_sc_hd__clkbuf_16 $leaves 8 [expr {220 * $dbu}]]

  # trunks
  # The taps are gathered into nodes and the nodes into regions, one domain
  # at a time. Each region is fed by a launch buffer of its own beside the clk
  # pin, so a trunk drives only its own wire.
  set nodes [clock_level clock_node sky130_fd_sc_hd__clkbuf_16 $taps 6 [expr {300 * $dbu}] "" 0.2]
  set regions [clock_level clock_region sky130_fd_sc_hd__clkbuf_16 $nodes 6 [expr {900 * $dbu}] "" 0.3]
  set launches {}
  foreach region $regions {
    set launch [clock_driver clock_launch_[incr ::clock_count] sky130_fd_sc_hd__clkbuf_16 [list [lindex $region 2]] $launch_x $launch_y]
    lappend launches [clock_point [clock_input $launch]]
  }
  utl::info FLW 941 "$domain: [llength $leaves] leaf drivers, [llength $taps] taps, [llength $nodes] nodes, [llength $regions] regions"

  # coarse gates
  # A copy of the unit's gate stands in front of each of its launch buffers,
  # so that in idle the unit's trunks stop with its taps and leaves, since
  # free-running trunks took most of the idle power. The free domain has a
  # small buffer in place of the gate, so that every sink passes the same
  # number of stages.
  if {$domain eq "free"} {
    lappend heads {*}[clock_level clock_free sky130_fd_sc_hd__clkbuf_1 $launches 1 0]
  } else {
    set gate [dict get $::coarse_gates $domain]
    lappend heads {*}[clock_level "" [[$gate getMaster] getName] $launches 1 0 $gate]
  }
}

# trim cells
# A trim cell in front of each coarse gate is chosen afterwards so that the
# regions receive the clock together, which costs the nearer regions one delay
# cell instead of a chain.
set trims {}
foreach head $heads {
  lappend trims [clock_driver clock_trim_[incr ::clock_count] sky130_fd_sc_hd__clkbuf_4 [list [lindex $head 2]] $launch_x $launch_y]
}
set elements [lmap trim $trims {clock_point [clock_input $trim]}]

# root beside the clk pin
set root [clock_driver clock_root sky130_fd_sc_hd__clkbuf_16 [lmap item $elements {lindex $item 2}] \
  $launch_x [expr {[[$block getCoreArea] yMin] + 5 * $dbu}]]
[clock_input $root] connect $clock_root
foreach iterm [$clock_root getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $root} { utl::error FLW 938 "[[$iterm getInst] getName] left on clk" }
}
utl::info FLW 939 "clock tree of $::clock_count cells built"

global_connect
detailed_placement

# gate enables and scan_en
# The gate copies load the enable and scan_en nets that their originals were
# on. scan_en is a constant in the functional SDC, which repair_design leaves
# alone, so the case value is lifted for the repair and set again after it.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# trim cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::trim_masters {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__dlygate4sd3_1}
set ::trims $trims
set latest [clock_balance $trims $::trim_masters 0.6]
utl::info FLW 943 [format "trim cells chosen for a latest region mean of %.3f ns" $latest]

# pclk tree
# The clk tree is complete, so the flow's tree builder is given the APB clock
# nets alone: the test clock mux's output and the output of every gate behind
# it, since a gated net gets a tree only if it is listed. Without the list the
# builder would also buffer every net of the clk tree again, and the pclk port
# net itself has a single load, which the builder skips.
set apb_nets [list [[clock_output [$::test_clock_pin getInst]] getNet]]
foreach iterm [[lindex $apb_nets 0] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend apb_nets [[clock_output $inst] getNet]
  }
}
set ::env(CTS_ARGS) "-clk_nets {[lmap net $apb_nets {$net getName}]} -sink_clustering_enable -repair_clock_nets"
