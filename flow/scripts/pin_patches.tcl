read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# patches at macro pins
# The router reaches some met4 macro pins (the clock pins and the tied port-1
# pins of the 1 kbyte macros in r41) by a met4 wire along the macro face that
# ends inside the pin. Where the wire is not wholly inside the pin, the wire
# and the pin meet in a neck under the met4 width (NS Metal, m4.1), which the
# router leaves. A met4 patch across the pin's full height from the wire's
# outer edge to the pin's far edge removes the neck.
proc macro_pins {block layer} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer rect
        if {$pin_layer ne $layer} continue
        dict lappend pins [$net getName] [list [$iterm getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $pins
}

proc vertical_segments {net layer} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set previous ""
  set current ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set current [$decoder getLayer]
        set previous ""
      } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$current eq $layer && $previous ne "" && [lindex $previous 0] == [lindex $point 0] && $previous ne $point} {
          lappend segments [list {*}$previous {*}$point]
        }
        set previous $point
      } $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set current [expr {[$via getBottomLayer] eq $current ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
  }
  return $segments
}

# A wire end counts when it lies inside the pin's height and the wire's
# width is not wholly inside the pin.
set met4 [[ord::get_db_tech] findLayer met4]
set half [expr {[$met4 getWidth] / 2}]
set patches {}
dict for {name pins} [macro_pins $block $met4] {
  set net [$block findNet $name]
  foreach segment [vertical_segments $net $met4] {
    lassign $segment xa ya xb yb
    foreach y [list $ya $yb] {
      foreach pin $pins {
        lassign $pin pin_name px1 py1 px2 py2
        if {$xa + $half <= $px1 || $xa - $half >= $px2} continue
        if {$y <= $py1 || $y >= $py2} continue
        if {$xa - $half >= $px1 && $xa + $half <= $px2} continue
        lappend patches [list $net $xa $y [expr {min($px1, $xa - $half)}] $py1 [expr {max($px2, $xa + $half)}] $py2 $pin_name]
      }
    }
  }
}

foreach patch $patches {
  lassign $patch net x y x1 y1 x2 y2 pin_name
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath $met4 ROUTED
  $encoder addPoint $x $y
  $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
  $encoder end
  utl::info FLW 1002 "met4 patch on $pin_name ([$net getName]) from ([expr {$x1 / double($dbu)}], [expr {$y1 / double($dbu)}]) to ([expr {$x2 / double($dbu)}], [expr {$y2 / double($dbu)}]) um"
}
utl::info FLW 1003 "[llength $patches] met4 patches at macro pins"
write_db $::env(ECO_OUTPUT)
