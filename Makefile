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
# command's arguments
signoff_pass = mkdir -p build/signoff && { $(SIGNOFF) run $(2) > build/signoff/$(1).log 2>&1; tail -n 3 build/signoff/$(1).log; \
  tail -n 1 build/signoff/$(1).log | grep -q '^SIGNOFF PASS '; }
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
# eco1 and the bench of the 950 MHz grade too
ci: bench-mutants bench-eco1 bench-950 synth-tl1_bank-base synth-tl1_bank-final equiv-tl1_bank-base equiv-tl1_bank-final

# the project's test command: CI's checks, the bank placed and held to its floorplan, every
# level's constraints judged early, and the own checks' failing cases
check: ci ci-layout ci-placed-equiv ci-early check-cases

# the last netlist of CI's layout steps, scan flip-flops and all, against the RTL
ci-placed-equiv:
	$(MAKE) place-tl1_bank-base
	$(MAKE) placed-netlist-tl1_bank-base
	$(MAKE) equiv-tl1_bank-base NETLIST=build/checks/netlists/tl1_bank-base.v

.PHONY: all model bench bench-mutants bench-950 early ci-early check-slvt check-slvt-routed check-cells check-cases ci check ci-placed-equiv

# sign-off of both revisions: every level from a clean checkout to GDS, the sign-off command on
# each (partitions first, since the top's run reads their reports), then the project's own checks
# on each revision's routed layouts, the pin check of the final revision against the base, and
# each own check's failing case; every step runs whatever an earlier one gave, each failure is
# listed in build/signoff.failed, and make fails at the end if any is
SIGNOFF_FLAGS ?= --record
signoff_failed := build/signoff.failed

define signoff_level_rules
signoff-$(1)-$(2): layout-$(1)-$(2) $(if $(filter naartjie_tl1,$(1)),,views-$(1)-$(2))
	$(call signoff_pass,$(1)-$(2),$(call signoff_config,$(1),$(2)) $(call signoff_defines,$(1),$(2)) $(SIGNOFF_FLAGS)) \
	  || echo "sign-off of $(1)-$(2)" >> $(signoff_failed)

.PHONY: signoff-$(1)-$(2)
endef

define signoff_revision_rules
signoff-naartjie_tl1-$(1): | signoff-tl1_bank-$(1) signoff-tl1_hub-$(1)

own-checks-$(1): signoff-naartjie_tl1-$(1)
	$(MAKE) fourstate-$(1) || echo "four-state run of $(1)" >> $(signoff_failed)
	$(MAKE) scan-shift-routed-naartjie_tl1-$(1) || echo "scan shift of the routed $(1) netlists" >> $(signoff_failed)
	$(MAKE) $(foreach level,$(LEVELS),check-floorplan-$(level)-$(1)) || echo "floorplan check of $(1)" >> $(signoff_failed)
	$(MAKE) check-slvt-routed-$(1) || echo "SLVT share of the routed $(1) netlists" >> $(signoff_failed)
	$(MAKE) flat-timing-$(1) || echo "flat timing of $(1)" >> $(signoff_failed)

signoff-$(1): signoff-tl1_bank-$(1) signoff-tl1_hub-$(1) signoff-naartjie_tl1-$(1) own-checks-$(1)

.PHONY: signoff-$(1) own-checks-$(1)
endef

$(foreach level,$(LEVELS),$(foreach revision,$(REVISIONS) $(GRADES),$(eval $(call signoff_level_rules,$(level),$(revision)))))
$(foreach revision,$(REVISIONS) $(GRADES),$(eval $(call signoff_revision_rules,$(revision))))

# the metal revision eco1 of the top, on the final partitions: its sign-off run, with the frozen
# final top as its start, then its own checks, the pin check against the final top and the
# comparison of its masks with the final top's
eco_defines := -D variant=eco1 -D partitions=final
eco_layout := build/naartjie_tl1-eco1/layout
eco_frozen_layers := --free M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

signoff-eco1: signoff-naartjie_tl1-final layout-naartjie_tl1-eco1 eco1-sources build/naartjie_tl1-eco1/synth/synth.v
	$(call signoff_pass,naartjie_tl1-eco1,signoff/naartjie_tl1-eco1.toml $(eco_defines) $(SIGNOFF_FLAGS)) \
	  || echo "sign-off of naartjie_tl1-eco1" >> $(signoff_failed)

check-slvt-routed-eco1: $(eco_layout)/final.v
	python3 scripts/slvt_share.py $<

check-floorplan-naartjie_tl1-eco1: $(eco_layout)/final.def
	python3 scripts/check_floorplan.py --level naartjie_tl1 --revision final --def $<

flat-timing-eco1: $(eco_layout)/final.v $(eco_layout)/final.spef
	$(flat_timing) --revision final --top-netlist $(eco_layout)/final.v --spef naartjie_tl1=$(eco_layout)/final.spef \
	  --out $(flat_timing_dir)-eco1

pin-check-eco1: $(eco_layout)/final.def
	python3 scripts/pin_check.py build/naartjie_tl1-final/layout/final.def $<

check-masks-eco1: $(eco_layout)/final.gds
	$(ECO_PYTHON) scripts/eco/compare_layers.py build/naartjie_tl1-final/layout/final.gds $< $(eco_frozen_layers)

