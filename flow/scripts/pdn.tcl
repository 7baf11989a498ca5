set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins

# met4 straps
# Each strap is centred between two reserved tracks, at a pitch of a whole
# number of reserved-track periods.
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer met4]]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_step
set reserved_pitch [expr {4 * $track_step / double($dbu)}]
set met4_pitch $::env(PDN_MET4_PITCH)
set met4_width 1.6
set first_centre [expr {($track_origin + 2 * $track_step) / double($dbu)}]
set core_llx [expr {[$core xMin] / double($dbu)}]
set met4_offset [expr {fmod($first_centre - $core_llx + 100 * $reserved_pitch, $reserved_pitch)}]
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset

# met5 strap pairs
# A pair is a ground and a power strap 3.4 um apart, which lands on the two
# sides of an SRAM supply ring. Pairs counted from the south edge serve the
# lower ring sides (ground below power), pairs counted from the north edge the
# upper ones (power below ground).
set met5_pitch $::env(PDN_MET5_PITCH)
set met5_width 1.6
set ring_spacing 1.8
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set south_offset 2.23
set north_offset [expr {fmod($core_height - 5.63, $met5_pitch)}]
add_pdn_stripe -grid core -layer met5 -width $met5_width -spacing $ring_spacing -pitch $met5_pitch \
  -offset $south_offset -starts_with GROUND
add_pdn_stripe -grid core -layer met5 -width $met5_width -spacing $ring_spacing -pitch $met5_pitch \
  -offset $north_offset -starts_with POWER
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grids
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R90 R270} -halo {2.0 2.0 2.0 2.0} \
  -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
