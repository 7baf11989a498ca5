source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF_SLOW)]} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
} elseif {[info exists ::env(SPEF)]} {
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

# stage delays
# From the clock pin of each tree cell to the latest load pin of its output
# net, latest corner (ss), so that each figure holds the cell and the wire
# behind it.
set stages {}
set untimed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {A CLK A1}} { set input $iterm }
    if {$pin in {X GCLK}} { set output $iterm }
  }
  if {$input eq "" || $output eq "" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
  if {[regexp {^clock_(root|trim|launch|free|region|node|tap|leaf|delay|macro|test)} $name -> stage]} {
  } elseif {[string match *dlclkp* $master]} {
    set stage "fine gate"
    foreach load [[$output getNet] getITerms] {
      if {[string match clock_launch_* [[$load getInst] getName]]} { set stage "unit gate" }
    }
  } elseif {[[$input getNet] getName] eq "clk"} {
    set stage port
  } else {
    continue
  }
  set start [get_property [sta::find_pin $name/[[$input getMTerm] getName]] arrival_max_rise]
  if {$start eq "" || $start eq "INF" || $start eq "-INF"} { incr untimed; continue }
  set end $start
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set arrival [get_property [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]] arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF" && $arrival > $end} { set end $arrival }
  }
  dict lappend stages $stage [expr {$end - $start}]
}
puts [format "%-10s %6s %8s %8s %8s" stage cells min mean max]
foreach stage {port root trim "unit gate" free launch region node tap "fine gate" leaf delay macro test} {
  if {![dict exists $stages $stage]} continue
  set values [lsort -real [dict get $stages $stage]]
  puts [format "%-10s %6d %8.3f %8.3f %8.3f" $stage [llength $values] [lindex $values 0] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}
if {$untimed} { puts "$untimed tree cells with no arrival at their clock pin, not in the stage table" }

if {$failures} { utl::error FLW 940 "$failures clock tree limits missed on $::env(ODB)" }
puts "clock tree within $skew_limit ns of skew and $insertion_limit ns of insertion delay on $::env(ODB)"
