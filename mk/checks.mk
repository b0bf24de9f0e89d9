CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_PYTHON ?= PYTHONDONTWRITEBYTECODE=1 python3

# NETLISTS
# Scan needs the stitched chains of the placed or routed database, BIST any netlist with the macros.
CHECK_SCAN_NETLIST ?= $(CHECKS_ROOT)/build/evr/3_place.odb
CHECK_SCAN_CHAINS ?= $(CHECKS_ROOT)/build/evr/scan_chains.txt
CHECK_BIST_NETLIST ?= $(CHECKS_ROOT)/build/evr/1_2_yosys.v

# LAYOUT
# Both checks read what a sign-off run wrote: the layout it analysed, each corner's extracted
# parasitics and the supply currents and voltages of its ir check.
CHECK_SIGNOFF_RUN ?= $(CHECKS_ROOT)/build/signoff/evr
CHECK_LAYOUT_DB ?= $(CHECK_SIGNOFF_RUN)/layout/final.odb

CHECK_LATENCY = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_latency.py
CHECK_RESET_X = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_reset_x.py
CHECK_SCAN = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_scan.py $(CHECK_SCAN_NETLIST) \
  $(if $(CHECK_SCAN_CHAINS),--chains $(CHECK_SCAN_CHAINS))
CHECK_BIST = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_bist.py $(CHECK_BIST_NETLIST)
CHECK_CLOCK = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_clock.py $(CHECK_LAYOUT_DB) \
  --slow-spef $(CHECK_SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef \
  --fast-spef $(CHECK_SIGNOFF_RUN)/parasitics/fast_1p32V_m40C.spef
CHECK_CURRENT_DENSITY = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_current_density.py \
  --ir $(CHECK_SIGNOFF_RUN)/ir --database $(CHECK_LAYOUT_DB)

.PHONY: checks check-latency check-reset-x check-scan check-bist check-clock check-current-density
.PHONY: check-latency-fault check-reset-x-fault check-scan-fault check-bist-fault check-clock-fault
.PHONY: check-current-density-fault

checks: check-latency check-reset-x check-scan check-bist check-clock check-current-density

check-latency:
	$(CHECK_LATENCY)

check-reset-x:
	$(CHECK_RESET_X)

check-scan:
	$(CHECK_SCAN)

check-bist:
	$(CHECK_BIST)

check-clock:
	$(CHECK_CLOCK)

check-current-density:
	$(CHECK_CURRENT_DENSITY)

# PLANTED FAULTS
# Each target passes only when the check rejects its planted fault with the expected FAIL line.
define expect_rejection
	@mkdir -p $(CHECKS_ROOT)/build/checks
	@if $(1) --fault > $(CHECKS_ROOT)/build/checks/$(2)-fault.log 2>&1; then \
	  cat $(CHECKS_ROOT)/build/checks/$(2)-fault.log; echo "$(2)-fault: the planted fault passed"; exit 1; fi
	@cat $(CHECKS_ROOT)/build/checks/$(2)-fault.log
	@grep -E '$(3)' $(CHECKS_ROOT)/build/checks/$(2)-fault.log > /dev/null || \
	  { echo "$(2)-fault: the check failed for another reason"; exit 1; }
	@echo "$(2)-fault: the planted fault was rejected"
endef

check-latency-fault:
	$(call expect_rejection,$(CHECK_LATENCY),check-latency,^FAIL latency ordinary [0-9]+ opening (9|[1-9][0-9]+) cycles)

check-reset-x-fault:
	$(call expect_rejection,$(CHECK_RESET_X),check-reset-x,^FAIL reset_x unknown output samples [1-9])

check-scan-fault:
	$(call expect_rejection,$(CHECK_SCAN),check-scan,^FAIL scan [0-7] of 8 chains shift)

check-bist-fault:
	$(call expect_rejection,$(CHECK_BIST),check-bist,^FAIL bist done 1 fail 1 )

check-clock-fault:
	$(call expect_rejection,$(CHECK_CLOCK),check-clock,^FAIL clock bank u_core\.u_bank2\.g_macro\.u_macro (slow|fast): clock pins (0\.[5-9]|[1-9])[0-9.]* ns after)

check-current-density-fault:
	$(call expect_rejection,$(CHECK_CURRENT_DENSITY),check-current-density,^FAIL current_density (VDD|VSS) Via4 at [0-9.]+% of its DC limit)

# HAND-OFF VIEWS
# The views' margins are compared with the slacks of a sign-off run, which must have judged the layout
# that the views were written from.
CHECK_VIEWS_DIR ?= $(CHECKS_ROOT)/build/evr/views
CHECK_VIEWS = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/check_views.py $(CHECK_VIEWS_DIR) \
  --signoff-run $(CHECK_SIGNOFF_RUN)

.PHONY: check-views check-views-fault

check-views:
	$(CHECK_VIEWS)

check-views-fault:
	$(call expect_rejection,$(CHECK_VIEWS),check-views,^FAIL lef pin cam_valid on TopMetal2)
	$(call expect_rejection,$(CHECK_VIEWS) --fault-kind supply,check-views-supply,^FAIL lef supply pin VDD has 6 landings)
	$(call expect_rejection,$(CHECK_VIEWS) --fault-kind arc,check-views-arc,^FAIL compare slow: ch0_ready setup .* optimistic)

# CROSSINGS
# Sign-off rejects a bind in the bench, so the crossing checks of tb/evr_crossing_checks.sv, and its check
# that no word is taken at the camera link while the core logic is in reset, run in a build of their own,
# which repeats the bench's Verilator command and runs with that file added.
CHECK_CROSSING_DIR ?= $(CHECKS_ROOT)/build/checks/crossing
CHECK_CROSSING_JOBS ?= 4
CHECK_CROSSING_FAULT_RUN ?= +test=workload

CHECK_CROSSING_DESIGN = $(shell cd $(CHECKS_ROOT) && python3 -c 'import json; value = json.load(open("design.json"))$(1); \
  print("\n".join(map(str, value)) if isinstance(value, list) else value)')
CHECK_CROSSING_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(addsuffix .v,$(call CHECK_CROSSING_DESIGN,["macros"]))) tests/scan/sg13g2_clock_gates.v

