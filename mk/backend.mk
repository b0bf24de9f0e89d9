ifndef EVR_STAGE
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

EVR_BACKEND_CONFIG ?= $(EVR_CONFIG)
EVR_BACKEND_CORES ?= 6
EVR_VIEWS ?= $(EVR_BUILD)/views
EVR_ECO ?= $(EVR_BUILD)/eco

# ORFS SETTINGS
# The flow's settings with this stage's thread count; later assignments on make's command line win.
EVR_BACKEND_VARS = $(EVR_ORFS_VARS) DESIGN_CONFIG=$(EVR_BACKEND_CONFIG) NUM_CORES=$(EVR_BACKEND_CORES)
EVR_BACKEND_ORFS = $(MAKE) --no-print-directory -C $(EVR_FLOW_HOME) $(EVR_BACKEND_VARS)
EVR_ECO_VARS = $(EVR_BACKEND_VARS) RESULTS_DIR=$(EVR_ECO) LOG_DIR=$(EVR_ECO)/logs \
  REPORTS_DIR=$(EVR_ECO)/reports OBJECTS_DIR=$(EVR_ECO)/objects

# STAGE INPUTS
EVR_BACKEND_SETTINGS = $(EVR_BACKEND_CONFIG) $(EVR_ROOT)/flow/backend.mk
EVR_CTS_INPUTS = $(EVR_BUILD)/.stamp-place $(EVR_BACKEND_SETTINGS) $(EVR_FLOW_SDC) \
  $(EVR_SCRIPTS)/cts.tcl $(EVR_SCRIPTS)/clock_regions.tcl $(EVR_SCRIPTS)/post_cts.tcl $(EVR_SCRIPTS)/clock_report.tcl
EVR_ROUTE_INPUTS = $(EVR_BUILD)/.stamp-cts $(EVR_BACKEND_SETTINGS) $(EVR_SCRIPTS)/fastroute.tcl \
  $(EVR_SCRIPTS)/pre_global_route.tcl $(EVR_SCRIPTS)/post_global_route.tcl $(EVR_SCRIPTS)/pre_detail_route.tcl \
  $(EVR_SCRIPTS)/post_detail_route.tcl
EVR_FINAL_INPUTS = $(EVR_BUILD)/.stamp-route $(EVR_BACKEND_SETTINGS) $(EVR_SCRIPTS)/post_final_report.tcl \
  $(EVR_SCRIPTS)/clock_report.tcl
EVR_ECO_INPUTS = $(EVR_BUILD)/.stamp-final $(EVR_BACKEND_SETTINGS) $(EVR_ROOT)/mk/backend.mk $(EVR_SCRIPTS)/eco.tcl \
  $(EVR_SCRIPTS)/clock_report.tcl $(EVR_SCRIPTS)/post_final_report.tcl \
  $(EVR_ROOT)/constraints/func.sdc $(EVR_ROOT)/constraints/shift.sdc
EVR_VIEWS_INPUTS = $(EVR_BUILD)/.stamp-eco $(EVR_BACKEND_SETTINGS) $(EVR_ROOT)/mk/backend.mk $(EVR_SCRIPTS)/views.tcl \
  $(EVR_ROOT)/scripts/port_timing.tcl $(EVR_BUILD)/power_sources.toml \
  $(EVR_ROOT)/constraints/func.sdc $(EVR_ROOT)/constraints/shift.sdc $(EVR_ROOT)/constraints/bist.sdc

.PHONY: cts route final eco views

cts: place
	$(EVR_STAGE) $(EVR_BUILD)/.stamp-cts $(EVR_BUILD)/4_cts.odb \
	  --inputs $(EVR_CTS_INPUTS) --settings '$(EVR_BACKEND_VARS)' -- \
	  $(EVR_BACKEND_ORFS) do-cts
	@grep -E "^(clock|  |timing)" $(EVR_BUILD)/logs/4_1_cts.log | tail -26

