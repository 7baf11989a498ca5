# tied SRAM inputs
# The tie repair gives every tied pin a tie cell of its own. The tied pins of
# an SRAM's unused port stand a track apart on one face, and in r17 the router
# joined addr1[6] and addr1[7] of forward-metric RAM 1, a short between two
# nets of the same value. The tied pins on one face of a macro share one tie
# cell for each value instead.
set block [ord::get_db_block]

proc tie_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      return $iterm
    }
  }
  return ""
}

# face of a macro pin in the master's own frame, which turning keeps
proc pin_face {mterm} {
  set master [$mterm getMaster]
  set box [$mterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list [list west $x] [list east [expr {[$master getWidth] - $x}]] \
    [list south $y] [list north [expr {[$master getHeight] - $y}]]]
  return [lindex [lsort -integer -index 1 $gaps] 0 0]
}

set merged 0
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set kept {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set driver [tie_output $net]
    if {$driver eq ""} continue
    set key [list [pin_face [$iterm getMTerm]] [[$driver getMTerm] getName]]
    if {![dict exists $kept $key]} {
      dict set kept $key $net
      continue
    }
    $iterm disconnect
    $iterm connect [dict get $kept $key]
    incr merged
    if {[llength [$net getITerms]] > 1} continue
    set tie [$driver getInst]
    odb::dbNet_destroy $net
    set used 0
    foreach other [$tie getITerms] {
      if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} { incr used }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
      incr removed
    }
  }
}
utl::info FLW 990 "$merged tied SRAM pins moved onto a shared tie net, $removed tie cells removed"
