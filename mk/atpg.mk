# STUCK-AT PATTERNS
# The generator runs on the final layout's netlist with a fixed seed and thread count. Its results do not
# depend on the thread count, and a run past the time limit fails.
ATPG_BUILD := build/atpg
ATPG_BIN := $(ATPG_BUILD)/bin/evr_atpg
ATPG_NETLIST ?= build/evr/eco/6_final.v
ATPG_SEED ?= 1
ATPG_THREADS ?= 8
ATPG_TIME_LIMIT ?= 4800
ATPG_OUT := $(ATPG_BUILD)
ATPG_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ATPG_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ATPG_MACROS := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
ATPG_VIEW := build/evr/views/evr.stil.gz

.PHONY: atpg atpg-bin

atpg-bin:
	@mkdir -p $(ATPG_BUILD)/bin
	g++ -O2 -std=c++17 -pthread -Wall -o $(ATPG_BIN) atpg/src/*.cpp

# The generator runs again only when the content of its inputs changes. The compressed copy is written into
# the views every time, because make views empties that folder.
ATPG_INPUTS = $(ATPG_NETLIST) $(sort $(wildcard atpg/*.py atpg/src/*)) atpg/evr.atpg mk/atpg.mk $(ATPG_LIBERTY) \
  $(foreach macro,$(ATPG_MACROS),$(ATPG_SRAM)/$(macro).v)

atpg: atpg-bin
	@test -f $(ATPG_NETLIST) || { echo "FAIL atpg: missing $(ATPG_NETLIST) (make eco)"; exit 1; }
	@mkdir -p $(ATPG_OUT) $(dir $(ATPG_VIEW))
	python3 flow/scripts/run_stage.py $(ATPG_BUILD)/.stamp-atpg $(ATPG_OUT)/evr.stil --inputs $(ATPG_INPUTS) \
	  --settings 'seed $(ATPG_SEED) threads $(ATPG_THREADS) limit $(ATPG_TIME_LIMIT)' -- \
	  $(MAKE) --no-print-directory do-atpg
	gzip -9n < $(ATPG_OUT)/evr.stil > $(ATPG_VIEW)

.PHONY: do-atpg
do-atpg:
	python3 atpg/netlist_model.py $(ATPG_NETLIST) --liberty $(ATPG_LIBERTY) \
	  $(foreach macro,$(ATPG_MACROS),--macro-model $(ATPG_SRAM)/$(macro).v) --out $(ATPG_BUILD)/evr.model
	set -o pipefail; timeout $$(( $(ATPG_TIME_LIMIT) + 120 )) $(ATPG_BIN) --model $(ATPG_BUILD)/evr.model \
	  --config atpg/evr.atpg --out $(ATPG_OUT) --seed $(ATPG_SEED) --threads $(ATPG_THREADS) \
	  --time-limit $(ATPG_TIME_LIMIT) | tee $(ATPG_BUILD)/atpg.log