route: cts
	$(EVR_STAGE) $(EVR_BUILD)/.stamp-route $(EVR_BUILD)/5_route.odb \
	  --inputs $(EVR_ROUTE_INPUTS) --settings '$(EVR_BACKEND_VARS)' -- \
	  $(EVR_BACKEND_ORFS) do-route

final: route
	$(EVR_STAGE) $(EVR_BUILD)/.stamp-final $(EVR_BUILD)/6_final.gds \
	  --inputs $(EVR_FINAL_INPUTS) --settings '$(EVR_BACKEND_VARS)' -- \
	  $(EVR_BACKEND_ORFS) do-final do-gds

# The ECO works on a copy: it writes 6_1_fill.odb into its own folder, and the flow's report and
# stream steps turn that into 6_final.odb and 6_final.gds there.
EVR_BACKEND_MAKE = $(MAKE) --no-print-directory -f $(EVR_ROOT)/mk/backend.mk EVR_BUILD=$(EVR_BUILD) \
  EVR_BACKEND_CONFIG=$(EVR_BACKEND_CONFIG) EVR_BACKEND_CORES=$(EVR_BACKEND_CORES)
# Sign-off read hold at fast 0.07 ns worse than the ECO's extraction on its first routed layout, so
# the ECO repairs hold with a wider margin than the back end.
# The scan_en paths are sized with 0.5 ns to spare against their 8.0 ns bound at slow.
EVR_ECO_RUN = $(EVR_BACKEND_ORFS) run RUN_SCRIPT=$(EVR_SCRIPTS)/eco.tcl HOLD_SLACK_MARGIN=0.10 \
  EVR_ECO_DRIVER=sg13g2_buf_8 EVR_SCAN_EN_DRIVER=sg13g2_buf_4 EVR_SCAN_EN_MARGIN=0.5 \
  RESULTS_DIR=$(EVR_ECO) LOG_DIR=$(EVR_ECO)/logs REPORTS_DIR=$(EVR_ECO)/reports OBJECTS_DIR=$(EVR_ECO)/objects

.PHONY: do-eco do-views

eco: final
	$(EVR_STAGE) $(EVR_BUILD)/.stamp-eco $(EVR_ECO)/6_final.gds \
	  --inputs $(EVR_ECO_INPUTS) --settings '$(EVR_ECO_VARS)' -- \
	  $(EVR_BACKEND_MAKE) do-eco
	@grep -E "^(timing|eco)" $(EVR_ECO)/logs/eco_repair_1.log $(EVR_ECO)/logs/eco_repair_2.log

# Two rounds: the first round's own routes change the loads that it repaired against, so the
# second round starts from the first one's layout and extraction.
EVR_ROUND_1 = EVR_ECO_INPUT=$(EVR_BUILD)/6_final.odb EVR_ECO_SDC=$(EVR_BUILD)/6_final.sdc
EVR_ROUND_2 = EVR_ECO_INPUT=$(EVR_ECO)/6_final.odb EVR_ECO_SDC=$(EVR_ECO)/6_1_fill.sdc

do-eco:
	@mkdir -p $(EVR_ECO)
	$(EVR_ECO_RUN) $(EVR_ROUND_1) EVR_ECO_STEP=extract RUN_LOG_NAME_STEM=eco_extract_1
	$(EVR_ECO_RUN) $(EVR_ROUND_1) EVR_ECO_STEP=scan_en CORNERS=slow RUN_LOG_NAME_STEM=eco_scan_en_1
	$(EVR_ECO_RUN) $(EVR_ROUND_1) EVR_ECO_STEP=repair RUN_LOG_NAME_STEM=eco_repair_1
	$(MAKE) --no-print-directory -C $(EVR_FLOW_HOME) $(EVR_ECO_VARS) do-6_report do-gds
	$(EVR_ECO_RUN) $(EVR_ROUND_2) EVR_ECO_STEP=extract RUN_LOG_NAME_STEM=eco_extract_2
	$(EVR_ECO_RUN) $(EVR_ROUND_2) EVR_ECO_STEP=scan_en CORNERS=slow RUN_LOG_NAME_STEM=eco_scan_en_2
	$(EVR_ECO_RUN) $(EVR_ROUND_2) EVR_ECO_STEP=repair RUN_LOG_NAME_STEM=eco_repair_2
	$(MAKE) --no-print-directory -C $(EVR_FLOW_HOME) $(EVR_ECO_VARS) do-6_report do-gds

