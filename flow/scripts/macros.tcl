set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ORFS may source this file inside a procedure, and the procedures below share
# these values
global core_llx reserved_origin reserved_pitch pin_depth pin_clearance site_width
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_urx - $core_llx}]

# reserved met4 tracks
set track_grid [$block findTrackGrid [$tech findLayer met4]]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_step
set reserved_origin [expr {$track_origin / double($dbu)}]
set reserved_pitch [expr {4 * $track_step / double($dbu)}]
set pin_depth 1.06
set pin_clearance 0.45
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { utl::error FLW 901 "expected one macro matching $pattern, found [llength $found]" }
  return [lindex $found 0]
}

# Distance from the met4 pin rows on the east and west faces to the nearest
# reserved track. The pins reach 1.06 um into the macro from either face.
proc track_clearance {x width} {
  global reserved_origin reserved_pitch pin_depth
  set clearance 1e9
  foreach {low high} [list $x [expr {$x + $pin_depth}] [expr {$x + $width - $pin_depth}] [expr {$x + $width}]] {
    set below [expr {$reserved_origin + floor(($low - $reserved_origin) / $reserved_pitch) * $reserved_pitch}]
    set above [expr {$below + $reserved_pitch}]
    if {$above <= $high} { return 0.0 }
    set clearance [expr {min($clearance, $low - $below, $above - $high)}]
  }
  return $clearance
}

# Nearest x to the target, on the site grid, that keeps both pin rows clear.
# Row cuts beside a macro then stay on the site grid too.
proc track_x {target width} {
  global reserved_pitch site_width core_llx
  set best {}
  set start [expr {$core_llx + floor(($target - $core_llx) / $site_width) * $site_width}]
  for {set step 0} {$step < round($reserved_pitch / $site_width)} {incr step} {
    set x [expr {$start + $step * $site_width}]
    set clearance [track_clearance $x $width]
    if {$best eq "" || $clearance > [lindex $best 1] + 1e-6} { set best [list $x $clearance] }
  }
  return [lindex $best 0]
}

proc place {inst x y orientation} {
  global pin_clearance
  set master [$inst getMaster]
  set width [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[track_clearance $x $width] < $pin_clearance} {
    utl::error FLW 902 "[$inst getName] at x $x puts a reserved met4 track on its pins"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  utl::info FLW 903 [format "%s %s at %.3f %.3f" [$inst getName] $orientation $x $y]
}

# met3 track heights
# Every met4 pin centre of a face lies on the same 0.68 um grid as met3's
# tracks, so one height in each track pitch puts all of them on a track. The
# router then reaches each pin by a met4 stub at the pin's own height and a
# via3 onto that track. Off the track it jogs 0.15 um inside the pin, and the
# jog's line end reaches into the macro's met4 beside the pin (r22 markers).
proc track_y {inst x y orientation direction} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer met3]]
  lassign [$grid getGridPatternY 0] origin count step
  set dbu [$block getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set offsets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    if {$layer ne "met4"} continue
    set box [$iterm getBBox]
    dict set offsets [expr {(([$box yMin] + [$box yMax]) / 2 - $origin) % $step}] 1
  }
  if {[dict size $offsets] != 1} {
    utl::error FLW 905 "[$inst getName] has met4 pins at [dict size $offsets] offsets from the met3 tracks"
  }
  set offset [lindex [dict keys $offsets] 0]
  if {$offset == 0} { return $y }
  set shift [expr {$direction eq "down" ? -$offset : $step - $offset}]
  return [expr {$y + $shift / double($dbu)}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getHeight] / double($dbu)}] [expr {[$master getWidth] / double($dbu)}]]
}

set history [find_macro *u_history_ram*]
set forward_north [find_macro *u_forward_metric_ram0*]
set forward_south [find_macro *u_forward_metric_ram1*]
set bank_north_west [find_macro *u_metric_bank0*]
set bank_north_east [find_macro *u_metric_bank1*]
set bank_south_west [find_macro *u_metric_bank2*]
set bank_south_east [find_macro *u_metric_bank3*]

# met5 strap pairs
# The SRAM supply rings turn horizontal on met4 once a macro stands up, so
# macros sit where met5 strap pairs of the grid lie on a ring's lower or upper
# pair of sides. The lower pairs count from the south core edge and the upper
# pairs from the north edge. The move of a bank or forward-metric RAM onto the
# met3 tracks shifts its ring 0.15 um against the straps, and the grid still
# places the vias.
set strap_pitch $::env(PDN_MET5_PITCH)

