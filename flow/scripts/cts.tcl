source $::env(PROJECT_HOME)/flow/scripts/padding.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin [[$block findBTerm clk] getBBox]
set root_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMin] + round(25 * $dbu)}]

# coarse clock gates
# The five unit gates are moved beside the clock pin before the tree is built,
# so that the trunks out to the units hang behind them and stop in idle.
set gates {}
foreach inst [$block getInsts] {
  if {[string match {u_*_clock_gate.u_cell} [$inst getName]]} { lappend gates $inst }
}
if {[llength $gates] != 5} { utl::error FLW 930 "[llength $gates] coarse clock gates found, 5 expected" }
set pitch [expr {round(15 * $dbu)}]
set x [expr {$root_x - 2 * $pitch}]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  $gate setLocation $x $root_y
  $gate setPlacementStatus PLACED
  incr x $pitch
}

# SRAM clock pins
# The tree builder gives the SRAMs a tree of their own and pads it with delay
# buffers until they are clocked up to 1.7 ns after the registers at the slow
# corner. Their clock pins are taken off before the tree is built and are
# joined to a leaf of their own clock's register tree in the POST_CTS hook.
# Tied pins of unused ports stay as they are.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match clk? [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
    set tied 0
    foreach other [$net getITerms] {
      if {[string match *conb* [[[$other getInst] getMaster] getName]]} { set tied 1 }
    }
    if {$tied} continue
    lappend ::sram_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}

# test clock mux
# The clk input of the mux that clocks the APB registers in test mode is also
# taken off. Left on, it becomes a sink of the clk tree that the builder cannot
# time, because that arc is disabled in the functional SDC, and it was padded
# until the APB registers lagged the core by up to 6 ns in shift mode. The
# APB tree is then built from pclk alone.
set ::test_clock_pin [[$block findInst u_apb_clock_mux.u_cell] findITerm A1]
set ::test_clock_root [[$::test_clock_pin getNet] getName]
$::test_clock_pin disconnect

detailed_placement
