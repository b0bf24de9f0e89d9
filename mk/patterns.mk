PATTERNS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PATTERNS_PYTHON ?= PYTHONDONTWRITEBYTECODE=1 python3
PATTERNS_SCRATCH ?= $(PATTERNS_ROOT)/build/patsim

# PATTERNS AND NETLIST
# The ATPG writes its patterns and fault list into build/atpg. The netlist is written from the final
# layout without its fill, decap and antenna cells.
PATTERNS_STIL ?= $(PATTERNS_ROOT)/build/atpg/evr.stil
PATTERNS_FAULTS ?= $(PATTERNS_ROOT)/build/atpg/faults.txt
PATTERNS_NETLIST ?= $(PATTERNS_ROOT)/build/evr/eco/6_final.odb
PATTERNS_RANGE ?=
PATTERNS_JOBS ?= 8
PATTERNS_MODE ?= serial
PATTERNS_FAULT_RANGE ?= 0:1
PATTERNS_SAMPLE ?= 200
PATTERNS_SEED ?= 1

CHECK_PATTERNS = $(PATTERNS_PYTHON) $(PATTERNS_ROOT)/scripts/check_patterns.py

.PHONY: check-patterns check-patterns-fault check-patterns-chain check-fault-classes patterns-sdf check-patterns-sdf

check-patterns:
	$(CHECK_PATTERNS) $(PATTERNS_STIL) $(PATTERNS_NETLIST) $(if $(PATTERNS_RANGE),--patterns $(PATTERNS_RANGE)) \
	  --jobs $(PATTERNS_JOBS) --mode $(PATTERNS_MODE) --scratch $(PATTERNS_SCRATCH)/check

# The chain test is written from the netlist's own chains and needs no ATPG.
check-patterns-chain:
	$(CHECK_PATTERNS) $(PATTERNS_SCRATCH)/chain/evr_chain_test.stil $(PATTERNS_NETLIST) --chain-test \
	  --scratch $(PATTERNS_SCRATCH)/chain

# PLANTED FAULTS
# Each run must end in a FAIL line with mismatches: one expected bit of an unload flipped, and the
# load data of chains 0 and 1 swapped.
define expect_pattern_rejection
	@mkdir -p $(PATTERNS_SCRATCH)
	@if $(CHECK_PATTERNS) $(PATTERNS_STIL) $(PATTERNS_NETLIST) --patterns $(PATTERNS_FAULT_RANGE) \
	  --fault-test $(1) --scratch $(PATTERNS_SCRATCH)/fault_$(1) > $(PATTERNS_SCRATCH)/fault_$(1).log 2>&1; then \
	  cat $(PATTERNS_SCRATCH)/fault_$(1).log; echo "check-patterns-fault: the planted $(1) passed"; exit 1; fi
	@cat $(PATTERNS_SCRATCH)/fault_$(1).log
	@grep -E '^FAIL patterns [0-9]+ of [0-9]+, [1-9][0-9]* mismatches' $(PATTERNS_SCRATCH)/fault_$(1).log > /dev/null || \
	  { echo "check-patterns-fault: the $(1) run failed for another reason"; exit 1; }
	@echo "check-patterns-fault: the planted $(1) was rejected"
endef

check-patterns-fault:
	$(call expect_pattern_rejection,flip)
	$(call expect_pattern_rejection,swap)

# The SRAM outputs are held unknown, as the generator reads them, the chain-test faults that the
# generator detects only from uniform power-up states start from a cleared state, and the faults that it
# classes by the test in order (scan enable faults) run serially from the chain test through the pattern
# that decides them, or through PATTERNS_SEQUENTIAL_LIMIT: a serial run of the whole set would take
# about 7.6 hours a fault in Icarus (46 cycles per second with six jobs at once, run 031), so a fault
# decided later that shows no mismatch by then stays undecided and the check fails.
PATTERNS_CLASS_TIMEOUT ?= 7200
PATTERNS_SEQUENTIAL_LIMIT ?= 50
check-fault-classes:
	$(PATTERNS_PYTHON) $(PATTERNS_ROOT)/scripts/check_fault_classes.py $(PATTERNS_FAULTS) $(PATTERNS_STIL) \
	  $(PATTERNS_NETLIST) --detected $(PATTERNS_SAMPLE) --undetected $(PATTERNS_SAMPLE) --seed $(PATTERNS_SEED) \
	  --jobs $(PATTERNS_JOBS) --macro-x --uniform $(dir $(PATTERNS_FAULTS))uniform.txt \
	  --sequential $(dir $(PATTERNS_FAULTS))sequential.txt --sequential-limit $(PATTERNS_SEQUENTIAL_LIMIT) \
	  --timeout $(PATTERNS_CLASS_TIMEOUT) \
	  --scratch $(PATTERNS_SCRATCH)/faults

# CORNER DELAYS
# SDF of the final layout at each corner, from the ECO's extracted parasitics.
PATTERNS_SDF_DIR ?= $(PATTERNS_SCRATCH)/sdf
PATTERNS_SDF_DB ?= $(PATTERNS_ROOT)/build/evr/eco/6_final.odb
PATTERNS_SDF_CORNER ?= slow
PATTERNS_SDF_RANGE ?= 0:0

patterns-sdf:
	@mkdir -p $(PATTERNS_SDF_DIR)
	for corner in slow fast; do \
	  PATTERN_SDF_CORNER=$$corner PATTERN_SDF_DB=$(PATTERNS_SDF_DB) \
	  PATTERN_SDF_SPEF=$(dir $(PATTERNS_SDF_DB))eco_$$corner.spef PATTERN_SDF_SDC=$(PATTERNS_ROOT)/constraints/shift.sdc \
	  PATTERN_SDF_OUT=$(PATTERNS_SDF_DIR)/evr_$$corner.sdf \
	  openroad -no_init -no_splash -threads 1 -exit $(PATTERNS_ROOT)/scripts/pattern_sdf.tcl \
	    > $(PATTERNS_SDF_DIR)/$$corner.log 2>&1 || { tail -n 20 $(PATTERNS_SDF_DIR)/$$corner.log; exit 1; }; \
	done

check-patterns-sdf:
	$(CHECK_PATTERNS) $(PATTERNS_STIL) $(PATTERNS_NETLIST) --patterns $(PATTERNS_SDF_RANGE) \
	  --sdf $(PATTERNS_SDF_DIR)/evr_$(PATTERNS_SDF_CORNER).sdf --scratch $(PATTERNS_SCRATCH)/sdf_$(PATTERNS_SDF_CORNER)
