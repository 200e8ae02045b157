# the hand-off's standalone constraints against the project's own, on every level, revision and
# mode at the slow and fast corners, as make handoff left them, and the comparison on its failing
# input

handoff_check_dir := build/handoff/check
check_handoff_sdc = python3 scripts/handoff/check_sdc.py

check-handoff-sdc:
	$(check_handoff_sdc) --out $(handoff_check_dir)
	$(check_handoff_sdc) --levels naartjie_tl1 --revisions eco1 --out $(handoff_check_dir)-eco1
	$(check_handoff_sdc) --revisions 950 --out $(handoff_check_dir)-950

# the bank's functional constraints at SS with the reset's input delay 50 ps later must fail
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
	  if [ $$status -eq 1 ] && grep -q '^FAIL tl1_bank-base-func-SS: constraints as read differ in 1 lines, first: set_input_delay 520\.4.*-max .*rst_n' $(handoff_case_dir)/check.log \
	    && grep -q '^FAIL check_handoff_sdc: 1 of 1 cases' $(handoff_case_dir)/check.log; then \
	    echo "the comparison failed the constraints with the reset 50 ps later, as it must"; \
	  else echo "the comparison did not fail the constraints with the reset 50 ps later"; exit 1; fi

.PHONY: check-handoff-sdc check-handoff-sdc-fails
