export DESIGN_NAME = cpm_detector
export PLATFORM = sky130hd

PROJECT_HOME ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export PROJECT_HOME
export VIEWS_DIR ?= $(PROJECT_HOME)/build/flow/views
export WORK_HOME ?= $(PROJECT_HOME)/build/flow
FILE_LIST ?= $(PROJECT_HOME)/rtl/files.f
LIBS_REF = $(PDK_ROOT)/sky130A/libs.ref
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBS = $(foreach macro,$(SRAMS),$(VIEWS_DIR)/$(macro)_TT_1p8V_25C.lib)
sram_libs = $(foreach macro,$(SRAMS),$(VIEWS_DIR)/$(macro)_TT_1p8V_25C_$(1).lib)

# synthesis
export VERILOG_FILES = $(addprefix $(dir $(FILE_LIST)),$(shell sed -e 's|//.*||' -e '/^[[:space:]]*[-+]/d' $(FILE_LIST)))
export VERILOG_INCLUDE_DIRS = $(addprefix $(dir $(FILE_LIST)),$(shell sed -n 's|^[[:space:]]*+incdir+||p' $(FILE_LIST)))
export LANES ?= 3
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_SCRIPT = $(PROJECT_HOME)/flow/scripts/synth.tcl
# -nordff keeps the phase registers in front of the phasor tables, which the
# memory pass otherwise merges into the table as output registers under other
# names
export SYNTH_ARGS = -noabc -nordff
export ADDER_MAP_FILE =
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 13021
export CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
export CLOCK_GATE_MIN_FLOPS = 8
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_LEFS = $(foreach macro,$(SRAMS),$(VIEWS_DIR)/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAMS),$(LIBS_REF)/sky130_sram_macros/gds/$(macro).gds)

# timing corners
export SDC_FILE = $(PROJECT_HOME)/constraints/func.sdc
export FUNC_SDC = $(SDC_FILE)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(LIBS_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(call sram_libs,slow)
export FAST_LIB_FILES = $(LIBS_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(call sram_libs,fast)
export TYP_LIB_FILES = $(LIBS_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(call sram_libs,typ)

# floorplan
export DIE_AREA ?= 0 0 2871.32 1914.88
export CORE_AREA ?= 20.24 21.76 2851.08 1893.12
export MACRO_PLACEMENT_TCL = $(PROJECT_HOME)/flow/scripts/macros.tcl
export MACRO_CHANNEL = 20 12
export MACRO_PLACE_HALO = $(MACRO_CHANNEL)
export TAPCELL_TCL = $(PROJECT_HOME)/flow/scripts/tapcell.tcl
export PDN_MET4_PITCH = 29.44
export PDN_MET5_PITCH = 102.76
export PDN_TCL = $(PROJECT_HOME)/flow/scripts/pdn.tcl
export POST_PDN_TCL = $(PROJECT_HOME)/flow/scripts/reserved_tracks.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_HOME)/flow/scripts/post_floorplan.tcl
export FASTROUTE_TCL = $(PROJECT_HOME)/flow/scripts/layers.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT_HOME)/flow/scripts/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_HOME)/flow/scripts/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_HOME)/flow/scripts/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_HOME)/flow/scripts/scan_chains.tcl
export PRE_RESIZE_TCL = $(PROJECT_HOME)/flow/scripts/scan_enable.tcl
# A target at the utilization spreads every unit evenly over the core, so the
# band between the SRAMs had no room left for the branch-metric lanes. In r15
# they were split across metric bank 0, and their nets went round the bank
# (ref_i to low_i at -2.9 ns). The higher target lets the units gather along
# their data flow and leaves the corners of the core sparse.
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
# Routability-driven placement was tried on the same netlist and floorplan:
# global-route overflow rose from 1,000 to 3,431 units and placed setup fell
# from -0.041 to -0.711 ns (run r12), so it stays off.
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
# improve_placement stopped the stage with site and overlap faults beside the
# SRAM channels on a placement that check_placement passes, so only the
# legalizer runs
export ENABLE_DPO = 0

# clock tree
# The stock repair after the tree runs on the SDC as read before the tree,
# with port budgets taken from ideal clocks, so the repair runs in the hook
# instead, after the SDC has been read again.
# The PRE_CTS_TCL hook builds the clk tree and passes the flow's tree builder
# the APB clock nets alone through CTS_ARGS, so CTS_ARGS is not set here.
export PRE_CTS_TCL = $(PROJECT_HOME)/flow/scripts/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_HOME)/flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15

# global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_HOME)/flow/scripts/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_HOME)/flow/scripts/antenna.tcl
export SKIP_ANTENNA_REPAIR = 1
# A residue of a few units at the mouth of the south logic column, where the
# nets of the south pins and banks enter the band, survives 30 extra
# iterations. The router is let through with it, and the overflow is read
# from its report before detailed routing.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# detailed route
# In r08 the violation count stood at 556 after pass 10 and at 554 after pass
# 63, every marker at a turned SRAM's met4 pin (review row D6), so passes
# beyond 20 only cost time.
export DETAILED_ROUTE_END_ITERATION = 20
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_HOME)/flow/scripts/detail_route.tcl
# Each round of antenna repair after detailed routing added about 800 diodes
# and about 550 violations (559, 1,110, 1,672, 2,231 after rounds 0 to 3), so
# the repair after global routing stands alone and the sign-off antenna check
# reads what is left.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ECO on the routed database
# The sign-off times three corners, shift-mode hold included, so the ECO
# repairs at all three.
export ECO_CORNERS = slow typ fast
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.05
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_ANTENNA_ROUNDS = 2
export ECO_ANTENNA_BUFFER_ROUNDS = 3
export ECO_ANTENNA_BUFFER_RATIO = 0.5