# history RAM
# Stands in the band west of centre, write face west to the correlator and read
# face east to the reference unit. Of the heights where a strap pair lands on
# its ring, the one nearest the middle with the north face 0.6 to 1.2 um above
# a gcell boundary is taken. The global router's gcells are 6.9 um from the die
# origin, and a face that fills most of a gcell row leaves no capacity for the
# nets into its pins.
# Its pins stay off the met3 tracks. At the heights near the middle that meet
# the gcell rule, the move onto a track is 0.27 to 0.41 um, and the grid then
# made no via from the straps to the ring.
lassign [macro_size $history] width height
set x [track_x [expr {$core_llx + 0.14 * $core_width}] $width]
set gcell 6.9
set middle [expr {($core_lly + $core_ury - $height) / 2}]
set y ""
for {set pair 0} {$pair * $strap_pitch < $core_ury - $core_lly} {incr pair} {
  foreach candidate [list [expr {$core_lly + $pair * $strap_pitch}] [expr {$core_ury - $pair * $strap_pitch - $height}]] {
    set above [expr {fmod($candidate + $height, $gcell)}]
    if {$above < 0.6 || $above > 1.2} continue
    if {$y eq "" || abs($candidate - $middle) < abs($y - $middle)} { set y $candidate }
  }
}
if {$y eq ""} { utl::error FLW 904 "no height for [$history getName] with its north face clear of the gcell rows" }
place $history $x $y R270

# metric banks
# Two standing pairs against the north and south edges. Each pair faces its
# port 0 pins toward a logic column between the two banks.
set column_width 220.0
lassign [macro_size $bank_north_west] width height
set west_x [track_x [expr {$core_llx + 0.34 * $core_width}] $width]
set east_x [track_x [expr {$west_x + $width + $column_width}] $width]
set north_y [expr {$core_ury - $height}]
place $bank_north_west $west_x [track_y $bank_north_west $west_x $north_y R90 down] R90
place $bank_north_east $east_x [track_y $bank_north_east $east_x $north_y R270 down] R270
place $bank_south_west $west_x [track_y $bank_south_west $west_x $core_lly R90 up] R90
place $bank_south_east $east_x [track_y $bank_south_east $east_x $core_lly R270 up] R270

# forward-metric RAMs
# In the north-east and south-east corners, flush with the core edges to within
# a site, port 0 toward the final recursion west of them.
lassign [macro_size $forward_north] width height
set x [expr {$core_llx + floor(($core_urx - $width - $core_llx) / $site_width) * $site_width}]
place $forward_north $x [track_y $forward_north $x [expr {$core_ury - $height}] R270 down] R270
place $forward_south $x [track_y $forward_south $x $core_lly R270 up] R270

# routing channels
# Every face carries used or tied pins. Faces inside the core get a hard
# placement blockage; faces on the core edge use the margin to the die.
lassign $::env(MACRO_CHANNEL) met4_channel met3_channel
foreach inst [list $history $forward_north $forward_south $bank_north_west $bank_north_east $bank_south_west $bank_south_east] {
  set box [$inst getBBox]
  set llx [expr {[$box xMin] / double($dbu)}]
  set lly [expr {[$box yMin] / double($dbu)}]
  set urx [expr {[$box xMax] / double($dbu)}]
  set ury [expr {[$box yMax] / double($dbu)}]
  set faces [list \
    [list $llx $core_llx [expr {$llx - $met4_channel}] $lly $llx $ury] \
    [list $urx $core_urx $urx $lly [expr {$urx + $met4_channel}] $ury] \
    [list $lly $core_lly [expr {$llx - $met4_channel}] [expr {$lly - $met3_channel}] [expr {$urx + $met4_channel}] $lly] \
    [list $ury $core_ury [expr {$llx - $met4_channel}] $ury [expr {$urx + $met4_channel}] [expr {$ury + $met3_channel}]]]
  foreach face $faces {
    lassign $face edge core_edge x1 y1 x2 y2
    if {abs($edge - $core_edge) < $site_width} continue
    set x1 [expr {max($x1, $core_llx)}]
    set x2 [expr {min($x2, $core_urx)}]
    set y1 [expr {max($y1, $core_lly)}]
    set y2 [expr {min($y2, $core_ury)}]
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
}
