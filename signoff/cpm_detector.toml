include = ["signoff/cpm_detector.limits.toml", "signoff/cpm_detector.sources.toml"]
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/sky130hd/cpm_detector/$variant/1_2_yosys.v"
odb = "build/flow/results/sky130hd/cpm_detector/$variant/6_final.odb"
gds = "build/flow/results/sky130hd/cpm_detector/$variant/6_final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["*.u_sram/addr0*", "*.u_sram/addr1*", "*.u_sram/wmask0*"]
reason = "the macro's Liberty allows 0.04 ns of input slew on these pins, which no standard cell of the kit gives at the slow corner; the SDC's 1.0 ns limit applies"

# scan ports in functional mode, where the chip holds scan_in and leaves scan_out unread
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

# register bus bits with no field
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "registers sit at word addresses, and no writable register has a field above bit 15"

[[allow]]
what = "constant_output"
names = ["apb_rdata[16]", "apb_rdata[17]", "apb_rdata[18]", "apb_rdata[19]", "apb_rdata[21]", "apb_rdata[23]", "apb_rdata[26]", "apb_rdata[27]", "apb_rdata[28]", "apb_rdata[29]", "apb_rdata[31]"]
reason = "these bits are reserved in every register and are 0 in the ID value 0x43504D"

# sample sign extension
[[allow]]
what = "unread_input"
names = ["sample_tdata[10]", "sample_tdata[11]", "sample_tdata[12]", "sample_tdata[13]", "sample_tdata[14]", "sample_tdata[15]", "sample_tdata[26]", "sample_tdata[27]", "sample_tdata[28]", "sample_tdata[29]", "sample_tdata[30]", "sample_tdata[31]"]
reason = "I and Q are 10-bit values sign-extended to 16 bits on the stream, and only bits 9 to 0 of each half are taken"

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_release.first_stage", "u_core_reset_sync.u_release.q"]
modes = ["func"]
reason = "rst_n clears u_core_reset_sync asynchronously, and its two stages release the core reset on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.u_release.first_stage", "u_apb_reset_sync.u_release.q"]
modes = ["func"]
reason = "presetn clears u_apb_reset_sync asynchronously, and its two stages release the apb reset on pclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "with test_mode at 1 both reset synchronizers are bypassed and the ports drive the reset pins and clock gate enables directly, which the tester changes only with clk stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings_crossing.request", "u_settings_crossing.u_request_sync.q", "u_status_crossing.request", "u_status_crossing.u_request_sync.q"]
reason = "the four-phase request goes through u_request_sync into the destination and comes back as the acknowledge through u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.status_request"]
to = ["u_core_config.u_request_sync.first_stage"]
reason = "status_request is a level, set by the apb reset and cleared when a status word is taken, that u_core_config.u_request_sync brings to clk to ask for a status transfer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_config.config_loaded"]
to = ["u_apb_registers.u_loaded_sync.first_stage"]
reason = "config_loaded is a level, set when the core takes a settings word and cleared only by the core reset, that u_apb_registers.u_loaded_sync brings to pclk for STATUS and settings_send"

[[crossing]]
scheme = "qualified"
from = ["u_settings_crossing.dst_data"]
to = ["u_core_config.pending_cfg", "u_sample_interface.sample_tready"]
reason = "the held settings word is loaded into pending_cfg, and its window length steers sample_tready, only on settings_take, the rising edge out of u_settings_crossing.u_request_sync, and held cannot change until the handshake is back at idle"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.dst_data"]
to = ["u_apb_registers.burst_count", "u_apb_registers.core_busy", "u_apb_registers.framing_err", "u_apb_registers.length_err", "u_apb_registers.overrun"]
reason = "the held status word is taken into the apb registers only on status_take, the rising edge out of u_status_crossing.u_request_sync, and held cannot change until the handshake is back at idle"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_release.q"]
to = ["u_settings_crossing.u_destination_reset_sync.u_release.first_stage", "u_settings_crossing.u_destination_reset_sync.u_release.q"]
modes = ["func"]
reason = "the core reset clears u_settings_crossing.u_destination_reset_sync asynchronously, and its two stages release it on pclk, where it clears the settings request and holds the next load"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.u_release.q"]
to = ["u_status_crossing.u_destination_reset_sync.u_release.first_stage", "u_status_crossing.u_destination_reset_sync.u_release.q"]
modes = ["func"]
reason = "the apb reset clears u_status_crossing.u_destination_reset_sync asynchronously, and its two stages release it on clk, where it clears the status request and holds the next load"

# hand-off views, committed from the release run by make handoff-commit
# The manifest is left out, since the GDS and SPEF it lists carry the date
# of their writing.
[[rebuilt]]
committed = "handoff/cpm_detector.lef"
built = "build/handoff/views/cpm_detector.lef"

[[rebuilt]]
committed = "handoff/cpm_detector_*.lib"
built = "build/handoff/views/cpm_detector_*.lib"

[[rebuilt]]
committed = "handoff/cpm_detector_*.sdc"
built = "build/handoff/views/cpm_detector_*.sdc"

[[rebuilt]]
committed = "handoff/cpm_detector_pins.txt"
built = "build/handoff/views/cpm_detector_pins.txt"

[[rebuilt]]
committed = "handoff/cpm_detector_scan.txt"
built = "build/handoff/views/cpm_detector_scan.txt"
