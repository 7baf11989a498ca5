read_db $::env(ECO_ODB)
source $::env(PROJECT_HOME)/flow/scripts/cut_resistance.tcl

# The sign-off extracts the slow corner with the kit's maximum RC rules and
# the fast corner with its minimum ones, about 11% either side of nominal, so
# the ECO repairs against the same three extractions.
define_process_corner -ext_model_index 0 X
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$::env(RC_RULES).calibre
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF_FILE)