# HAND-OFF VIEWS
# The views are of the final layout, the timing ECO's copy in build/evr/eco. Each Liberty view comes from a session with
# only its own corner loaded, and its arcs are then measured again with the derates in a second one.
# A supply pin of 10 um takes a 5 x 5 TopVia2 array, 175 mA at 7 mA a cut (70% of the DC limit),
# which is more than a whole rail draws at 1.25 times the design power (156 mA).
EVR_FINAL_DIR ?= $(EVR_ECO)
EVR_VIEW_RUN = $(EVR_BACKEND_ORFS) run RUN_SCRIPT=$(EVR_SCRIPTS)/views.tcl RESULTS_DIR=$(EVR_FINAL_DIR) \
  EVR_VIEWS=$(EVR_VIEWS) EVR_VIEW_DB=$(EVR_FINAL_DIR)/6_final.odb EVR_VIEW_SDC=$(EVR_FINAL_DIR)/6_1_fill.sdc \
  EVR_TAPS=$(EVR_BUILD)/power_sources.toml EVR_TAP_PIN_SIZE=10.0

views: eco
	$(EVR_STAGE) $(EVR_BUILD)/.stamp-views $(EVR_VIEWS)/evr_fast.lib \
	  --inputs $(EVR_VIEWS_INPUTS) --settings '$(EVR_BACKEND_VARS)' -- \
	  $(EVR_BACKEND_MAKE) do-views
	@ls -l $(EVR_VIEWS)

do-views:
	@rm -rf $(EVR_VIEWS) && mkdir -p $(EVR_VIEWS)
	cp $(EVR_FINAL_DIR)/6_final.gds $(EVR_VIEWS)/evr.gds
	$(EVR_VIEW_RUN) EVR_VIEW=layout RUN_LOG_NAME_STEM=views_layout
	$(EVR_VIEW_RUN) EVR_VIEW=mode EVR_MODE=func RUN_LOG_NAME_STEM=views_func
	$(EVR_VIEW_RUN) EVR_VIEW=mode EVR_MODE=shift RUN_LOG_NAME_STEM=views_shift
	$(EVR_VIEW_RUN) EVR_VIEW=mode EVR_MODE=bist RUN_LOG_NAME_STEM=views_bist
	$(EVR_VIEW_RUN) EVR_VIEW=model CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	$(EVR_VIEW_RUN) EVR_VIEW=model CORNERS=typ RUN_LOG_NAME_STEM=views_typ
	$(EVR_VIEW_RUN) EVR_VIEW=model CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	$(EVR_VIEW_RUN) EVR_VIEW=arcs CORNERS=slow RUN_LOG_NAME_STEM=views_arcs_slow
	$(EVR_VIEW_RUN) EVR_VIEW=arcs CORNERS=typ RUN_LOG_NAME_STEM=views_arcs_typ
	$(EVR_VIEW_RUN) EVR_VIEW=arcs CORNERS=fast RUN_LOG_NAME_STEM=views_arcs_fast

# LAYOUT PICTURE
.PHONY: layout-image

layout-image: eco
	QT_QPA_PLATFORM=offscreen EVR_IMAGE_GDS=$(EVR_FINAL_DIR)/6_final.gds EVR_IMAGE_PNG=$(EVR_BUILD)/evr_layout.png \
	  EVR_IMAGE_LYP=$(EVR_FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  klayout -z -r $(EVR_SCRIPTS)/layout_image.py

