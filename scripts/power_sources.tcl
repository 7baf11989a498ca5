read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# met5 strap ends
# The chip feeds every met5 strap of the block at both ends, so each end is a
# source point of its net.
set lines [list "# written by scripts/power_sources.tcl from [file tail $::env(ODB)]" {[power]}]
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met5"} continue
      set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $dbu}]
      lappend points [format {["met5", %.3f, %.3f]} [expr {([$shape xMin] + 0.8 * $dbu) / double($dbu)}] $y]
      lappend points [format {["met5", %.3f, %.3f]} [expr {([$shape xMax] - 0.8 * $dbu) / double($dbu)}] $y]
    }
  }
  if {![llength $points]} { utl::error FLW 950 "no met5 straps on $name" }
  lappend lines "sources.$name = \[\n  [join $points ",\n  "],\n\]"
  utl::info FLW 951 "$name: [expr {[llength $points] / 2}] met5 straps"
}
set out [open $::env(OUT) w]
puts $out [join $lines "\n"]
close $out
