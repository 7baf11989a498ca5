# one site each side of every cell with five or more signal pins
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![string match CORE* [$master getType]]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals >= 5} { lappend padded [$master getName] }
  }
}
set_placement_padding -masters $padded -left 1 -right 1

# tie cells
# conb_1 next to some cells (o21ai_0, and3_1) breaks npc.2 in the kit's rules.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
