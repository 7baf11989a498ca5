source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef }

# misses on the extraction
# A round routes some nets again after its own repair (r33: net11531 from
# 1,305 to 1,809 um in the last round, 0.3 ns slower), so the last round's
# result is extracted and judged here before it goes on.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
unset_case_analysis [get_ports {scan_en test_mode}]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -violators -format end
set input [open $::env(RESULTS_DIR)/eco_shift_pins.txt]
set shift [llength [split [string trim [read $input]] "\n"]]
close $input

set misses [expr {($setup < 0) + ($hold < 0) + $slew + $capacitance + $shift}]
set summary [format "setup %.3f hold %.3f slew %d capacitance %d shift %d" $setup $hold $slew $capacitance $shift]
utl::info FLW 1000 "$::env(ECO_ODB): $summary"
set output [open $::env(RESULTS_DIR)/eco_judge.txt w]
puts $output $summary
puts $output "misses $misses"
close $output
