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
formal: $(addprefix formal-,$(FORMAL_PASS) $(FORMAL_UNREACHED))

formal-fault: $(addprefix formal-,$(FORMAL_FAULT))
