# the hand-off's standalone constraints against the project's own, on every level, revision and
# mode at the slow and fast corners, and the comparison on its failing input

handoff_check_dir := build/handoff/check
check_handoff_sdc = python3 scripts/handoff/check_sdc.py

# each revision in a folder of its own; eco1 has only its top, on the final partitions' views
handoff_check_levels = $(if $(filter eco1,$(1)),naartjie_tl1,$(LAYOUT_LEVELS))
handoff_check_out = $(handoff_check_dir)$(if $(filter-out base,$(1)),-$(1))

define handoff_check_rules
check-handoff-sdc-$(1): $(foreach level,$(call handoff_check_levels,$(1)),handoff-$(level)-$(1))
	$(check_handoff_sdc) --levels $(call handoff_check_levels,$(1)) --revisions $(1) --out $(call handoff_check_out,$(1))

.PHONY: check-handoff-sdc-$(1)
endef

$(foreach revision,$(HANDOFF_REVISIONS) eco1,$(eval $(call handoff_check_rules,$(revision))))

check-handoff-sdc: $(foreach revision,$(HANDOFF_REVISIONS) eco1,check-handoff-sdc-$(revision))

# the bank's functional constraints at SS with the reset's input delay at 756 ps, 50.4 ps later, must fail
handoff_case := tests/cases/handoff_port_delay.sed
handoff_case_sdc := build/handoff/tl1_bank-base/tl1_bank.func.slow.sdc
handoff_case_dir := $(handoff_check_dir)/cases

check-handoff-sdc-fails: $(handoff_case_sdc)
	@rm -rf $(handoff_case_dir)
	@mkdir -p $(handoff_case_dir)
	@sed -f $(handoff_case) $(handoff_case_sdc) > $(handoff_case_dir)/late_reset.sdc
	@if cmp -s $(handoff_case_sdc) $(handoff_case_dir)/late_reset.sdc; then \
	  echo "$(handoff_case) changed nothing in $(handoff_case_sdc)"; exit 1; fi
	@$(check_handoff_sdc) --standalone tl1_bank-base-func-SS=$(handoff_case_dir)/late_reset.sdc \
	  --out $(handoff_case_dir) > $(handoff_case_dir)/check.log; status=$$?; \
	  grep '^FAIL' $(handoff_case_dir)/check.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL tl1_bank-base-func-SS: constraints as read differ in 1 lines, first: set_input_delay 756\.0.*-max .*rst_n' $(handoff_case_dir)/check.log \
	    && grep -q '^FAIL check_handoff_sdc: 1 of 1 cases' $(handoff_case_dir)/check.log; then \
	    echo "the comparison failed the constraints with the reset 50 ps later, as it must"; \
	  else echo "the comparison did not fail the constraints with the reset 50 ps later"; exit 1; fi

.PHONY: check-handoff-sdc check-handoff-sdc-fails
