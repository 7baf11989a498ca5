set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set track_grid [$block findTrackGrid [$tech findLayer met4]]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_step

# reserved met4 tracks
# Every fourth met4 track stays empty outside the SRAMs for the chip's
# north-south buses. Each is blocked by a routing obstruction one wire wide.
set met4 [$tech findLayer met4]
set half_width [expr {[$met4 getWidth] / 2}]
set die [$block getDieArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set reserved 0
for {set x $track_origin} {$x < [$die xMax]} {incr x [expr {4 * $track_step}]} {
  set gaps [list [list [$die yMin] [$die yMax]]]
  foreach box [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $macro_boxes] {
    if {$x + $half_width <= [$box xMin] || $x - $half_width >= [$box xMax]} continue
    set last [lindex $gaps end]
    set gaps [lreplace $gaps end end [list [lindex $last 0] [$box yMin]] [list [$box yMax] [lindex $last 1]]]
  }
  foreach gap $gaps {
    lassign $gap y1 y2
    if {$y2 <= $y1} continue
    odb::dbObstruction_create $block $met4 [expr {$x - $half_width}] $y1 [expr {$x + $half_width}] $y2
    incr reserved
  }
}
utl::info FLW 904 "$reserved obstructions on reserved met4 tracks, every fourth track from x [expr {$track_origin / double($dbu)}] um"

# tracks beside the macro faces
# The banks stand on the reserved-track grid with their west faces 0.31 um
# from the next met4 wire, under the 0.4 um that a wide shape needs. The
# router leaves wires there where the south column is congested (16 of the
# 19 spacing results at metric bank 3 in r29), so such a track is blocked
# along the face.
set blocked 0
foreach box $macro_boxes {
  set spacing [$met4 findV55Spacing [expr {min([$box getDX], [$box getDY])}] [$box getDY]]
  set west [expr {$track_origin + (([$box xMin] - $half_width - $track_origin) / $track_step) * $track_step}]
  set east [expr {$track_origin + (([$box xMax] + $half_width - $track_origin + $track_step - 1) / $track_step) * $track_step}]
  foreach {x gap} [list $west [expr {[$box xMin] - $west - $half_width}] $east [expr {$east - $half_width - [$box xMax]}]] {
    if {$gap >= $spacing} continue
    odb::dbObstruction_create $block $met4 [expr {$x - $half_width}] [$box yMin] [expr {$x + $half_width}] [$box yMax]
    incr blocked
  }
}
utl::info FLW 995 "$blocked met4 tracks blocked beside macro faces closer than the wide-metal spacing"
