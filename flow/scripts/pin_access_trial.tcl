set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# SRAM views
# With SRAM_LEF_DIR set, the placed database is read as DEF (written from
# 3_place.odb by the flow's write_def.tcl) over the SRAM LEFs of that folder,
# so the same placement is routed against other abstracts.
if {[info exists ::env(SRAM_LEF_DIR)]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) { read_lef $::env(SRAM_LEF_DIR)/[file tail $lef] }
  read_def $results/3_place.def
} else {
  read_db $results/3_place.odb
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set met4 [$tech findLayer met4]

# macro faces
# Each face is the column of met4 pins 1.06 um deep on the east or west side of
# a turned SRAM.
set faces {
  u_metric_bank_switch.u_metric_bank2.u_sram east
  u_reference_unit.u_history_ram.u_sram west
}
if {[info exists ::env(PIN_ACCESS_FACES)]} { set faces $::env(PIN_ACCESS_FACES) }
set pin_depth [expr {round(1.06 * $dbu)}]
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend sram_boxes [$inst getBBox] }
}
if {[llength $sram_boxes] != 7} { utl::error FLW 970 "[llength $sram_boxes] SRAMs in the database, 7 expected" }

set face_pins {}
set kept {}
foreach {name side} $faces {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 971 "no instance $name" }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set on_face [expr {$side eq "east" ? [$box xMax] - [$pin xMin] <= $pin_depth : [$pin xMax] - [$box xMin] <= $pin_depth}]
    if {!$on_face} continue
    if {[$iterm getNet] eq "NULL"} { utl::error FLW 972 "[$iterm getName] on the $side face has no net" }
    lappend face_pins [list $iterm $side]
    dict set kept [[$iterm getNet] getName] 1
  }
}

# reserved met4 tracks
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $met4} { lappend reserved $box }
}

# marker count alone
# With DRC_REPORT set, the nets stay as they are and only the markers of that
# report are counted, for example those of a full run's 5_route_drc.rpt.
set count_only [info exists ::env(DRC_REPORT)]
set drc_report [expr {$count_only ? $::env(DRC_REPORT) : "$reports/pin_access_drc.rpt"}]

if {!$count_only} {
  # other nets
  # Every signal net that does not reach a kept face is destroyed, which
  # disconnects its terms. The cells stay in place and their pins remain
  # obstacles to the router.
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $kept [$net getName]]} continue
    odb::dbNet_destroy $net
    incr removed
  }
  utl::info FLW 973 "[llength $face_pins] face pins on [dict size $kept] nets kept, $removed nets removed"

  # pin gaps
  # With PIN_GAP_OBSTRUCTIONS set, met4 obstructions fill each kept face from
  # one pin to the next, from the face to the macro's own met4 obstruction
  # 0.62 um inside it. Without them the router runs met4 along the face inside
  # the outline, 0.23 um from that obstruction.
  if {[info exists ::env(PIN_GAP_OBSTRUCTIONS)]} {
    set gap_depth [expr {round(0.62 * $dbu)}]
    foreach {name side} $faces {
      set box [[$block findInst $name] getBBox]
      set spans [lsort -integer -index 0 [lmap face_pin $face_pins {
        lassign $face_pin iterm pin_side
        if {[[$iterm getInst] getName] ne $name} continue
        list [[$iterm getBBox] yMin] [[$iterm getBBox] yMax]
      }]]
      set x1 [expr {$side eq "east" ? [$box xMax] - $gap_depth : [$box xMin]}]
      set x2 [expr {$side eq "east" ? [$box xMax] : [$box xMin] + $gap_depth}]
      set gaps 0
      foreach lower [lrange $spans 0 end-1] upper [lrange $spans 1 end] {
        if {[lindex $upper 0] <= [lindex $lower 1]} continue
        odb::dbObstruction_create $block $met4 $x1 [lindex $lower 1] $x2 [lindex $upper 0]
        incr gaps
      }
      utl::info FLW 979 "$gaps met4 obstructions between the $side face pins of $name"
    }
  }

  # global route with the flow's settings
  source $::env(PROJECT_HOME)/flow/scripts/global_route.tcl

  # The router's pin access counts for the macros (#macroValidPlanarAp,
  # #macroValidViaAp) are printed here. The access points themselves are not
  # readable from Tcl.
  set access_args {}
  foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} { lappend access_args $option $::env($variable) }
  }
  pin_access -verbose 1 {*}$access_args
  global_route -congestion_report_file $reports/pin_access_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

  # detailed route
  # The pass limit is left at the router's default of 64.
  detailed_route -output_drc $drc_report -verbose 1 {*}$access_args
  write_db $results/pin_access_route.odb
}

# markers near the SRAM faces
# A marker counts when its box comes within 3 um of an SRAM outline.
set margin [expr {round(3.0 * $dbu)}]
set stream [open $drc_report]
set markers {}
set type ""
set sources {}
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  if {[regexp {^\s*violation type: (.+?)\s*$} $line -> name]} {
    if {$type ne ""} { utl::error FLW 975 "line $line_number of $drc_report: $type marker without a box" }
    set type $name
    continue
  }
  if {[regexp {^\s*srcs:(.*)$} $line -> items]} {
    set sources [lmap item [split [string trim $items]] { if {![string match net:* $item]} continue; string range $item 4 end }]
    continue
  }
  if {[regexp {^\s*(congestion information|comment):} $line] || [string trim $line] eq ""} continue
  if {[regexp {^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $line \
      -> x1 y1 x2 y2 layer] && $type ne ""} {
    lappend markers [list $type $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }] $sources]
    set type ""
    set sources {}
    continue
  }
  utl::error FLW 975 "line $line_number of $drc_report not parsed: $line"
}
close $stream
if {$type ne ""} { utl::error FLW 975 "$drc_report ends inside a $type marker" }

