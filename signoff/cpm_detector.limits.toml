kind = "block"
kit = "sky130hd"
# planned size: about 37,000 standard-cell instances
cells = 37000

[limits]
ir_drop_pct = 3

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# core clock, 76.8 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.021
uncertainty_ns = [0.05, 0.40]

# apb clock, 50 MHz
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# scan shift, 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.40]

# samples from the channelizer
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

# llrs to the decoder
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

# register bus
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# 2.4 Msymbol/s at 76.8 MHz
[[goal]]
figure = "bench_symbol_cycles"
max = 32

# last burst sample to last llr
[[goal]]
figure = "bench_flush_cycles"
max = 3200

# outline from 45% starting utilization, held from RTL freeze
[[goal]]
figure = "die_area_um2"
max = 5498300
