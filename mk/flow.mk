EVR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
EVR_BUILD ?= $(EVR_ROOT)/build/evr
EVR_FLOW_SDC ?= $(EVR_ROOT)/constraints/func.sdc
# The layout is built from the RTL in rtl/.
EVR_RTL ?= $(sort $(wildcard $(EVR_ROOT)/rtl/*.sv))
EVR_FLOW_HOME ?= $(FLOW_HOME)
EVR_CONFIG = $(EVR_ROOT)/flow/config.mk
EVR_SCRIPTS = $(EVR_ROOT)/flow/scripts

# ORFS SETTINGS
EVR_ORFS_VARS = DESIGN_CONFIG=$(EVR_CONFIG) \
  EVR_ROOT=$(EVR_ROOT) \
  EVR_SDC=$(EVR_FLOW_SDC) \
  VERILOG_FILES="$(EVR_RTL)" \
  WORK_HOME=$(EVR_BUILD) \
  RESULTS_DIR=$(EVR_BUILD) \
  LOG_DIR=$(EVR_BUILD)/logs \
  REPORTS_DIR=$(EVR_BUILD)/reports \
  OBJECTS_DIR=$(EVR_BUILD)/objects \
  NUM_CORES=8
EVR_ORFS = $(MAKE) --no-print-directory -C $(EVR_FLOW_HOME) $(EVR_ORFS_VARS)
EVR_STAGE = python3 $(EVR_SCRIPTS)/run_stage.py

# STAGE INPUTS
EVR_SYNTH_INPUTS = $(EVR_CONFIG) $(EVR_FLOW_SDC) $(EVR_RTL)
EVR_FLOORPLAN_INPUTS = $(EVR_BUILD)/.stamp-synth $(EVR_CONFIG) \
  $(EVR_SCRIPTS)/make_tracks.tcl $(EVR_SCRIPTS)/fastroute.tcl \
  $(EVR_SCRIPTS)/post_floorplan.tcl $(EVR_SCRIPTS)/scan_replace.tcl $(EVR_SCRIPTS)/pins.tcl \
  $(EVR_SCRIPTS)/macros.tcl $(EVR_SCRIPTS)/rows.tcl $(EVR_SCRIPTS)/pdn.tcl $(EVR_SCRIPTS)/taps.tcl
EVR_PLACE_INPUTS = $(EVR_BUILD)/.stamp-floorplan $(EVR_CONFIG) $(EVR_SCRIPTS)/scan_stitch.tcl \
  $(EVR_SCRIPTS)/place_repair.tcl

.PHONY: synth floorplan place outline check-floorplan check-floorplan-fault

synth:
	@mkdir -p $(EVR_BUILD)
	$(EVR_STAGE) $(EVR_BUILD)/.stamp-synth $(EVR_BUILD)/1_synth.odb \
	  --inputs $(EVR_SYNTH_INPUTS) --settings '$(EVR_ORFS_VARS)' -- \
	  $(EVR_ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	$(EVR_STAGE) $(EVR_BUILD)/.stamp-floorplan $(EVR_BUILD)/2_floorplan.odb \
	  --inputs $(EVR_FLOORPLAN_INPUTS) --settings '$(EVR_ORFS_VARS)' -- \
	  $(EVR_ORFS) do-floorplan
	@sed 's/^/taps: /' $(EVR_BUILD)/power_sources.toml

place: floorplan
	$(EVR_STAGE) $(EVR_BUILD)/.stamp-place $(EVR_BUILD)/3_place.odb \
	  --inputs $(EVR_PLACE_INPUTS) --settings '$(EVR_ORFS_VARS)' -- \
	  $(EVR_ORFS) do-place

# FLOORPLAN AND SCAN RULES
EVR_CHECK = openroad -python -exit $(EVR_ROOT)/scripts/check_floorplan.py --config $(EVR_CONFIG)

check-floorplan: place
	$(EVR_CHECK) --db $(EVR_BUILD)/3_place.odb --chains $(EVR_BUILD)/scan_chains.txt

# The check must reject a placed design with one queue turned away from its logic.
check-floorplan-fault: place
	@mkdir -p $(EVR_BUILD)/fault
	FAULT_INPUT=$(EVR_BUILD)/3_place.odb FAULT_OUTPUT=$(EVR_BUILD)/fault/3_place.odb \
	  openroad -no_init -exit $(EVR_SCRIPTS)/floorplan_fault.tcl
	@if $(EVR_CHECK) --db $(EVR_BUILD)/fault/3_place.odb --chains $(EVR_BUILD)/scan_chains.txt \
	  > $(EVR_BUILD)/fault/check.log 2>&1; then \
	  cat $(EVR_BUILD)/fault/check.log; echo "check-floorplan-fault: the faulty design passed"; exit 1; fi
	@grep "FAIL macro queue" $(EVR_BUILD)/fault/check.log
	@echo "check-floorplan-fault: the faulty design was rejected"

# OUTLINE
EVR_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

outline: synth
	python3 $(EVR_SCRIPTS)/outline.py --netlist $(EVR_BUILD)/1_2_yosys.v \
	  --liberty $(EVR_FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lef $(EVR_SRAM_LEF)/RM_IHPSG13_1P_256x16_c2_bm_bist.lef $(EVR_SRAM_LEF)/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
	    $(EVR_SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(EVR_SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# PLACED TIMING BY MODE AND CORNER
.PHONY: place-timing
place-timing: place
	for mode in func shift bist; do \
	  EVR_DB=$(EVR_BUILD)/3_place.odb EVR_MODE=$$mode EVR_MODE_SDC=$(EVR_ROOT)/constraints/$$mode.sdc \
	    openroad -threads 2 -exit -no_init $(EVR_SCRIPTS)/place_timing.tcl > $(EVR_BUILD)/place_timing_$$mode.log 2>&1 || exit 1; \
	  grep '^TIMING' $(EVR_BUILD)/place_timing_$$mode.log || exit 1; \
	done
