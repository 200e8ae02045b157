# Naartjie-TL1: synthesis, equivalence, sign-off checks and the project's own checks

all: synth

include tools/synth.mk
-include tools/layout.mk
-include tools/handoff.mk
include tools/checks.mk
include tools/power.mk
include scripts/flat_timing/rules.mk
include scripts/handoff/rules.mk
include eco/rules.mk
include stepping/rules.mk
include tools/stepping.mk
include scripts/eco/rules.mk

SIGNOFF ?= signoff

netlist = build/$(1)-$(2)/synth/synth.v

# the sign-off configuration of a level and revision, and the command's variables for it; the top
# also names its partitions' revision, and a speed grade has a configuration of its own
signoff_config = signoff/$(1)$(if $(filter $(GRADES),$(2)),-$(2)).toml
signoff_defines = $(if $(filter $(GRADES),$(2)),,-D variant=$(2)$(if $(filter naartjie_tl1,$(1)), -D partitions=$(2)))

# a run passes only with the verdict SIGNOFF PASS: a run whose failures are all on the pending list
# ends SIGNOFF OPEN with exit 0, and counts as failed here; arguments: the run's name, then the
# command's arguments. Where make gives SIGNOFF_CORES, the run uses that many cores.
signoff_pass = mkdir -p build/signoff && { $(SIGNOFF) run $(2) $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES)) > build/signoff/$(1).log 2>&1; \
  tail -n 3 build/signoff/$(1).log; tail -n 1 build/signoff/$(1).log | grep -q '^SIGNOFF PASS '; }
netlists := $(foreach level,$(LEVELS),$(foreach revision,$(REVISIONS) $(GRADES),$(call netlist,$(level),$(revision))))

# protocol models
model:
	$(MAKE) -C model

# the testbench on the RTL, both revisions
bench:
	$(SIGNOFF) run signoff/naartjie_tl1.toml --only lock,design,bench
	$(SIGNOFF) run signoff/naartjie_tl1.toml --only lock,design,bench -D variant=final -D partitions=final

# the bench, its line and branch coverage, and its mutants, both revisions
bench-mutants:
	$(SIGNOFF) run signoff/naartjie_tl1.toml --only lock,design,bench,coverage,mutants
	$(SIGNOFF) run signoff/naartjie_tl1.toml --only lock,design,bench,coverage,mutants -D variant=final -D partitions=final

# the 950 MHz grade's RTL: the bench, coverage and mutants
bench-950:
	$(SIGNOFF) run signoff/naartjie_tl1-950.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench/naartjie_tl1-950

# constraints of every mode held to the limits, on the placed design where the layout
# include names it in EARLY_INPUT_LEVEL_REVISION, else on the synthesized netlist
early_input = $(or $(EARLY_INPUT_$(1)_$(2)),$(call netlist,$(1),$(2)))

define early_rules
early-$(1)-$(2): $(call early_input,$(1),$(2))
	$(SIGNOFF) run $(call signoff_config,$(1),$(2)) --early $(call early_input,$(1),$(2)) $(call signoff_defines,$(1),$(2))

.PHONY: early-$(1)-$(2)
endef

$(foreach level,$(LEVELS),$(foreach revision,$(REVISIONS) $(GRADES),$(eval $(call early_rules,$(level),$(revision)))))

early: $(foreach level,$(LEVELS),$(foreach revision,$(REVISIONS) $(GRADES),early-$(level)-$(revision)))

# CI places only the base bank, so every other level and revision is judged on its netlist
ci_early_input = $(if $(filter tl1_bank-base,$(1)-$(2)),$(call early_input,$(1),$(2)),$(call netlist,$(1),$(2)))

define ci_early_rules
ci-early-$(1)-$(2): $(call ci_early_input,$(1),$(2))
	$(SIGNOFF) run $(call signoff_config,$(1),$(2)) --early $(call ci_early_input,$(1),$(2)) $(call signoff_defines,$(1),$(2))

.PHONY: ci-early-$(1)-$(2)
endef

