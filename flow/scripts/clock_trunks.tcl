# trunk nets
# The nets from the clock ports through buffers, inverters, clock gates and
# the test clock mux that drive a further tree cell, traced as the routed-DEF
# check traces them. The check keeps its own copy so that it stays
# independent of the flow.
proc clock_trunk_nets {} {
  set block [ord::get_db_block]
  set trunk {}
  set seen {}
  set pending {}
  foreach port {clk pclk} {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set drives_tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {S GATE SCE}} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {__(clkbuf|clkinv|clkinvlp|buf|inv|clkdlybuf4s\d+|dlygate4sd\d|sdlclkp|dlclkp|mux2)_} $master]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
          set drives_tree 1
        }
      }
    }
    if {$drives_tree} {
      lappend trunk $net
    }
  }
  return $trunk
}

proc hold_clock_trunks {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set ::clock_trunk_guides {}
  set ::clock_trunk_obstructions {}

  # trunks alone
  # The other nets are marked special, which keeps them out of the route.
  set trunks [clock_trunk_nets]
  set names {}
  foreach net $trunks {
    dict set names [$net getName] 1
  }
  set others {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $names [$net getName]]} continue
    $net setSpecial
    lappend others $net
  }
  global_route_stock {*}$::env(GLOBAL_ROUTE_ARGS)
  foreach net $others {
    $net clearSpecial
  }

  # lifted guides
  # Even alone, the trunks that the extra iterations route again come back
  # with long met2 and met1 guides (r30: 23,294 um of met2 on the launch
  # trunks). Each guide longer than one gcell on met1 or met2 moves two layers
  # up, to the layer of the same direction. Its end gcells keep the old layer
  # and gain the one between, so the via stack still reaches whatever the
  # guide met there.
  set lifted 0
  foreach net $trunks {
    set guides {}
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      set box [$guide getBox]
      set name [$layer getName]
      set long [expr {max([$box dx], [$box dy]) >= 2 * min([$box dx], [$box dy])}]
      if {$name in {met1 met2} && $long} {
        set level [$layer getRoutingLevel]
        set upper [$tech findRoutingLayer [expr {$level + 2}]]
        lappend guides [list $upper $upper $box 0 0]
        set side [expr {min([$box dx], [$box dy])}]
        set ends [list [odb::new_Rect [$box xMin] [$box yMin] [expr {[$box xMin] + $side}] [expr {[$box yMin] + $side}]] \
          [odb::new_Rect [expr {[$box xMax] - $side}] [expr {[$box yMax] - $side}] [$box xMax] [$box yMax]]]
        foreach end $ends {
          lappend guides [list $layer [$guide getViaLayer] $end 0 [$guide isConnectedToTerm]]
          set between [$tech findRoutingLayer [expr {$level + 1}]]
          lappend guides [list $between $between $end 0 0]
        }
        incr lifted
        continue
      }
      lappend guides [list $layer [$guide getViaLayer] $box [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set ::clock_trunk_guides [$net getName] $guides
  }
  utl::info FLW 988 "$lifted trunk guides on met1 and met2 lifted to met3 and met4"

  # held tracks
  # A guide longer than one gcell gets an obstruction one wire wide on a track
  # of its layer. Guides that share a row or column of gcells take successive
  # tracks, so the capacity that the full route sees drops by one track each.
  set taken {}
  foreach guides [dict values $::clock_trunk_guides] {
    foreach guide $guides {
      lassign $guide layer via box
      set name [$layer getName]
      if {$name ni {met3 met4}} continue
      set grid [$block findTrackGrid $layer]
      if {$name eq "met3"} {
        if {[$box dx] < 2 * [$box dy]} continue
        lassign [$grid getGridPatternY 0] origin count step
        set low [$box yMin]
        set high [$box yMax]
      } else {
        if {[$box dy] < 2 * [$box dx]} continue
        lassign [$grid getGridPatternX 0] origin count step
        set low [$box xMin]
        set high [$box xMax]
      }
      set first [expr {int(ceil(double($low - $origin) / $step))}]
      set tracks [expr {int(floor(double($high - $origin) / $step)) - $first + 1}]
      set key "$name $low"
      set index [expr {[dict exists $taken $key] ? [dict get $taken $key] : 0}]
      dict set taken $key [expr {$index + 1}]
      set centre [expr {$origin + ($first + $index % $tracks) * $step}]
      set half [expr {[$layer getWidth] / 2}]
      if {$name eq "met3"} {
        set shape [list [$box xMin] [expr {$centre - $half}] [$box xMax] [expr {$centre + $half}]]
      } else {
        set shape [list [expr {$centre - $half}] [$box yMin] [expr {$centre + $half}] [$box yMax]]
      }
      lappend ::clock_trunk_obstructions [odb::dbObstruction_create $block $layer {*}$shape]
    }
  }
  foreach name [dict keys $::clock_trunk_guides] {
    [$block findNet $name] setSpecial
  }
  utl::info FLW 985 "[dict size $::clock_trunk_guides] clock trunk nets routed first,\
    [llength $::clock_trunk_obstructions] trunk tracks held"
}

# The special mark keeps the trunks out of the full route, which leaves their
# guides in place, so they are written again only to drop the congested mark.
proc restore_clock_trunks {} {
  set block [ord::get_db_block]
  foreach obstruction $::clock_trunk_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  dict for {name guides} $::clock_trunk_guides {
    set net [$block findNet $name]
    $net clearSpecial
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide $guides {
      lassign $guide layer via box jumper term
      set copy [odb::dbGuide_create $net $layer $via $box 0]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $term
    }
  }
  utl::info FLW 986 "[dict size $::clock_trunk_guides] clock trunk nets keep the guides of the first pass"
}
