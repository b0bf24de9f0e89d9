SHELL := /bin/bash
.DEFAULT_GOAL := help
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/evr.toml

include mk/flow.mk
include mk/backend.mk
include mk/model.mk
include mk/checks.mk
include mk/views.mk
include mk/formal.mk
include mk/atpg.mk
include mk/atpg_test.mk
include mk/patterns.mk

.PHONY: help bench function early model-test vectors ci signoff

help:
	@echo "make bench        lock, design and testbench runs on the RTL"
	@echo "make function     bench, mutants and coverage"
	@echo "make place        synthesis, floorplan, grid, scan and placement into build/evr"
	@echo "make early        signoff --early on the placed database"
	@echo "make model        the two Murphi protocol models (outside CI)"
	@echo "make formal       SymbiYosys proofs of the balancer's cancel signals and the ingress head word, and the"
	@echo "                  Yosys equivalence of release 1.1's RTL with release 1.0.1's with cancel1 at 0 (outside CI)"
	@echo "make formal-fault the proofs' planted failures, each of which must fail (outside CI)"
	@echo "make eco          the layout through routing and its two timing ECO rounds (build/evr/eco, the final layout)"
	@echo "make views        the hand-off views of the final layout"
	@echo "make atpg         stuck-at patterns of the final netlist into build/atpg and the views (evr.stil.gz)"
	@echo "make atpg-test    the pattern generator's own tests on a small circuit (in CI)"
	@echo "make check-patterns  the patterns through the final netlist in Icarus (PATTERNS_RANGE=FIRST:LAST)"
	@echo "make check-fault-classes  drawn faults forced in the netlist simulation against their classes"
	@echo "make signoff      the whole sign-off and the own checks on the final layout"
	@echo "make ci           what CI runs"

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j 8 --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/function

# REFERENCE MODEL
model-test:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model/test_evr_model.py

vectors:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) model/gen_cases.py --check

# EARLY SIGN-OFF ON THE PLACED DATABASE
early: place
	$(SIGNOFF) run $(CONFIG) --early build/evr/3_place.odb -j 8 --out build/signoff/early

# CI
ci:
	scripts/ci_steps.sh

# SIGN-OFF OF THE FINAL LAYOUT
# The timing ECO's copy in build/evr/eco is the final layout, and the layout's own synthesis of rtl/ is the
# netlist that sign-off's equivalence check compares it with.
FINAL := build/evr/eco

# Every own check runs even when the sign-off run fails, and the target fails if any of them did.
SIGNOFF_OUT := build/signoff/evr
SIGNOFF_CHECKS = "check-scan CHECK_SCAN_NETLIST=$(FINAL)/6_final.odb" \
  "check-bist CHECK_BIST_NETLIST=$(FINAL)/6_final.v" \
  "check-clock CHECK_SIGNOFF_RUN=$(SIGNOFF_OUT)" \
  "check-current-density CHECK_SIGNOFF_RUN=$(SIGNOFF_OUT)" \
  "check-views CHECK_SIGNOFF_RUN=$(SIGNOFF_OUT)" \
  "check-patterns PATTERNS_RANGE=$(SIGNOFF_PATTERNS) PATTERNS_NETLIST=$(FINAL)/6_final.v" \
  check-latency check-reset-x check-reset-handshake check-crossing check-floorplan

# The whole pattern set takes about 75 minutes on eight jobs, so make signoff runs the chain test and the
# first 63 capture patterns.
SIGNOFF_PATTERNS ?= 0:63

signoff: eco views atpg
	cp build/evr/1_2_yosys.v $(FINAL)/1_2_yosys.v
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -D layout=$(FINAL) -j 8 --out $(SIGNOFF_OUT) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status
