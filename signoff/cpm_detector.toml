include = "signoff/cpm_detector.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/cpm_detector/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/cpm_detector/base/6_final.odb"
gds = "build/flow/results/sky130hd/cpm_detector/base/6_final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "idle_end_ns"

# every port, driven and loaded as the constraints say
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# scan shift at 25 MHz, from the chip's test logic
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# scan chains are stitched in the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flip-flop by a scan flip-flop and stitches eight chains from scan_in to scan_out; scan_en is 0 in functional operation"

# scan ports in functional mode, where the chip holds scan_in and leaves scan_out unread
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
