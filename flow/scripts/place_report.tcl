source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(RESULTS)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# timing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# worst paths
# The path runs back from the endpoint. The nearest clock pin on it is the
# launching register or SRAM, and logic depth counts the cells after it.
foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 12 -endpoint_path_count 1] {
  set pins [[$path_end path] pins]
  set launch [llength $pins]
  for {set i 0} {$i < [llength $pins]} {incr i} {
    if {[regexp {/(CLK|clk0|clk1)$} [get_full_name [lindex $pins $i]]]} { set launch $i; break }
  }
  set instances {}
  foreach pin [lrange $pins 0 [expr {$launch - 1}]] {
    set name [get_full_name $pin]
    if {[string first / $name] > 0} { lappend instances [string range $name 0 [expr {[string last / $name] - 1}]] }
  }
  set depth [expr {[llength [lsort -unique $instances]] - 1 - ($launch < [llength $pins])}]
  set start [get_full_name [lindex $pins [expr {min($launch, [llength $pins] - 1)}]]]
  set end [get_full_name [$path_end pin]]
  puts [format "%8.3f ns  depth %3d  %-22s %s -> %s" [sta::time_sta_ui [$path_end slack]] $depth \
    [lindex [split $end /] 0] $start $end]
}

# utilization
set core [$block getCoreArea]
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}] }
}
set core_area [expr {[$core dx] * double([$core dy])}]
puts [format "instances %d, cells %.0f um2, macros %.0f um2, utilization %.1f%%" [llength [$block getInsts]] \
  [expr {$cells / 1e6}] [expr {$macros / 1e6}] [expr {100 * ($cells + $macros) / $core_area}]]

# layout picture
# Cell density in blue, SRAMs in grey, one pixel per 5 um.
set die [$block getDieArea]
set scale [expr {5 * [$block getDbUnitsPerMicron]}]
set width [expr {[$die dx] / $scale}]
set height [expr {[$die dy] / $scale}]
set density [lrepeat [expr {$width * $height}] 0.0]
set macro_pixels {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    for {set y [expr {[$box yMin] / $scale}]} {$y < [$box yMax] / $scale} {incr y} {
      for {set x [expr {[$box xMin] / $scale}]} {$x < [$box xMax] / $scale} {incr x} { dict set macro_pixels [expr {$y * $width + $x}] 1 }
    }
    continue
  }
  set x [expr {min(([$box xMin] + [$box xMax]) / 2 / $scale, $width - 1)}]
  set y [expr {min(([$box yMin] + [$box yMax]) / 2 / $scale, $height - 1)}]
  set index [expr {$y * $width + $x}]
  lset density $index [expr {[lindex $density $index] + [$box getDX] * double([$box getDY]) / ($scale * $scale)}]
}
set pixels ""
for {set y [expr {$height - 1}]} {$y >= 0} {incr y -1} {
  append pixels \x00
  for {set x 0} {$x < $width} {incr x} {
    set index [expr {$y * $width + $x}]
    if {[dict exists $macro_pixels $index]} {
      append pixels [binary format c3 {160 160 160}]
    } else {
      set level [expr {round(255 * (1 - min([lindex $density $index] / 0.8, 1.0)))}]
      append pixels [binary format c3 [list $level $level 255]]
    }
  }
}
proc png_chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set png [open $::env(REPORTS)/placement.png wb]
puts -nonewline $png \x89PNG\r\n\x1a\n
puts -nonewline $png [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $png [png_chunk IDAT [zlib compress $pixels]]
puts -nonewline $png [png_chunk IEND ""]
close $png
