# clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.40 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan shift mode
# test_mode is held high for the whole scan test. The APB registers then run on
# clk through the test clock mux, and both resets bypass their synchronizers.
# scan_en stays free, so shift and capture are both timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only, so their own delays carry 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_transition 1.0 [current_design]

# port budgets
source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival clk]

# scan control and chains
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$test_clock -max 16.0 $scan_inputs
set_input_delay {*}$test_clock -min 0.0 $scan_inputs
set_output_delay {*}$test_clock -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$test_clock -min 0.0 [get_ports {scan_out[*]}]

# functional ports during capture
set functional_inputs [get_ports {sample_tdata[*] sample_tvalid sample_tuser sample_tlast llr_tready
  apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set functional_outputs [get_ports {sample_tready llr_tdata[*] llr_tvalid llr_tuser llr_tlast
  apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$test_clock -max 16.0 $functional_inputs
set_input_delay {*}$test_clock -min 0.0 $functional_inputs
set_output_delay {*}$test_clock -max 16.0 $functional_outputs
set_output_delay {*}$test_clock -min 0.0 $functional_outputs

# asynchronous resets
# With the synchronizers bypassed, rst_n and presetn drive the reset pins of their
# domains directly. The tester changes them only with the clock stopped, so the
# paths are bounded instead of timed against clk, and have no hold requirement.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