# $(1) folder, $(2) the FIFO source in place of rtl/evr_async_fifo.sv, $(3) plusargs, one run a line.
# The C++ is compiled at -O0, because one generated file of about 20 MB takes minutes at -O1 and
# the runs are short.
define crossing_bench
	@rm -rf $(1)/obj && mkdir -p $(1)
	cd $(CHECKS_ROOT) && verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 --Mdir $(1)/obj --prefix Vbench \
	  --top-module $(call CHECK_CROSSING_DESIGN,["bench"]["top"]) -o bench -Itb -Irtl -I. $(CHECK_CROSSING_MODELS) \
	  $(patsubst rtl/evr_async_fifo.sv,$(2),$(call CHECK_CROSSING_DESIGN,["files"])) \
	  $(call CHECK_CROSSING_DESIGN,["bench"]["files"]) tb/evr_crossing_checks.sv > $(1)/build.log 2>&1 || \
	  { tail -n 20 $(1)/build.log; echo "FAIL crossing: the bench does not build"; exit 1; }
	make -s -C $(1)/obj -f Vbench.mk -j $(CHECK_CROSSING_JOBS) OPT_FAST=-O0 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(1)/compile.log 2>&1 || { tail -n 20 $(1)/compile.log; echo "FAIL crossing: the bench does not compile"; exit 1; }
	@cd $(CHECKS_ROOT) && failed=0; \
	while read -r arguments; do \
	  name=$$(echo $$arguments | tr -d '+' | tr ' ' ','); \
	  $(1)/obj/bench +verilator+seed+1 $$arguments +period_ns=$(call CHECK_CROSSING_DESIGN,["clocks"][0]["period_ns"]) \
	    < /dev/null > $(1)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1)/$$name.log && \
	    ! grep -q -E '^ERROR |%Error|BENCH FAIL' $(1)/$$name.log; then \
	    echo "PASS crossing $$name"; \
	  else \
	    grep -E '^ERROR |%Error|BENCH FAIL' $(1)/$$name.log | head -n 5; \
	    echo "FAIL crossing $$name (exit $$status, log $(1)/$$name.log)"; failed=1; \
	  fi; \
	done <<< "$(3)"; \
	exit $$failed
endef

.PHONY: check-crossing check-crossing-fault check-crossing-fault-bench

