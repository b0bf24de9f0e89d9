export DESIGN_NAME = evr
export DESIGN_NICKNAME = evr
export PLATFORM = ihp-sg13g2

export EVR_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export EVR_SCRIPTS = $(EVR_ROOT)/flow/scripts

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard $(EVR_ROOT)/rtl/*.sv))
export EVR_SDC ?= $(EVR_ROOT)/constraints/func.sdc
export SDC_FILE = $(EVR_SDC)

# MACROS
EVR_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
EVR_MACROS = RM_IHPSG13_1P_256x16_c2_bm_bist \
             RM_IHPSG13_2P_256x16_c2_bm_bist \
             RM_IHPSG13_1P_512x64_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(EVR_MACROS),$(EVR_SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(EVR_MACROS),$(EVR_SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(EVR_MACROS),$(EVR_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(EVR_MACROS),$(EVR_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(EVR_MACROS),$(EVR_SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# Outline fixed at RTL freeze from flow/scripts/outline.py (make -f mk/flow.mk outline) at 53%
# starting utilization, 1.5:1 with the long edges north and south, from the frozen netlist's
# 0.556 mm2 of cells after scan replacement and 1.456 mm2 of macros.
export EVR_CORE_WIDTH ?= 2386.56
export EVR_CORE_HEIGHT ?= 1591.38
export EVR_MARGIN_X = 10.08
export EVR_MARGIN_Y = 11.34
export DIE_AREA = 0 0 $(shell echo "$(EVR_CORE_WIDTH) + 2 * $(EVR_MARGIN_X)" | bc) $(shell echo "$(EVR_CORE_HEIGHT) + 2 * $(EVR_MARGIN_Y)" | bc)
export CORE_AREA = $(EVR_MARGIN_X) $(EVR_MARGIN_Y) $(shell echo "$(EVR_CORE_WIDTH) + $(EVR_MARGIN_X)" | bc) $(shell echo "$(EVR_CORE_HEIGHT) + $(EVR_MARGIN_Y)" | bc)
export MAKE_TRACKS = $(EVR_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL = $(EVR_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(EVR_SCRIPTS)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(EVR_SCRIPTS)/macros.tcl
export EVR_WEST_STRIP = 600
export EVR_EAST_STRIP = 150
export EVR_EDGE_STRIP = 30
export EVR_LANE_CHANNEL = 300
export EVR_SPINE_CHANNEL = 120
export EVR_WEST_GAP = 20
export EVR_MIN_CHANNEL = 60
export EVR_MACRO_HALO = 10
export EVR_MOUTH_CHANNEL = 100
export EVR_MOUTH_DEPTH = 30
export TAPCELL_TCL = $(EVR_SCRIPTS)/rows.tcl

# POWER GRID
export PDN_TCL = $(EVR_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(EVR_SCRIPTS)/taps.tcl
export EVR_TAP_COLUMN_WIDTH = 28
export EVR_PAIR_SPACING = 4

# PLACEMENT
export PLACE_DENSITY = 0.60
export EVR_MAX_UTILIZATION = 0.70
# Timing-driven placement pulls the hold enable's and the crossbar's loads together. The scan chains
# are stitched after it, so it does not see them.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(EVR_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(EVR_SCRIPTS)/place_repair.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# FINISHING
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# BACK END
include $(EVR_ROOT)/flow/backend.mk