$(foreach level,$(LEVELS),$(foreach revision,$(REVISIONS) $(GRADES),$(eval $(call ci_early_rules,$(level),$(revision)))))

ci-early: $(foreach level,$(LEVELS),$(foreach revision,$(REVISIONS) $(GRADES),ci-early-$(level)-$(revision)))

# own checks: SLVT share and cell counts of every synthesized netlist
check-slvt: $(netlists)
	status=0; for netlist in $(netlists); do python3 scripts/slvt_share.py $$netlist || status=1; done; exit $$status

routed_netlists = $(foreach level,$(LEVELS),build/$(level)-$(1)/layout/final.v)

define slvt_routed_rules
check-slvt-routed-$(1): $(call routed_netlists,$(1))
	status=0; for netlist in $(call routed_netlists,$(1)); do python3 scripts/slvt_share.py $$$$netlist || status=1; done; exit $$$$status

.PHONY: check-slvt-routed-$(1)
endef

$(foreach revision,$(REVISIONS) $(GRADES),$(eval $(call slvt_routed_rules,$(revision))))

check-slvt-routed: check-slvt-routed-base

check-cells: $(netlists)
	status=0; $(foreach level,$(LEVELS),$(foreach revision,$(REVISIONS),python3 scripts/cell_count.py --level $(level) --revision $(revision) $(call netlist,$(level),$(revision)) || status=1;)) exit $$status

# each own check fails on its bad input
check-cases:
	! python3 scripts/slvt_share.py tests/cases/slvt_heavy.v
	python3 scripts/cell_count.py --level tl1_bank --revision base tests/cases/bank_short.v | grep '^FAIL cell_count'
	python3 scripts/check_floorplan.py --level tl1_bank --revision final --def tests/cases/floorplan_spare_bank.def \
	  --area tests/cases/floorplan_spare_bank.area.tcl --plan tests/cases/floorplan_bad_bank.plan.tcl \
	  | grep -F 'FAIL utilization:netlist: 56.01% after scan with spares (55.97% without), at most 56.0% wanted'
	test "$$(python3 scripts/check_floorplan.py --level tl1_bank --revision final --def tests/cases/floorplan_spare_used_bank.def \
	  --area tests/cases/floorplan_spare_bank.area.tcl | grep -c -F -e 'note spares:used spare_c001_nand2x1_0 NAND2x1_ASAP7_75t_R drives head_next' \
	  -e 'FAIL scan:coverage: 3 of 4 scan flip-flops on the chains')" = 2
	python3 scripts/ir_split.py --run tests/cases/ir_split_missing_via --net VDD \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef 2>&1 >/dev/null \
	  | grep -F 'via cuts that match no resistor: none, and resistors without a value: V7 1 (first at 14.000 10.000)'

# what CI runs on every landing, before the layout steps and the early sign-off; the patched bench of
# eco1 and the benches of the 950 MHz grade and of the low-power stepping lp too
ci: bench-mutants bench-eco1 bench-950 bench-lp synth-tl1_bank-base synth-tl1_bank-final equiv-tl1_bank-base equiv-tl1_bank-final

# the project's test command: CI's checks, the bank placed and held to its floorplan, every
# level's constraints judged early, and the own checks' failing cases, three side by side. The
# placed bank's equivalence comes last, since its makes of their own redo the bank's layout stamps
# and empty its equivalence folder.
check:
	$(MAKE) --no-print-directory --jobs=3 --output-sync=target LAYOUT_THREADS=8 ci ci-layout ci-early check-cases
	$(MAKE) --no-print-directory LAYOUT_THREADS=8 ci-placed-equiv

# the last netlist of CI's layout steps, scan flip-flops and all, against the RTL
ci-placed-equiv:
	$(MAKE) place-tl1_bank-base
	$(MAKE) placed-netlist-tl1_bank-base
	$(MAKE) equiv-tl1_bank-base NETLIST=build/checks/netlists/tl1_bank-base.v

