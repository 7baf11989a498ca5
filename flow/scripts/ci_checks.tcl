source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# unconstrained endpoints and unclocked registers
# Scan pins stay open until the chains are stitched, and the clock pins of the
# unused SRAM ports are tied off. Both are left out here.
proc driver {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return [[[$other getInst] getMaster] getName] }
  }
  return [expr {[llength [[$iterm getNet] getBTerms]] ? "port" : ""}]
}
sta::with_output_to_variable output {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set problems 0
set kind ""
foreach line [split $output \n] {
  if {[regexp {^Warning: There (?:are|is) [0-9]+ (.*)\.$} $line -> kind]} continue
  set name [string trim $line]
  if {$name eq ""} continue
  set source [driver $name]
  if {[string match unconstrained* $kind] && $source eq "" && [get_ports -quiet $name] eq ""} continue
  if {[string match unclocked* $kind] && [string match *conb* $source]} continue
  if {$problems < 20} { puts "$kind: $name" }
  incr problems
}
if {$problems} { fail "check_setup reports $problems problems" }

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { fail "$name is off the manufacturing grid" }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] != 7} { fail "[llength $macros] macros found, 7 expected" }

# supply connections
# Buffers added after the grid get their supply pins only when the flow next
# runs global_connect, so the rules stored with the grid are applied first.
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
  }
}
if {$open} { fail "$open supply pins are not connected" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { fail "$net grid: $message" }
}

if {$failures} {
  utl::error FLW 910 "$failures checks failed on $::env(ODB)"
}
puts "all checks passed on $::env(ODB) with $::env(SDC)"