set near 0
set counts {}
foreach marker $markers {
  lassign $marker type layer x1 y1 x2 y2
  set place elsewhere
  foreach box $sram_boxes {
    set outside [expr {$x2 < [$box xMin] - $margin || $x1 > [$box xMax] + $margin || \
      $y2 < [$box yMin] - $margin || $y1 > [$box yMax] + $margin}]
    set inside [expr {$x1 > [$box xMin] + $margin && $x2 < [$box xMax] - $margin && \
      $y1 > [$box yMin] + $margin && $y2 < [$box yMax] - $margin}]
    if {!$outside && !$inside} { set place "at an SRAM face" }
  }
  if {$place ne "elsewhere"} { incr near }
  dict incr counts "$type ($layer) $place"
}
dict for {key count} $counts { puts [format "%6d  %s" $count $key] }
utl::info FLW 976 "[llength $markers] router markers, $near within 3 um of an SRAM outline"
if {$count_only} exit

# routed shapes
# Each wire is decoded into segments, patches and via boxes in database units.
# The decoder gives no patch extents to Tcl, so a patch stands as its anchor
# point.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set previous ""
  set layer ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set previous ""
      } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne "" && $point ne $previous} {
          set half [expr {[$layer getWidth] / 2}]
          lassign $previous xa ya
          lassign $point xb yb
          set box [list [expr {min($xa, $xb) - $half}] [expr {min($ya, $yb) - $half}] \
            [expr {max($xa, $xb) + $half}] [expr {max($ya, $yb) + $half}]]
          lappend shapes [list [$layer getName] [expr {$ya == $yb ? "horizontal" : "vertical"}] {*}$box]
        }
        set previous $point
      } $odb::dbWireDecoder_RECT {
        lassign $previous x y
        lappend shapes [list [$layer getName] patch $x $y $x $y]
      } $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $previous x y
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] "via [$via getName]" \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
  }
  return $shapes
}

proc overlaps {shape box} {
  lassign $shape layer kind x1 y1 x2 y2
  expr {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]}
}

# access census
# A pin counts as reached by via3 when a via3 cut of its net lies inside or
# across the pin, and by wrong-way met4 when a horizontal met4 segment of its net
# overlaps it. A pin carries a marker when a marker names its net.
set census {}
foreach face_pin $face_pins {
  lassign $face_pin iterm side
  set pin [$iterm getBBox]
  set net [$iterm getNet]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    dict incr census "$side face: no other pin on the net"
    continue
  }
  set access {}
  foreach shape [wire_shapes $net] {
    lassign $shape layer kind x1 y1 x2 y2
    if {![overlaps $shape $pin]} continue
    if {$layer eq "via3"} {
      set inside [expr {$x1 >= [$pin xMin] && $x2 <= [$pin xMax] && $y1 >= [$pin yMin] && $y2 <= [$pin yMax]}]
      lappend access [expr {$inside ? "via3 in pin" : "via3 partly in pin"}]
    } elseif {$layer eq "met4" && $kind in {horizontal vertical}} {
      lappend access "$kind met4"
    }
  }
  set access [lsort -unique $access]
  set marked clean
  foreach marker $markers {
    if {[$net getName] in [lindex $marker end]} { set marked "with marker" }
  }
  dict incr census "$side face: [expr {[llength $access] ? [join $access { and }] : {no route shape on the pin}}], $marked"
}
dict for {key count} [lsort -stride 2 $census] { puts [format "%6d  %s" $count $key] }

# kept shapes on reserved tracks
set on_reserved 0
foreach net_name [dict keys $kept] {
  foreach shape [wire_shapes [$block findNet $net_name]] {
    if {[lindex $shape 0] ne "met4"} continue
    foreach box $reserved {
      if {[overlaps $shape $box]} {
        incr on_reserved
        utl::warn FLW 977 "$net_name met4 [lrange $shape 1 end] on the reserved track at x [expr {[$box xMin] / double($dbu)}]"
      }
    }
  }
}
utl::info FLW 978 "[llength $reserved] reserved met4 obstructions, $on_reserved kept met4 shapes on them"

# wires at three pins
# The lowest, middle and highest pin of the first face, with the shapes of
# each net within 5 um of its pin.
set reach [expr {round(5.0 * $dbu)}]
set first_face [lmap face_pin $face_pins {
  if {[lindex $face_pin 1] ne [lindex $faces 1]} continue
  lindex $face_pin 0
}]
set first_face [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $first_face]
foreach iterm [list [lindex $first_face 0] [lindex $first_face [expr {[llength $first_face] / 2}]] [lindex $first_face end]] {
  set pin [$iterm getBBox]
  puts [format "%s net %s pin (%.3f %.3f) (%.3f %.3f)" [$iterm getName] [[$iterm getNet] getName] \
    [expr {[$pin xMin] / double($dbu)}] [expr {[$pin yMin] / double($dbu)}] \
    [expr {[$pin xMax] / double($dbu)}] [expr {[$pin yMax] / double($dbu)}]]
  foreach shape [wire_shapes [$iterm getNet]] {
    lassign $shape layer kind x1 y1 x2 y2
    if {$x2 < [$pin xMin] - $reach || $x1 > [$pin xMax] + $reach || $y2 < [$pin yMin] - $reach || $y1 > [$pin yMax] + $reach} continue
    puts [format "    %-5s %-28s (%.3f %.3f) (%.3f %.3f)" $layer $kind \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
  }
}