.PHONY: all model bench bench-mutants bench-950 early ci-early check-slvt check-slvt-routed check-cells check-cases ci check ci-placed-equiv

# sign-off of every revision: every level from a clean checkout to GDS, the sign-off command on
# each with its rows in runs/signoff.csv (partitions first, since the top's run reads their
# reports), the project's own checks on each revision's routed layouts, the pin checks, the
# hand-off views and their constraints, the static drop of each top split by layer, and each own
# check's failing case. Every step runs whatever an earlier one gave, and a step whose inputs could
# not be built does not run. A step that passes is listed in build/signoff.passed, every other one
# in build/signoff.failed, and make fails at the end if any is.
SIGNOFF_FLAGS ?= --record
signoff_failed := build/signoff.failed
signoff_passed := build/signoff.passed

# steps side by side, and the cores of each sign-off run among them. Three runs fit in the
# machine's 47 GB: a whole run of the top on 5 cores peaked at 10.3 GB, and on all 15 cores a top's
# peaked at 13.6 GB and a partition's at 11.7 GB. The layouts keep 8 threads, since the released
# netlists and DEFs were made with 8 and must stay byte for byte the same.
SIGNOFF_JOBS ?= 3
signoff_job_cores = $(shell echo $$(( $$(nproc) / $(SIGNOFF_JOBS) )))

# a step and the line that lists it as failed; a sign-off run lists its own pass, and an own check
# is made by a step of its own that lists it once the check has passed
signoff_steps :=

define signoff_listed
signoff_steps += $(1)
signoff_text_$(1) := $(2)
endef

define signoff_check
$(call signoff_listed,$(1),$(2))
signoff-step-$(1): $(1)
	@echo '$(1)' >> $(signoff_passed)

.PHONY: signoff-step-$(1)
endef

signoff_run = $(call signoff_pass,$(1),$(2) $(SIGNOFF_FLAGS)) && echo '$(3)' >> $(signoff_passed) || true

define signoff_level_rules
signoff-$(1)-$(2): layout-$(1)-$(2) $(if $(filter naartjie_tl1,$(1)),,views-$(1)-$(2))
	$(call signoff_run,$(1)-$(2),$(call signoff_config,$(1),$(2)) $(call signoff_defines,$(1),$(2)),signoff-$(1)-$(2))

$(call signoff_listed,signoff-$(1)-$(2),sign-off of $(1)-$(2))
.PHONY: signoff-$(1)-$(2)
endef

$(foreach level,$(LEVELS),$(foreach revision,$(REVISIONS) $(GRADES),$(eval $(call signoff_level_rules,$(level),$(revision)))))
$(foreach revision,$(REVISIONS) $(GRADES),$(eval signoff-naartjie_tl1-$(revision): | signoff-tl1_bank-$(revision) signoff-tl1_hub-$(revision)))

# the metal revision eco1 of the top, on the final partitions, with the frozen final top as the
# start of its sign-off run; its pin check and the comparison of its masks are against the final top
eco_defines := -D variant=eco1 -D partitions=final
eco_layout := build/naartjie_tl1-eco1/layout
eco_frozen_layers := --free M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

signoff-eco1: signoff-naartjie_tl1-final layout-naartjie_tl1-eco1 eco1-sources build/naartjie_tl1-eco1/synth/synth.v
	$(call signoff_run,naartjie_tl1-eco1,signoff/naartjie_tl1-eco1.toml $(eco_defines),signoff-eco1)

$(eval $(call signoff_listed,signoff-eco1,sign-off of naartjie_tl1-eco1))

check-slvt-routed-eco1: $(eco_layout)/final.v
	python3 scripts/slvt_share.py $<

# the spares that the change used are found by their place in the frozen final top
check-floorplan-naartjie_tl1-eco1: $(eco_layout)/final.def build/naartjie_tl1-final/layout/final.def
	python3 scripts/check_floorplan.py --level naartjie_tl1 --revision final --def $< --start build/naartjie_tl1-final/layout/final.def