check-crossing:
	$(call crossing_bench,$(CHECK_CROSSING_DIR)/bench,rtl/evr_async_fifo.sv,$$(cd $(CHECKS_ROOT) && \
	  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'))

# The planted fault sends the write pointer across in binary.
check-crossing-fault:
	@mkdir -p $(CHECK_CROSSING_DIR)/fault
	sed 's/write_gray_q <= write_binary_next ^ (write_binary_next >> 1);/write_gray_q <= write_binary_next;/' \
	  $(CHECKS_ROOT)/rtl/evr_async_fifo.sv > $(CHECK_CROSSING_DIR)/fault/evr_async_fifo.sv
	@! cmp -s $(CHECKS_ROOT)/rtl/evr_async_fifo.sv $(CHECK_CROSSING_DIR)/fault/evr_async_fifo.sv || \
	  { echo "check-crossing-fault: the fault was not planted"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-crossing-fault-bench \
	  > $(CHECK_CROSSING_DIR)/fault.log 2>&1; then \
	  cat $(CHECK_CROSSING_DIR)/fault.log; echo "check-crossing-fault: the planted fault passed"; exit 1; fi
	@cat $(CHECK_CROSSING_DIR)/fault.log
	@grep -E '^ERROR .*u_write_pointer_check: write_gray_q stepped from [01]+ to [01]+ in one edge' \
	  $(CHECK_CROSSING_DIR)/fault.log > /dev/null || \
	  { echo "check-crossing-fault: the check failed for another reason"; exit 1; }
	@echo "check-crossing-fault: the planted fault was rejected"

check-crossing-fault-bench:
	$(call crossing_bench,$(CHECK_CROSSING_DIR)/fault,$(CHECK_CROSSING_DIR)/fault/evr_async_fifo.sv,$(CHECK_CROSSING_FAULT_RUN))

# RESET HANDSHAKE
# Icarus runs both FIFOs with their reset synchronizers and the camera link's stop acknowledge, as the
# block connects them, and settles the first synchronizer stage of the side that is not reset to 00 or 11
# at the peer's two-bit step.
CHECK_RESET_HANDSHAKE_DIR ?= $(CHECKS_ROOT)/build/checks/reset_handshake
CHECK_RESET_HANDSHAKE_SOURCES = rtl/evr_sync.sv rtl/evr_reset_sync.sv rtl/evr_link_stop.sv rtl/evr_async_fifo.sv \
  tests/reset_handshake/evr_reset_handshake_tb.sv

# $(1) folder, $(2) the handshake source in place of rtl/evr_reset_handshake.sv
define reset_handshake_bench
	@mkdir -p $(1)
	cd $(CHECKS_ROOT) && iverilog -g2012 -o $(1)/bench.vvp -s evr_reset_handshake_tb $(2) \
	  $(CHECK_RESET_HANDSHAKE_SOURCES) > $(1)/compile.log 2>&1 || \
	  { cat $(1)/compile.log; echo "FAIL reset_handshake: the bench does not compile"; exit 1; }
	@cd $(CHECKS_ROOT) && status=0; timeout 300 vvp -n $(1)/bench.vvp > $(1)/run.log 2>&1 || status=$$?; \
	grep -E '^(ERROR|COVER) ' $(1)/run.log; \
	verdict=$$(grep -E '^(PASS|FAIL) reset_handshake ' $(1)/run.log | tail -n 1); \
	echo "log $(1)/run.log"; \
	echo "$${verdict:-FAIL reset_handshake: no verdict, vvp exit $$status}"; \
	[ $$status -eq 0 ] && echo "$$verdict" | grep -q '^PASS ' && ! grep -q -E '^(ERROR|FAIL) ' $(1)/run.log
endef

.PHONY: check-reset-handshake check-reset-handshake-fault check-reset-handshake-fault-bench

check-reset-handshake:
	$(call reset_handshake_bench,$(CHECK_RESET_HANDSHAKE_DIR)/clean,rtl/evr_reset_handshake.sv)

# The planted fault takes a halted peer from the whole HALT code instead of its halted bit. The two
# differ only while the synchronizer shows 11 during the step.
check-reset-handshake-fault:
	@mkdir -p $(CHECK_RESET_HANDSHAKE_DIR)/fault
	sed 's/assign active = (state == RUN) && !stop && !peer_halted;/assign active = (state == RUN) \&\& !stop \&\& peer != HALT;/' \
	  $(CHECKS_ROOT)/rtl/evr_reset_handshake.sv > $(CHECK_RESET_HANDSHAKE_DIR)/fault/evr_reset_handshake.sv
	@! cmp -s $(CHECKS_ROOT)/rtl/evr_reset_handshake.sv $(CHECK_RESET_HANDSHAKE_DIR)/fault/evr_reset_handshake.sv || \
	  { echo "check-reset-handshake-fault: the fault was not planted"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset-handshake-fault-bench \
	  > $(CHECK_RESET_HANDSHAKE_DIR)/fault.log 2>&1; then \
	  cat $(CHECK_RESET_HANDSHAKE_DIR)/fault.log; echo "check-reset-handshake-fault: the planted fault passed"; exit 1; fi
	@cat $(CHECK_RESET_HANDSHAKE_DIR)/fault.log
	@grep -E '^FAIL reset_handshake [0-9]+ errors, first: .*glitch 11.* in RUN (moved a word|was active) in the glitch cycle' \
	  $(CHECK_RESET_HANDSHAKE_DIR)/fault.log > /dev/null || \
	  { echo "check-reset-handshake-fault: the check failed for another reason"; exit 1; }
	@echo "check-reset-handshake-fault: the planted fault was rejected"

check-reset-handshake-fault-bench:
	$(call reset_handshake_bench,$(CHECK_RESET_HANDSHAKE_DIR)/fault,$(CHECK_RESET_HANDSHAKE_DIR)/fault/evr_reset_handshake.sv)