own-checks-eco1: signoff-eco1
	$(MAKE) fourstate-eco1 || echo "four-state run of eco1" >> $(signoff_failed)
	$(MAKE) scan-shift-routed-naartjie_tl1-eco1 || echo "scan shift of the routed eco1 netlists" >> $(signoff_failed)
	$(MAKE) check-floorplan-naartjie_tl1-eco1 || echo "floorplan check of eco1" >> $(signoff_failed)
	$(MAKE) check-slvt-routed-eco1 || echo "SLVT share of the routed eco1 netlist" >> $(signoff_failed)
	$(MAKE) flat-timing-eco1 || echo "flat timing of eco1" >> $(signoff_failed)
	$(MAKE) pin-check-eco1 || echo "pin check of eco1 against the final top" >> $(signoff_failed)
	$(MAKE) check-masks-eco1 || echo "masks of eco1 against the final top" >> $(signoff_failed)

.PHONY: signoff-eco1 check-slvt-routed-eco1 check-floorplan-naartjie_tl1-eco1 flat-timing-eco1 pin-check-eco1 \
  check-masks-eco1 own-checks-eco1

# the 950 MHz grade: its own checks, and the pin check of every level, supply pins included, and of
# each partition's abstract against the final revision's
grade_pin_pairs = $(foreach level,$(LEVELS),build/$(level)-final/layout/final.def:build/$(level)-$(1)/layout/final.def) \
  $(foreach level,tl1_bank tl1_hub,build/$(level)-final/layout/$(level).lef:build/$(level)-$(1)/layout/$(level).lef)

define grade_rules
pin-check-$(1): $(foreach pair,$(call grade_pin_pairs,$(1)),$(subst :, ,$(pair)))
	@status=0; for pair in $(call grade_pin_pairs,$(1)); do \
	  python3 scripts/pin_check.py $$$${pair%%:*} $$$${pair#*:} || status=1; done; exit $$$$status

own-checks-$(1)-grade: own-checks-$(1)
	$$(MAKE) pin-check-$(1) || echo "pin check of $(1) against the final revision" >> $(signoff_failed)

.PHONY: pin-check-$(1) own-checks-$(1)-grade
endef

$(foreach grade,$(GRADES),$(eval $(call grade_rules,$(grade))))

own-checks: own-checks-base own-checks-final
	$(MAKE) check-slvt || echo "SLVT share of the synthesized netlists" >> $(signoff_failed)
	$(MAKE) pin-check PIN_CHECK_STAGE=final PIN_CHECK_AGAINST=final || echo "pin check" >> $(signoff_failed)
	$(MAKE) handoff || echo "hand-off views" >> $(signoff_failed)
	$(MAKE) check-handoff-sdc || echo "hand-off constraints against the flow's" >> $(signoff_failed)

own-cases:
	$(MAKE) check-own-cases check-floorplan-fails check-cases flat-timing-fails check-handoff-sdc-fails check-eco-compare-fails \
	  || echo "an own check's failing case" >> $(signoff_failed)

signoff-start:
	@mkdir -p build
	@rm -f $(signoff_failed)

signoff: signoff-start signoff-base signoff-final signoff-eco1 own-checks-eco1 \
  $(foreach grade,$(GRADES),signoff-$(grade) own-checks-$(grade)-grade) own-checks own-cases
	@if [ -s $(signoff_failed) ]; then echo "failed:"; cat $(signoff_failed); exit 1; fi
	@echo "make signoff: every sign-off run and own check passed"

# the release runs: every level of both revisions held to the release bars and to the figures
# that make signoff recorded in runs/signoff.csv, partitions first
release_failed := build/release.failed

define release_level_rules
release-$(1)-$(2): layout-$(1)-$(2) $(if $(filter naartjie_tl1,$(1)),,views-$(1)-$(2))
	$(call signoff_pass,$(1)-$(2).release,$(call signoff_config,$(1),$(2)) $(call signoff_defines,$(1),$(2)) --release) \
	  || echo "release run of $(1)-$(2)" >> $(release_failed)

.PHONY: release-$(1)-$(2)
endef

$(foreach level,$(LEVELS),$(foreach revision,$(REVISIONS) $(GRADES),$(eval $(call release_level_rules,$(level),$(revision)))))

release-start:
	@mkdir -p build
	@rm -f $(release_failed)

release-eco1: layout-naartjie_tl1-eco1 eco1-sources build/naartjie_tl1-eco1/synth/synth.v
	$(call signoff_pass,naartjie_tl1-eco1.release,signoff/naartjie_tl1-eco1.toml $(eco_defines) --release) \
	  || echo "release run of naartjie_tl1-eco1" >> $(release_failed)

release: release-start $(foreach revision,$(REVISIONS) $(GRADES),release-tl1_bank-$(revision) release-tl1_hub-$(revision) release-naartjie_tl1-$(revision)) release-eco1
	@if [ -s $(release_failed) ]; then echo "failed:"; cat $(release_failed); exit 1; fi
	@echo "make release: every level of both revisions, the 950 MHz grade and eco1 passed the release bars"

.PHONY: signoff signoff-start own-checks own-cases release release-start release-eco1