flat-timing-eco1: $(eco_layout)/final.v $(eco_layout)/final.spef $(call flat_timing_inputs,final)
	$(flat_timing) --revision final --top-netlist $(eco_layout)/final.v --spef naartjie_tl1=$(eco_layout)/final.spef \
	  --out $(flat_timing_dir)-eco1

pin-check-eco1: build/naartjie_tl1-final/layout/final.def $(eco_layout)/final.def
	python3 scripts/pin_check.py $^

check-masks-eco1: build/naartjie_tl1-final/layout/final.gds $(eco_layout)/final.gds
	$(ECO_PYTHON) scripts/eco/compare_layers.py $^ $(eco_frozen_layers)

.PHONY: signoff-eco1 check-slvt-routed-eco1 check-floorplan-naartjie_tl1-eco1 flat-timing-eco1 pin-check-eco1 check-masks-eco1

# the pin check of a revision against the one whose outlines and pins it keeps: every level's
# routed DEF, supply pins included, and each partition's abstract. The final revision keeps the
# base revision's, the speed grades and the low-power stepping the final revision's, and eco1 the
# final top's, which its own rule above compares.
final_pin_revisions := $(GRADES) lp
pin_reference_final := base
pin_reference_eco1 := final
$(foreach revision,$(final_pin_revisions),$(eval pin_reference_$(revision) := final))
pin_pairs = $(foreach level,$(LEVELS),build/$(level)-$(pin_reference_$(1))/layout/final.def:build/$(level)-$(1)/layout/final.def) \
  $(foreach level,tl1_bank tl1_hub,build/$(level)-$(pin_reference_$(1))/layout/$(level).lef:build/$(level)-$(1)/layout/$(level).lef)

