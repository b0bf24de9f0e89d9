# FORMAL PROOFS
FORMAL_SRC ?= formal
FORMAL_OUT ?= build/formal
FORMAL_RUN = $(abspath $(FORMAL_OUT))

# Run name is the .sby file and its task, joined by the first underscore
FORMAL_PASS := cancel_cover cancel_prove cancel_cover_rel11 cancel_prove_rel11 ingress_prove ingress_narrow
FORMAL_UNREACHED := cancel_cover_cancel1
FORMAL_FAULT := cancel_fault_head cancel_fault_fill cancel_fault_fill_ready cancel_fault_fill_rel11 ingress_fault

formal_file = $(firstword $(subst _, ,$(1)))
formal_task = $(patsubst $(call formal_file,$(1))_%,%,$(1))

# sby reports an unreached cover as FAIL (rc 2) with the list under "unreached cover statements".
# Only that list, with no reached cover and no failed assertion, is the expected outcome.
formal_check_pass = [ $$status -eq 0 ] && grep -q '^PASS 0' $$dir/status
formal_check_unreached = [ $$status -eq 2 ] && grep -q '^FAIL 2' $$dir/status \
  && grep -q 'summary: unreached cover statements:' $$dir/logfile.txt \
  && ! grep -q 'summary: *reached cover statement\|failed assertion\|ERROR' $$dir/logfile.txt
formal_check_fail = [ $$status -eq 2 ] && grep -q '^FAIL 2' $$dir/status \
  && grep -q 'summary: *failed assertion' $$dir/logfile.txt \
  && grep -q 'summary: counterexample trace' $$dir/logfile.txt

# The cancel proofs are of release 1.0.1's RTL, the one that still had cancel1 (build/base_rtl,
# made by mk/flow.mk), but for the *_rel11 tasks, which read release 1.1's RTL in rtl/; the ingress
# proofs read rtl/, whose ingress the ECO left alone.
define formal_rule
.PHONY: formal-$(1)
formal-$(1): $(if $(filter cancel,$(call formal_file,$(1))),$$(EVR_BASE_RTL_DIR)/.stamp)
	@mkdir -p $$(FORMAL_RUN)
	@dir=$$(FORMAL_RUN)/$(1); \
	cd $$(FORMAL_SRC) && sby -f -j 1 -d $$$$dir $(call formal_file,$(1)).sby $(call formal_task,$(1)) \
	  > $$(FORMAL_RUN)/$(1).log 2>&1; \
	status=$$$$?; \
	grep 'summary:\|DONE' $$(FORMAL_RUN)/$(1).log | sed 's/^SBY [0-9:]* \[[^]]*\] //'; \
	if $$(formal_check_$(2)); then \
	  echo "formal $(1): $(2) as expected"; \
	else \
	  echo "formal $(1): expected $(2), sby exit $$$$status"; exit 1; \
	fi
endef

$(foreach run,$(FORMAL_PASS),$(eval $(call formal_rule,$(run),pass)))
$(foreach run,$(FORMAL_UNREACHED),$(eval $(call formal_rule,$(run),unreached)))
$(foreach run,$(FORMAL_FAULT),$(eval $(call formal_rule,$(run),fail)))

.PHONY: formal formal-fault
formal: $(addprefix formal-,$(FORMAL_PASS) $(FORMAL_UNREACHED)) formal-equiv

formal-fault: $(addprefix formal-,$(FORMAL_FAULT)) formal-equiv-fault

# RTL EQUIVALENCE OF THE REMOVAL
# Release 1.0.1's RTL with the one line that assigns cancel1 replaced by 0 must equal release 1.1's RTL
# (formal/rtl_equiv.tcl). With cancel_prove (cancel1 is 0 in every reachable state) this makes the
# removal equivalent on every reachable state. The planted check compares the unmodified release 1.0.1
# RTL, where cancel1 is free, and must end in unproven pairs of the balancer, not in another error.
FORMAL_EQUIV = $(FORMAL_RUN)/equiv
formal_equiv_run = mkdir -p $(FORMAL_EQUIV) && cd $(FORMAL_EQUIV) && \
  EQUIV_GOLD=$(1) EQUIV_GATE=$(abspath rtl) yosys -q -l $(2).log -c $(abspath $(FORMAL_SRC))/rtl_equiv.tcl \
  > $(2).out 2>&1; status=$$?

$(FORMAL_EQUIV)/gold/.stamp: $(EVR_BASE_RTL_DIR)/.stamp
	@rm -rf $(@D) && mkdir -p $(@D)
	cp $(EVR_BASE_RTL_DIR)/*.sv $(@D)/
	@test $$(grep -c '^  assign cancel1 = ' $(@D)/evr_balancer.sv) -eq 1 || \
	  { echo "formal-equiv: expected one assignment of cancel1 in release 1.0.1's balancer"; exit 1; }
	sed -i "s/^  assign cancel1 = .*;$$/  assign cancel1 = 1'b0;/" $(@D)/evr_balancer.sv
	@test $$(grep -c "^  assign cancel1 = 1'b0;$$" $(@D)/evr_balancer.sv) -eq 1
	@touch $@

.PHONY: formal-equiv formal-equiv-fault
formal-equiv: $(FORMAL_EQUIV)/gold/.stamp
	@$(call formal_equiv_run,$(FORMAL_EQUIV)/gold,equiv); \
	grep 'are proven and' $(FORMAL_EQUIV)/equiv.log; \
	if [ $$status -eq 0 ] && grep -q 'Equivalence successfully proven' $(FORMAL_EQUIV)/equiv.log \
	   && grep -q ' are proven and 0 are unproven' $(FORMAL_EQUIV)/equiv.log; then \
	  echo "formal equiv: release 1.1's RTL equals release 1.0.1's with cancel1 held at 0"; \
	else \
	  echo "formal equiv: not proven, yosys exit $$status (see $(FORMAL_EQUIV)/equiv.log)"; exit 1; \
	fi

formal-equiv-fault: $(EVR_BASE_RTL_DIR)/.stamp
	@$(call formal_equiv_run,$(EVR_BASE_RTL_DIR),equiv_fault); \
	grep 'are proven and' $(FORMAL_EQUIV)/equiv_fault.log; \
	if [ $$status -ne 0 ] && grep -q "unproven \$$equiv cells in 'equiv_status -assert'" $(FORMAL_EQUIV)/equiv_fault.log \
	   && grep -q 'Unproven .*u_balancer\.pending_gold' $(FORMAL_EQUIV)/equiv_fault.log; then \
	  echo "formal equiv_fault: release 1.0.1's RTL with cancel1 free is not proven equal, as expected"; \
	else \
	  echo "formal equiv_fault: expected unproven balancer pairs, yosys exit $$status"; exit 1; \
	fi
