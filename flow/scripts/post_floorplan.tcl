source $::env(PROJECT_HOME)/flow/scripts/sram_ties.tcl
source $::env(PROJECT_HOME)/flow/scripts/scan.tcl