define pin_check_rules
pin-check-$(1): $(foreach pair,$(call pin_pairs,$(1)),$(subst :, ,$(pair)))
	@status=0; for pair in $(call pin_pairs,$(1)); do \
	  python3 scripts/pin_check.py $$$${pair%%:*} $$$${pair#*:} || status=1; done; exit $$$$status

.PHONY: pin-check-$(1)
endef

$(foreach revision,final $(final_pin_revisions),$(eval $(call pin_check_rules,$(revision))))

# the static drop of each top's sign-off run split by layer, in build/ir_split for the integration
# notes; make signoff splits each run once it has ended
ir_split_dir := build/ir_split
signoff_tops := $(REVISIONS) $(GRADES) eco1
top_run = $(if $(filter eco1,$(1)),signoff-eco1,signoff-naartjie_tl1-$(1))

define ir_split
	@mkdir -p $(ir_split_dir)
	@python3 scripts/ir_split.py --run build/signoff/naartjie_tl1-$(1) > $(ir_split_dir)/naartjie_tl1-$(1).txt
	@grep -E '^(VDD|VSS):|worst drop' $(ir_split_dir)/naartjie_tl1-$(1).txt
endef

define ir_split_rules
ir-split-$(1):
	$(call ir_split,$(1))

signoff-ir-split-$(1): $(call top_run,$(1))
	$(call ir_split,$(1))
	@echo 'signoff-ir-split-$(1)' >> $(signoff_passed)

$(call signoff_listed,signoff-ir-split-$(1),static drop split of naartjie_tl1-$(1))
.PHONY: ir-split-$(1) signoff-ir-split-$(1)
endef

$(foreach top,$(signoff_tops),$(eval $(call ir_split_rules,$(top))))

# the own checks of a revision's routed layouts, its pin check, and its hand-off views with their
# constraints; eco1 has only a top of its own, and its masks are compared with the final top's
revision_levels = $(if $(filter eco1,$(1)),naartjie_tl1,$(LEVELS))

define own_check_rules
$(eval $(call signoff_check,fourstate-$(1),four-state run of $(1)))
$(eval $(call signoff_check,scan-shift-routed-naartjie_tl1-$(1),scan shift of the routed $(1) netlists))
$(foreach level,$(call revision_levels,$(1)),$(eval $(call signoff_check,check-floorplan-$(level)-$(1),floorplan check of $(level)-$(1))))
$(eval $(call signoff_check,check-slvt-routed-$(1),SLVT share of the routed $(1) netlists))
$(eval $(call signoff_check,flat-timing-$(1),flat timing of $(1)))
$(if $(pin_reference_$(1)),$(eval $(call signoff_check,pin-check-$(1),pin check of $(1) against $(pin_reference_$(1)))))
$(if $(filter eco1,$(1)),$(eval $(call signoff_check,check-masks-eco1,masks of eco1 against the final top)))
$(if $(filter lp,$(1)),$(eval $(call signoff_check,gated-sram-lp,bench of lp's gated SRAM wrappers)))
$(foreach level,$(call revision_levels,$(1)),$(eval $(call signoff_check,handoff-$(level)-$(1),hand-off views of $(level)-$(1))))
$(eval $(call signoff_check,check-handoff-sdc-$(1),hand-off constraints of $(1) against the flow's))

own-checks-$(1): $(addprefix signoff-step-,fourstate-$(1) scan-shift-routed-naartjie_tl1-$(1) \
  $(foreach level,$(call revision_levels,$(1)),check-floorplan-$(level)-$(1)) check-slvt-routed-$(1) flat-timing-$(1) \
  $(if $(pin_reference_$(1)),pin-check-$(1)) $(if $(filter eco1,$(1)),check-masks-eco1) $(if $(filter lp,$(1)),gated-sram-lp))

handoff-steps-$(1): $(addprefix signoff-step-,$(foreach level,$(call revision_levels,$(1)),handoff-$(level)-$(1)) check-handoff-sdc-$(1))

.PHONY: own-checks-$(1) handoff-steps-$(1)
endef

$(foreach revision,$(signoff_tops),$(eval $(call own_check_rules,$(revision))))

# a revision's sign-off runs, then its own checks, hand-off and split drop
define signoff_revision_rules
signoff-$(1): $(if $(filter eco1,$(1)),,signoff-tl1_bank-$(1) signoff-tl1_hub-$(1)) $(call top_run,$(1)) \
  own-checks-$(1) handoff-steps-$(1) signoff-ir-split-$(1)

.PHONY: signoff-$(1)
endef

$(foreach revision,$(filter-out eco1,$(signoff_tops)),$(eval $(call signoff_revision_rules,$(revision))))

# the checks of every revision together, and each own check on its failing input
$(eval $(call signoff_check,check-slvt,SLVT share of the synthesized netlists))
signoff_cases := check-own-cases check-floorplan-fails check-cases flat-timing-fails check-handoff-sdc-fails check-eco-compare-fails \
  check-stepping-cases check-idle-power-case
$(foreach case,$(signoff_cases),$(eval $(call signoff_check,$(case),failing case of $(case))))

own-cases: $(addprefix signoff-step-,$(signoff_cases))

# idle power of the final revision and lp at every level, read with each level's sign-off run
$(foreach revision,$(power_revisions),$(eval $(call signoff_check,idle-power-$(revision),idle power of $(revision))))
$(eval $(call signoff_check,idle-power-compare,idle power of final against lp))
signoff-step-idle-power-compare: | $(foreach revision,$(power_revisions),signoff-step-idle-power-$(revision))

# under make signoff the power runs and the power case wait for the sign-off runs that they read
ifneq (,$(SIGNOFF_CORES))
$(foreach level,$(power_levels),$(foreach revision,$(power_revisions),\
  $(eval $(power_dir)/$(level)-$(revision)/summary.json: | signoff-$(level)-$(revision))))
check-idle-power-case: | signoff-tl1_bank-final
endif

# the order in which make starts the steps, as far as their inputs allow: the partitions of every
# revision, the tops with eco1 right after the final top, whose run it follows, the failing cases,
# whose flat timing takes three runs one after another, then the own checks, hand-off views and
# split drops; the final revision comes first, since eco1 waits for it
signoff_order := final $(filter-out final,$(REVISIONS)) $(GRADES)

signoff-steps: $(foreach revision,$(signoff_order),signoff-tl1_bank-$(revision) signoff-tl1_hub-$(revision)) \
  $(foreach revision,$(signoff_order),signoff-naartjie_tl1-$(revision) $(if $(filter final,$(revision)),signoff-eco1)) \
  own-cases $(foreach revision,$(signoff_order) eco1,own-checks-$(revision) handoff-steps-$(revision) signoff-ir-split-$(revision)) \
  signoff-step-check-slvt signoff-step-idle-power-compare

# a step that failed, or was not made since its inputs failed, is missing from the passed list, and
# every missing step is listed as failed
signoff:
	@mkdir -p build
	@rm -f $(signoff_failed) $(signoff_passed)
	@touch $(signoff_passed)
	@$(MAKE) --no-print-directory --keep-going --jobs=$(SIGNOFF_JOBS) --output-sync=target \
	  LAYOUT_THREADS=8 SIGNOFF_CORES=$(signoff_job_cores) signoff-steps || true
	@$(foreach step,$(signoff_steps),grep -qx '$(step)' $(signoff_passed) || echo "$(signoff_text_$(step))" >> $(signoff_failed);) true
	@if [ -s $(signoff_failed) ]; then echo "failed:"; cat $(signoff_failed); exit 1; fi
	@echo "make signoff: every sign-off run and own check passed"

.PHONY: signoff signoff-steps own-cases

# the release runs: every level of every revision and eco1 held to the release bars and to the
# figures that make signoff recorded in runs/signoff.csv, side by side as in make signoff; a
# release run writes where the sign-off run of its level does, so the top's waits for its
# partitions', whose reports it reads
release_failed := build/release.failed
release_passed := build/release.passed
release_steps := $(foreach revision,$(signoff_order),release-tl1_bank-$(revision) release-tl1_hub-$(revision)) \
  $(foreach revision,$(signoff_order),release-naartjie_tl1-$(revision) $(if $(filter final,$(revision)),release-eco1))

release_run = $(call signoff_pass,$(1).release,$(2) --release) && echo '$(3)' >> $(release_passed) || true

define release_level_rules
release-$(1)-$(2): layout-$(1)-$(2) $(if $(filter naartjie_tl1,$(1)),,views-$(1)-$(2))
	$(call release_run,$(1)-$(2),$(call signoff_config,$(1),$(2)) $(call signoff_defines,$(1),$(2)),release-$(1)-$(2))

.PHONY: release-$(1)-$(2)
endef

$(foreach level,$(LEVELS),$(foreach revision,$(REVISIONS) $(GRADES),$(eval $(call release_level_rules,$(level),$(revision)))))
$(foreach revision,$(REVISIONS) $(GRADES),$(eval release-naartjie_tl1-$(revision): | release-tl1_bank-$(revision) release-tl1_hub-$(revision)))

release-eco1: layout-naartjie_tl1-eco1 eco1-sources build/naartjie_tl1-eco1/synth/synth.v | release-tl1_bank-final release-tl1_hub-final
	$(call release_run,naartjie_tl1-eco1,signoff/naartjie_tl1-eco1.toml $(eco_defines),release-eco1)

release-steps: $(release_steps)

release:
	@mkdir -p build
	@rm -f $(release_failed) $(release_passed)
	@touch $(release_passed)
	@$(MAKE) --no-print-directory --keep-going --jobs=$(SIGNOFF_JOBS) --output-sync=target \
	  LAYOUT_THREADS=8 SIGNOFF_CORES=$(signoff_job_cores) release-steps || true
	@$(foreach step,$(release_steps),grep -qx '$(step)' $(release_passed) || echo "release run of $(step:release-%=%)" >> $(release_failed);) true
	@if [ -s $(release_failed) ]; then echo "failed:"; cat $(release_failed); exit 1; fi
	@echo "make release: every level of every revision and eco1 passed the release bars"

.PHONY: release release-steps release-eco1
