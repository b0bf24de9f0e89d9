# Release 1.1's functional ECO and its checks. Since release 1.3 the layout is built from rtl/ and no makefile
# includes this one: it ran as part of make signoff at commit 9bf97e4, with the release 1.0.1 RTL rules of that
# commit's mk/flow.mk and the [frozen] section now kept in eco/evr_frozen.toml.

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

# PATCH STEP PLACEMENT
# Sign-off's frozen check, with placement kept, on the functional ECO's patch step (build/evr/feco/patched):
# every cell of release 1.0.1 but the removed ones must keep its place there. The section is generated from
# the patch's summary into the build folder.
FECO_PATCH_CONFIG := build/evr/feco/evr_patch.toml
.PHONY: check-feco-placement
check-feco-placement:
	openroad -python -exit eco/frozen_except.py --start build/evr/eco/6_final.odb \
	  --summary build/evr/feco/patch.json --output build/evr/feco/frozen_patch.toml
	sed 's|"signoff/evr_frozen.toml"|"build/evr/feco/frozen_patch.toml"|' $(CONFIG) > $(FECO_PATCH_CONFIG)
	grep -q 'build/evr/feco/frozen_patch.toml' $(FECO_PATCH_CONFIG)
	$(SIGNOFF) run $(FECO_PATCH_CONFIG) --only frozen -D layout=build/evr/feco/patched -j 4 \
	  --out build/signoff/feco_patch > build/evr/feco/check-feco-placement.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|ERROR) +frozen|^ +(fail|error|note)' build/evr/feco/check-feco-placement.log; \
	  grep -q '^PASS  frozen' build/evr/feco/check-feco-placement.log || exit 1

# PICTURE
# The ECO's region in the released layout with the removed cells highlighted, and in the final layout with
# the added ones (tie cells and antenna diodes) highlighted, over the same frame.
.PHONY: feco-image
feco-image:
	openroad -python -exit eco/feco_cells.py --before build/evr/eco/6_final.odb \
	  --after build/evr/feco/6_final.odb --removed build/evr/feco/image_removed.txt --added build/evr/feco/image_added.txt \
	  --frame build/evr/feco/image_frame.txt
	QT_QPA_PLATFORM=offscreen EVR_IMAGE_DB=build/evr/eco/6_final.odb EVR_IMAGE_CELLS=build/evr/feco/image_removed.txt \
	  EVR_IMAGE_FRAME=build/evr/feco/image_frame.txt EVR_IMAGE_PNG=build/evr/feco/eco_before.png \
	  openroad -exit -no_splash flow/scripts/feco_image.tcl
	QT_QPA_PLATFORM=offscreen EVR_IMAGE_DB=build/evr/feco/6_final.odb EVR_IMAGE_CELLS=build/evr/feco/image_added.txt \
	  EVR_IMAGE_FRAME=build/evr/feco/image_frame.txt EVR_IMAGE_PNG=build/evr/feco/eco_after.png \
	  openroad -exit -no_splash flow/scripts/feco_image.tcl
