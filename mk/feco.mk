# FUNCTIONAL ECO
# Release 1.1 is release 1.0.1's routed layout (build/evr/eco, built from release 1.0.1's RTL) with the
# balancer's cancel1 logic taken out by a functional ECO. The repository's RTL is synthesised on its
# own into build/synth; eco/functional_patch.py compares that netlist with the released layout and
# writes the odb edits; flow/scripts/functional_eco.tcl applies them with every other cell fixed
# and routes only the nets that they touched; a second session repairs timing on the extracted
# parasitics under the same rule. The result, build/evr/feco, is the final layout.
EVR_SYNTH_NEW = $(EVR_ROOT)/build/synth
EVR_FECO ?= $(EVR_BUILD)/feco
EVR_FECO_LIBS = $(EVR_FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(EVR_MACROS_USED),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
EVR_MACROS_USED = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

EVR_FECO_VARS = $(EVR_BACKEND_VARS) RESULTS_DIR=$(EVR_FECO) LOG_DIR=$(EVR_FECO)/logs \
  REPORTS_DIR=$(EVR_FECO)/reports OBJECTS_DIR=$(EVR_FECO)/objects
EVR_FECO_RUN = $(EVR_BACKEND_ORFS) run RUN_SCRIPT=$(EVR_SCRIPTS)/functional_eco.tcl \
  RESULTS_DIR=$(EVR_FECO) LOG_DIR=$(EVR_FECO)/logs REPORTS_DIR=$(EVR_FECO)/reports OBJECTS_DIR=$(EVR_FECO)/objects
EVR_FECO_EXTRACT = $(EVR_BACKEND_ORFS) run RUN_SCRIPT=$(EVR_SCRIPTS)/eco.tcl EVR_ECO_STEP=extract \
  RESULTS_DIR=$(EVR_FECO) LOG_DIR=$(EVR_FECO)/logs REPORTS_DIR=$(EVR_FECO)/reports OBJECTS_DIR=$(EVR_FECO)/objects
EVR_FECO_INPUTS = $(EVR_BUILD)/.stamp-eco $(EVR_SYNTH_NEW)/.stamp-synth $(EVR_BACKEND_SETTINGS) \
  $(EVR_ROOT)/mk/feco.mk $(EVR_ROOT)/eco/functional_patch.py $(EVR_SCRIPTS)/functional_eco.tcl \
  $(EVR_SCRIPTS)/eco.tcl $(EVR_ROOT)/constraints/func.sdc

.PHONY: synth-new feco do-feco

# The repository's RTL, synthesised with the same settings as the layout's.
synth-new:
	$(MAKE) --no-print-directory synth EVR_BUILD=$(EVR_SYNTH_NEW) EVR_RTL="$(sort $(wildcard $(EVR_ROOT)/rtl/*.sv))"

feco: eco synth-new
	$(EVR_STAGE) $(EVR_BUILD)/.stamp-feco $(EVR_FECO)/6_final.gds \
	  --inputs $(EVR_FECO_INPUTS) --settings '$(EVR_FECO_VARS)' -- \
	  $(EVR_BACKEND_MAKE) EVR_FECO=$(EVR_FECO) do-feco
	@grep -h "^functional_patch\|^eco:" $(EVR_FECO)/patch.log $(EVR_FECO)/logs/feco_*.log

do-feco:
	@rm -rf $(EVR_FECO) && mkdir -p $(EVR_FECO)/logs
	yosys -q -p "read_verilog $(EVR_SYNTH_NEW)/1_2_yosys.v; write_json $(EVR_FECO)/new.json"
	openroad -python -exit $(EVR_ROOT)/eco/functional_patch.py --db $(EVR_ECO)/6_final.odb \
	  --netlist $(EVR_FECO)/new.json --liberty $(EVR_FECO_LIBS) --patch $(EVR_FECO)/patch.tcl \
	  --summary $(EVR_FECO)/patch.json --work $(EVR_FECO) > $(EVR_FECO)/patch.log 2>&1 || \
	  { tail -20 $(EVR_FECO)/patch.log; exit 1; }
	$(EVR_FECO_RUN) EVR_FECO_STEP=patch EVR_FECO_INPUT=$(EVR_ECO)/6_final.odb EVR_FECO_SDC=$(EVR_ECO)/6_1_fill.sdc \
	  EVR_FECO_PATCH=$(EVR_FECO)/patch.tcl RUN_LOG_NAME_STEM=feco_patch
	$(MAKE) --no-print-directory -C $(EVR_FLOW_HOME) $(EVR_FECO_VARS) do-6_report do-gds
	@mkdir -p $(EVR_FECO)/patched && cp $(EVR_FECO)/6_final.odb $(EVR_FECO)/6_1_fill.sdc $(EVR_FECO)/patched/
	$(EVR_FECO_EXTRACT) EVR_ECO_INPUT=$(EVR_FECO)/patched/6_final.odb RUN_LOG_NAME_STEM=feco_extract
	$(EVR_FECO_RUN) EVR_FECO_STEP=repair EVR_FECO_INPUT=$(EVR_FECO)/patched/6_final.odb \
	  EVR_FECO_SDC=$(EVR_FECO)/patched/6_1_fill.sdc RUN_LOG_NAME_STEM=feco_repair
	$(MAKE) --no-print-directory -C $(EVR_FLOW_HOME) $(EVR_FECO_VARS) do-6_report do-gds

# PLANTED FAULT
# The patch's proof sees a wrong constant: the best points held at the opposite value must each be rejected
# by ABC (the script fails otherwise). Runs on the released layout and the new netlist, about a minute.
.PHONY: feco-fault
feco-fault: eco synth-new
	@rm -rf $(EVR_BUILD)/feco_fault && mkdir -p $(EVR_BUILD)/feco_fault
	yosys -q -p "read_verilog $(EVR_SYNTH_NEW)/1_2_yosys.v; write_json $(EVR_BUILD)/feco_fault/new.json"
	openroad -python -exit $(EVR_ROOT)/eco/functional_patch.py --db $(EVR_ECO)/6_final.odb \
	  --netlist $(EVR_BUILD)/feco_fault/new.json --liberty $(EVR_FECO_LIBS) --plant-opposite \
	  --patch $(EVR_BUILD)/feco_fault/patch.tcl --summary $(EVR_BUILD)/feco_fault/patch.json \
	  --work $(EVR_BUILD)/feco_fault > $(EVR_BUILD)/feco_fault/patch.log 2>&1; status=$$?; \
	  grep "^functional_patch" $(EVR_BUILD)/feco_fault/patch.log; exit $$status
