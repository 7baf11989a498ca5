source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)]} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set skew_limit 0.6
set insertion_limit 3.5

# sinks
# Register clock pins and the SRAM clock pins. Clock gates are part of the
# tree, not sinks.
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  if {![string match *lclkp* [get_property [get_cells -of_objects $pin] ref_name]]} { dict set sinks [get_full_name $pin] $pin }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -quiet [$inst getName]/clk*] { dict set sinks [get_full_name $pin] $pin }
}

# late rise arrival at each sink, by clock and corner
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
set arrivals {}
dict for {name pin} $sinks {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
    set time [expr {[$path arrival] * 1e9}]
    set key [list $clock $corner]
    if {![dict exists $arrivals $key $name] || $time > [dict get $arrivals $key $name]} {
      dict set arrivals $key $name $time
    }
  }
  $paths finish
}

# skew and insertion delay
set failures 0
if {![dict size $arrivals]} { utl::error FLW 941 "no clock arrivals found at the [dict size $sinks] sinks" }
puts [format "%-6s %-6s %7s %8s %8s %8s %8s  %s" clock corner sinks min mean max skew "earliest / latest sink"]
dict for {key times} $arrivals {
  lassign $key clock corner
  set sorted [lsort -real -stride 2 -index 1 [dict get $arrivals $key]]
  set values [dict values $sorted]
  set low [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$high - $low}]
  puts [format "%-6s %-6s %7d %8.3f %8.3f %8.3f %8.3f  %s / %s" $clock $corner [llength $values] $low $mean $high $skew \
    [lindex $sorted 0] [lindex $sorted end-1]]
  if {$skew > $skew_limit} { puts "  skew above $skew_limit ns"; incr failures }
  if {$high > $insertion_limit} { puts "  insertion delay above $insertion_limit ns"; incr failures }
}

# SRAM clock pins against the mean
dict for {key times} $arrivals {
  lassign $key clock corner
  set values [dict values $times]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict for {name time} $times {
    if {[string match {*/clk[01]} $name]} {
      puts [format "%-6s %-6s %-50s %8.3f  %+.3f from mean" $clock $corner $name $time [expr {$time - $mean}]]
    }
  }
}

if {$failures} { utl::error FLW 940 "$failures clock tree limits missed on $::env(ODB)" }
puts "clock tree within $skew_limit ns of skew and $insertion_limit ns of insertion delay on $::env(ODB)"
