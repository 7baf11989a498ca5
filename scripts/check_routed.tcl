read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set access_margin [expr {round(1.0 * $dbu)}]
set failures 0

# reserved met4 tracks
set met4 [$tech findLayer met4]
set track_grid [$block findTrackGrid $met4]
lassign [$track_grid getGridPatternX 0] ::track_origin track_count track_step
set ::track_pitch [expr {4 * $track_step}]
set ::half_width [expr {[$met4 getWidth] / 2}]
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $::macro_boxes] != 7} { utl::error FLW 950 "[llength $::macro_boxes] macros in the DEF, 7 expected" }

# A met4 box breaks the rule where it overlaps a reserved track outside every
# macro that the track crosses.
proc on_reserved_track {x1 y1 x2 y2} {
  set first [expr {int(ceil(double($x1 - $::half_width - $::track_origin) / $::track_pitch))}]
  set last [expr {int(floor(double($x2 + $::half_width - $::track_origin) / $::track_pitch))}]
  for {set k $first} {$k <= $last} {incr k} {
    set x [expr {$::track_origin + $k * $::track_pitch}]
    if {$x + $::half_width <= $x1 || $x - $::half_width >= $x2} continue
    set covered 0
    foreach macro $::macro_boxes {
      lassign $macro mx1 my1 mx2 my2
      if {$x + $::half_width > $mx1 && $x - $::half_width < $mx2 && $y1 >= $my1 && $y2 <= $my2} { set covered 1 }
    }
    if {!$covered} { return $x }
  }
  return ""
}

# clock nets
# The tree runs from the clock ports through buffers, inverters, clock gates and
# the test clock mux. A net that drives a further tree cell lies between the
# root and the last buffer level, and only pin access may leave met3 and met4.
# The tree builder's dummy loads have no output net and end the tree.
proc is_tree_cell {master} {
  return [regexp {__(clkbuf|clkinv|clkinvlp|buf|inv|clkdlybuf4s\d+|dlygate4sd\d|sdlclkp|dlclkp|mux2)_} [$master getName]]
}
set trunk {}
set leaf {}
set pending {}
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { utl::error FLW 952 "no clock port $port in the DEF" }
  lappend pending [$bterm getNet]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $trunk [$net getName]] || [dict exists $leaf [$net getName]]} continue
  set drives_tree 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![is_tree_cell $master] || [[$iterm getMTerm] getName] in {S GATE SCE}} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
        set drives_tree 1
      }
    }
  }
  if {$drives_tree} {
    dict set trunk [$net getName] $net
  } else {
    dict set leaf [$net getName] $net
  }
}
puts "clock nets: [dict size $trunk] from the root to the last buffer level, [dict size $leaf] leaf nets"

# wires
set reserved_hits 0
set clock_hits 0
set top_hits 0
set examples {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set is_trunk [dict exists $trunk [$net getName]]
  set pins {}
  if {$is_trunk} {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [expr {[$box xMin] - $access_margin}] [expr {[$box yMin] - $access_margin}] \
        [expr {[$box xMax] + $access_margin}] [expr {[$box yMax] + $access_margin}]]
    }
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set boxes {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lassign [$shape getViaXY] vx vy
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
            [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
        }
      } else {
        set box [$shape getBox]
        lappend boxes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      foreach item $boxes {
        lassign $item layer x1 y1 x2 y2
        if {$layer eq "met4"} {
          set track [on_reserved_track $x1 $y1 $x2 $y2]
          if {$track ne ""} {
            incr reserved_hits
            if {$reserved_hits <= 5} { lappend examples "[$net getName]: met4 at x [expr {$track / double($dbu)}] um on a reserved track" }
          }
        } elseif {$layer in {met5 via4}} {
          incr top_hits
          if {$top_hits <= 5} { lappend examples "[$net getName]: signal wiring on $layer" }
        } elseif {$is_trunk && $layer in {li1 mcon met1 via met2}} {
          set near 0
          foreach pin $pins {
            lassign $pin px1 py1 px2 py2
            if {$x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} { set near 1; break }
          }
          if {!$near} {
            incr clock_hits
            if {$clock_hits <= 5} {
              lappend examples [format "%s: clock trunk on %s at %.2f %.2f away from its pins" [$net getName] $layer \
                [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
            }
          }
        }
      }
    }
  }
}

# supply wires and pins
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set boxes {}
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        lassign [$sbox getViaXY] vx vy
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] eq "met4"} {
            lappend boxes [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
          }
        }
      } elseif {[[$sbox getTechLayer] getName] eq "met4"} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
      foreach box $boxes {
        set track [on_reserved_track {*}$box]
        if {$track ne ""} {
          incr reserved_hits
          if {$reserved_hits <= 5} { lappend examples "[$net getName]: supply shape at x [expr {$track / double($dbu)}] um on a reserved track" }
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "met4"} continue
      if {[on_reserved_track [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne ""} {
        incr reserved_hits
        lappend examples "[$bterm getName]: pin on a reserved track"
      }
    }
  }
}
puts "shapes on reserved met4 tracks: $reserved_hits"
puts "clock trunk shapes below met3 away from pins: $clock_hits"
puts "signal shapes on met5: $top_hits"
incr failures [expr {$reserved_hits + $clock_hits + $top_hits}]

# padding
# Every cell with five or more signal pins keeps one free site on each side.
# Filler cells do not count as neighbours.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {$signals >= 5}] [$inst getName]]
}
set padding_hits 0
set padded_cells 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells $i] x1 x2 padded name
    if {!$padded} continue
    incr padded_cells
    foreach j [list [expr {$i - 1}] [expr {$i + 1}]] {
      if {$j < 0 || $j >= [llength $cells]} continue
      lassign [lindex $cells $j] other_x1 other_x2 - other
      set gap [expr {$j < $i ? $x1 - $other_x2 : $other_x1 - $x2}]
      if {$gap < $site_width} {
        incr padding_hits
        if {$padding_hits <= 5} { lappend examples "$name: [expr {$gap / double($site_width)}] sites from $other" }
      }
    }
  }
}
puts "padded cells: $padded_cells, sides with less than one free site: $padding_hits"
incr failures $padding_hits

foreach example $examples { puts "  $example" }
if {$failures} { utl::error FLW 951 "$failures rule violations in $::env(DEF)" }
puts "reserved tracks, clock layers and padding clean in $::env(DEF)"
