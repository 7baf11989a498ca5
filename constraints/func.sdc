# clocks
create_clock -name clk -period 13.021 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.40 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# functional mode
# test_mode is tied low on the chip outside scan test, so the test clock mux and
# the reset bypasses are held on their functional inputs.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside scan shift, which keeps every scan flop on its D input
# and leaves the clock gates on their functional enables.
set_case_analysis 0 [get_ports scan_en]

# The test clock mux passes pclk to the APB registers here. OpenSTA does not
# drop the clk input from the case value on the select, so that arc is cut to
# keep the APB registers on pclk alone.
set_disable_timing -from A1 -to X [get_cells {u_apb_clock_mux.u_cell}]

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
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# sample stream
set sample_inputs [get_ports {sample_tdata[*] sample_tvalid sample_tuser sample_tlast}]
set_input_delay {*}$core_clock -max 5.2 $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs
set_output_delay {*}$core_clock -max 5.2 [get_ports sample_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports sample_tready]

# llr stream
set llr_outputs [get_ports {llr_tdata[*] llr_tvalid llr_tuser llr_tlast}]
set_output_delay {*}$core_clock -max 6.5 $llr_outputs
set_output_delay {*}$core_clock -min 0.0 $llr_outputs
set_input_delay {*}$core_clock -max 6.5 [get_ports llr_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports llr_tready]

# register bus
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# scan ports
set_input_delay {*}$core_clock -max 6.5 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 6.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# clock domain crossings
# Settings and status cross between clk and pclk by a request and acknowledge
# handshake that holds the data stable, so only the skew between data and request
# matters. Each direction is bounded by one period of the receiving clock, and
# hold is left to the handshake.
set_max_delay 13.021 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# asynchronous resets
# rst_n and presetn are asserted asynchronously and released through a two-stage
# synchronizer in their own domain. The port-to-synchronizer path is bounded
# instead of timed against a clock, and has no hold requirement.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
