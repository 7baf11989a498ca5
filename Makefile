SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

THREADS ?= 4
LANES ?= 3
CORNERS ?= slow fast
FILE_LIST ?= $(CURDIR)/rtl/files.f
FLOW_VARIANT ?= base

DESIGN_CONFIG = $(CURDIR)/flow/config.mk
include $(DESIGN_CONFIG)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
  FILE_LIST=$(FILE_LIST) LANES=$(LANES) NUM_CORES=$(THREADS) CORNERS="$(CORNERS)"
RESULTS = $(WORK_HOME)/results/sky130hd/cpm_detector/$(FLOW_VARIANT)
REPORTS = $(WORK_HOME)/reports/sky130hd/cpm_detector/$(FLOW_VARIANT)
LOGS = $(WORK_HOME)/logs/sky130hd/cpm_detector/$(FLOW_VARIANT)
OPENROAD = openroad -exit -no_init -threads $(THREADS)
export RESULTS REPORTS
export RESULTS_DIR = $(RESULTS)
export REPORTS_DIR = $(REPORTS)
export LOG_DIR = $(LOGS)
export SCRIPTS_DIR = $(FLOW_HOME)/scripts
export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
export PYTHON_EXE ?= /usr/bin/python3
PYTHON ?= /usr/bin/python3
SIGNOFF_CONFIG = signoff/cpm_detector.toml

.PHONY: views synth floorplan place ci-flow place-report check-floorplan ci-checks \
  ci model-check bench lanes signoff-function signoff-early cts route gds clock-report check-routed fourstate signoff

views:
	flow/make_views.sh $(VIEWS_DIR)

synth: views
	$(ORFS) clean_synth
	$(ORFS) synth
	grep -m1 "Chip area for module '\\\\$(DESIGN_NAME)'" $(REPORTS)/synth_stat.txt
	grep -m1 " cells$$" $(REPORTS)/synth_stat.txt

floorplan: views
	$(ORFS) do-floorplan

place: views
	$(ORFS) do-place
	$(MAKE) place-report
	$(MAKE) check-floorplan ODB=$(RESULTS)/3_place.odb LEGALIZED=1

cts: views
	$(ORFS) do-cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	$(MAKE) clock-report ODB=$(RESULTS)/4_cts.odb SDC=$(RESULTS)/4_cts.sdc

route: views
	$(ORFS) do-route
	ODB_FILE=$(RESULTS)/5_route.odb DEF_FILE=$(RESULTS)/5_route.def $(OPENROAD) $(FLOW_HOME)/scripts/write_def.tcl
	$(MAKE) check-routed DEF=$(RESULTS)/5_route.def

gds: views
	$(ORFS) do-finish
	$(ORFS) do-gds

clock-report:
	ODB=$(ODB) SDC=$(SDC) $(if $(SPEF),SPEF=$(SPEF)) $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report.log

check-routed:
	DEF=$(DEF) $(OPENROAD) scripts/check_routed.tcl 2>&1 | tee $(LOGS)/check_routed.log

ci-flow: synth
	$(ORFS) do-floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) ci-checks ODB=$(RESULTS)/3_3_place_gp.odb
	$(MAKE) check-floorplan ODB=$(RESULTS)/3_3_place_gp.odb

ci-checks:
	for mode in func shift; do \
	  ODB=$(ODB) SDC=constraints/$$mode.sdc $(OPENROAD) flow/scripts/ci_checks.tcl 2>&1 | tee $(LOGS)/ci_checks_$$mode.log && \
	  ! grep -E "STA-[0-9]+.*not found" $(LOGS)/ci_checks_$$mode.log || exit 1; \
	done

place-report:
	$(OPENROAD) flow/scripts/place_report.tcl 2>&1 | tee $(LOGS)/3_place_report.log

check-floorplan:
	ODB=$(ODB) $(OPENROAD) scripts/check_floorplan.tcl

# checks run on every landing
model-check:
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) model/cpm_model.py check

bench:
	bash scripts/run_bench.sh

lanes:
	bash scripts/run_bench.sh -l 3
	bash scripts/run_bench.sh -l 8

signoff-function: views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

fourstate:
	bash scripts/fourstate.sh $(RESULTS)/1_2_yosys.v

scan-shift:
	bash scripts/scan_shift.sh $(RESULTS)/6_final.v

idle-power:
	bash scripts/idle_power.sh $(RESULTS)/3_place.odb

signoff-early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early -j $(THREADS)

ci:
	bash scripts/ci.sh

# every stage from synthesis, the whole sign-off and the own checks
signoff:
	bash scripts/signoff.sh
