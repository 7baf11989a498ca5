set libs $::env(PDK_ROOT)/sky130A/libs.ref
set macros {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

proc fail {message} {
  puts "IDLE POWER FAIL $message"
  exit 1
}

foreach file [list $::env(DESIGN) $::env(SAIF) $::env(SDC)] {
  if {![file readable $file]} { fail "cannot read $file" }
}

# typical corner
read_liberty $libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach macro $macros {
  read_liberty $libs/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}

# design
if {[string match *.odb $::env(DESIGN)]} {
  read_db $::env(DESIGN)
} else {
  read_lef $libs/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $libs/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
  foreach macro $macros {
    read_lef $libs/sky130_sram_macros/lef/$macro.lef
  }
  read_verilog $::env(DESIGN)
  link_design cpm_detector
}
read_sdc $::env(SDC)

# wire parasitics
# Tap cells are placed with the floorplan, so placement is judged by the
# logic cells alone.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set placed [$inst isPlaced]
    break
  }
}
if {$placed} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
} else {
  puts "no placement, so no wire parasitics"
}

# activity
read_saif -scope power_replay/dut $::env(SAIF)
sta::with_output_to_variable annotation { report_activity_annotation }
puts $annotation
set annotated 0
set pins 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> origin count]} {
    if {$origin eq "saif"} { set annotated $count }
    incr pins $count
  }
}
if {$pins == 0 || $annotated < 0.95 * $pins} {
  fail "only $annotated of $pins pins annotated from $::env(SAIF)"
}

# standard-cell power
# design_power lists internal, switching, leakage and total for the design,
# then for the sequential, combinational, clock, macro and pad groups
report_power
set power [sta::design_power [sta::cmd_scene]]
set cells {}
foreach design_value [lrange $power 0 3] macro_value [lrange $power 16 19] pad_value [lrange $power 20 23] {
  lappend cells [expr {$design_value - $macro_value - $pad_value}]
}
lassign $cells internal switching leakage total
puts "STANDARD CELL POWER $total $internal $switching $leakage $annotated $pins"
