cpm_pkg.sv
cpm_tables_pkg.sv
sync_2ff.sv
reset_sync.sv
clock_gate.sv
test_clock_mux.sv
cdc_bundle.sv
ram_256x32.sv
ram_512x32.sv
apb_registers.sv
core_config.sv
sample_interface.sv
correlator_lane.sv
correlator_bank.sv
reference_rotator.sv
reference_unit.sv
branch_metric_lane.sv
branch_metric_unit.sv
metric_queue.sv
burst_sequencer.sv
metric_bank_switch.sv
recursion_max4.sv
forward_recursion.sv
warmup_recursion.sv
final_recursion.sv
llr_buffer.sv
cpm_detector.sv
