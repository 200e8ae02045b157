# layout with laypnr: every stage of every level and revision, each redone only when the
# content of its inputs changes, which a hash stamp beside its database records

LAYOUT_LEVELS := tl1_bank tl1_hub naartjie_tl1
# lp: the low-power stepping of the final revision, with a clock step of its own
LAYOUT_REVISIONS := base final $(GRADES) lp
LAYOUT_STAGES := floorplan power scan global_place detail_place cts global_route detail_route eco final
LAYOUT_PARTITIONS := tl1_bank tl1_hub
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# 8 threads for one run, 4 when make runs them side by side
ifneq (,$(filter -j% j%,$(MAKEFLAGS)))
LAYOUT_THREADS ?= 4
else
LAYOUT_THREADS ?= 8
endif

layout_dir = build/$(1)-$(2)/layout
# NETLIST_level_revision names another netlist for a trial
layout_netlist = $(or $(NETLIST_$(1)_$(2)),build/$(1)-$(2)/synth/synth.v)
layout_sdc = $(call func_sdc,$(1),$(2))
# the ECO and final stages read the shift constraints too, so every stage counts them among its inputs
layout_sdcs = $(call layout_sdc,$(1),$(2)) $(call mode_sdc,$(1),$(2),shift)
# a grade's settings, sourced after the level's own
layout_setup = flow/$(1)/setup.tcl $(if $(filter $(GRADES),$(2)),flow/$(1)/setup-$(2).tcl)
layout_common := flow/lib/common.tcl flow/lib/pins.tcl flow/lib/grid.tcl flow/lib/scan.tcl flow/lib/spares.tcl

# the top reads each partition's abstract and timing view of the same revision
layout_block_lefs = $(if $(filter naartjie_tl1,$(1)),$(foreach part,$(LAYOUT_PARTITIONS),$(call layout_dir,$(part),$(2))/$(part).lef))
layout_block_libs = $(if $(filter naartjie_tl1,$(1)),$(foreach part,$(LAYOUT_PARTITIONS),$(call layout_dir,$(part),$(2))/$(part)_slow.lib))
layout_block_views = $(if $(filter naartjie_tl1,$(1)),$(foreach part,$(LAYOUT_PARTITIONS),\
  $(call layout_dir,$(part),$(2))/$(part)_typical.lib $(call layout_dir,$(part),$(2))/$(part)_fast.lib))

# inputs of each stage beyond the common ones
layout_previous_floorplan =
layout_previous_power = floorplan
layout_previous_scan = power
layout_previous_global_place = scan
layout_previous_detail_place = global_place
layout_previous_cts = detail_place
layout_previous_global_route = cts
layout_previous_detail_route = global_route
layout_previous_eco = detail_route
layout_previous_final = eco
layout_extra_power = $(wildcard flow/$(1)/grid.tcl)
layout_extra_cts = flow/$(1)/clock.tcl flow/lib/clock.tcl $(wildcard flow/$(1)/trunk.tcl) \
  $(if $(layout_script_$(2)_cts_$(1)),flow/lib/clock_lp.tcl)
layout_extra_detail_place = flow/lib/repair.tcl
layout_extra_global_route = flow/lib/route.tcl
layout_extra_detail_route = flow/lib/route.tcl
layout_extra_eco = flow/lib/clock.tcl flow/lib/repair.tcl $(wildcard flow/$(1)/eco.tcl) $(wildcard flow/$(1)/trunk.tcl)
layout_extra_final = flow/lib/repair.tcl
layout_inputs_floorplan = $(call layout_netlist,$(1),$(2)) flow/plan.tcl \
  flow/$(1)/floorplan.tcl $(call layout_block_lefs,$(1),$(2)) $(call layout_block_libs,$(1),$(2))
# a stage's script, where a level's revision has one of its own: lp's partitions gate their SRAMs'
# clocks, and hang the gates on the register tree where the other revisions hang the SRAMs
layout_script = $(or $(layout_script_$(2)_$(3)_$(1)),$(3))
layout_script_lp_cts_tl1_bank := cts_lp
layout_script_lp_cts_tl1_hub := cts_lp
layout_inputs = flow/$(call layout_script,$(1),$(2),$(3)).tcl $(call layout_setup,$(1),$(2)) $(call layout_sdcs,$(1),$(2)) $(layout_common) \
  $(call layout_extra_$(3),$(1),$(2)) \
  $(if $(layout_previous_$(3)),$(call layout_dir,$(1),$(2))/$(layout_previous_$(3)).odb) \
  $(if $(filter floorplan,$(3)),$(call layout_inputs_floorplan,$(1),$(2)),$(call layout_block_libs,$(1),$(2)) $(call layout_block_views,$(1),$(2)))

layout_env = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow LEVEL=$(1) REVISION=$(2) LAYOUT_DIR=$(call layout_dir,$(1),$(2)) \
  NETLIST=$(call layout_netlist,$(1),$(2)) SDC=$(call layout_sdc,$(1),$(2)) PLAN=flow/plan.tcl \
  THREADS=$(LAYOUT_THREADS) BLOCK_LEFS="$(call layout_block_lefs,$(1),$(2))" BLOCK_LIBS="$(call layout_block_libs,$(1),$(2))"

# a stamp holds the hash of its inputs' content, and is rewritten only when that changes; a failed
# stage removes its stamp, so that the next run redoes it
define layout_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# level, revision, stage script, and a name for its log where one script serves several runs
define layout_run
	@echo "layout: $(1) $(2) $(or $(4),$(3))"
	@start=$$(date +%s); \
	  $(5) $(call layout_env,$(1),$(2)) laypnr -exit flow/$(3).tcl > $(call layout_dir,$(1),$(2))/$(or $(4),$(3)).log 2>&1 \
	  || { tail -30 $(call layout_dir,$(1),$(2))/$(or $(4),$(3)).log; rm -f $<; exit 1; }; \
	  echo "figure $(or $(4),$(3)) wall_s $$(( $$(date +%s) - start ))" >> $(call layout_dir,$(1),$(2))/$(or $(4),$(3)).log
	@grep -E '^(figure|worst slack|tns|warning:)' $(call layout_dir,$(1),$(2))/$(or $(4),$(3)).log || true
endef

define layout_stage_rules
$(call layout_dir,$(1),$(2))/$(3).hash: $(call layout_inputs,$(1),$(2),$(3)) layout-force
	$$(call layout_stamp,$$@,$(call layout_inputs,$(1),$(2),$(3)))

$(call layout_dir,$(1),$(2))/$(3).odb $(call layout_dir,$(1),$(2))/$(3).def &: $(call layout_dir,$(1),$(2))/$(3).hash
	$$(call layout_run,$(1),$(2),$(call layout_script,$(1),$(2),$(3)),$(3))

$(3)-$(1)-$(2): $(call layout_dir,$(1),$(2))/$(3).odb
.PHONY: $(3)-$(1)-$(2)
endef

define layout_level_rules
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage_rules,$(1),$(2),$(stage))))

place-$(1)-$(2): detail_place-$(1)-$(2)
route-$(1)-$(2): final-$(1)-$(2)
$(call layout_dir,$(1),$(2))/final.spef $(call layout_dir,$(1),$(2))/final.v: $(call layout_dir,$(1),$(2))/final.odb ;
layout-$(1)-$(2): gds-$(1)-$(2)

picture-$(1)-$(2): $(call layout_dir,$(1),$(2))/final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(abspath $(call layout_block_lefs,$(1),$(2)))" \
	  DEF=$$(abspath $$<) PICTURE=$$(abspath $(call layout_dir,$(1),$(2))/final.png) \
	  openroad -exit -no_init flow/picture.tcl > $(call layout_dir,$(1),$(2))/picture.log 2>&1 \
	  || { tail -20 $(call layout_dir,$(1),$(2))/picture.log; exit 1; }
	@echo "picture: $(call layout_dir,$(1),$(2))/final.png"

check-floorplan-$(1)-$(2): $(call layout_dir,$(1),$(2))/detail_place.def $(if $(filter $(1),$(LAYOUT_PARTITIONS)),$(call layout_dir,$(1),$(2))/area.tcl)
	python3 scripts/check_floorplan.py --level $(1) --revision $(2) --def $$<

.PHONY: place-$(1)-$(2) route-$(1)-$(2) layout-$(1)-$(2) picture-$(1)-$(2) check-floorplan-$(1)-$(2)
endef

# a partition's abstract, and its timing view at each corner, from its placed database
layout_corners := SS TT FF
layout_view_SS := slow
layout_view_TT := typical
layout_view_FF := fast

define layout_view_rules
$(call layout_dir,$(1),$(2))/view_$(3).hash: flow/view.tcl $(call layout_setup,$(1),$(2)) $(call layout_sdc,$(1),$(2)) $(layout_common) \
  $(call layout_dir,$(1),$(2))/final.odb $(call layout_dir,$(1),$(2))/final.spef layout-force
	$$(call layout_stamp,$$@,$$(filter-out layout-force,$$^))

$(call layout_dir,$(1),$(2))/$(1)_$(layout_view_$(3)).lib: $(call layout_dir,$(1),$(2))/view_$(3).hash
	$$(call layout_run,$(1),$(2),view,view_$(3),CORNER=$(3))
endef

# the GDS: the routed DEF streamed by KLayout with the cells' layouts, and the partitions' at the
# top; the fakeram and fakeregfile macros have no layout and stay empty cells
layout_gds_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_32x46 fakeram_256x128 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(abspath $(call layout_block_lefs,$(1),$(2)))
layout_block_gds = $(if $(filter naartjie_tl1,$(1)),$(foreach part,$(LAYOUT_PARTITIONS),$(call layout_dir,$(part),$(2))/$(part).gds))
layout_cell_gds = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define layout_gds_rules
$(call layout_dir,$(1),$(2))/final.gds: $(call layout_dir,$(1),$(2))/final.def $(call layout_block_gds,$(1),$(2))
	@echo "layout: $(1) $(2) gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(call layout_dir,$(1),$(2))/klayout.lyt --lef-files $(call layout_gds_lefs,$(1),$(2)) \
	  --reference-dir $(call layout_dir,$(1),$(2)) > $(call layout_dir,$(1),$(2))/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(call layout_dir,$(1),$(2))/final.def \
	  -rd in_files="$(layout_cell_gds) $(call layout_block_gds,$(1),$(2))" -rd seal_file="" \
	  -rd out_file=$(call layout_dir,$(1),$(2))/final.tmp.gds -rd tech_file=$(call layout_dir,$(1),$(2))/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(call layout_dir,$(1),$(2))/gds.log 2>&1 \
	  || { tail -20 $(call layout_dir,$(1),$(2))/gds.log; exit 1; }
	@mv $(call layout_dir,$(1),$(2))/final.tmp.gds $$@
	@grep -E 'ERROR|WARNING' $(call layout_dir,$(1),$(2))/gds.log || true

gds-$(1)-$(2): $(call layout_dir,$(1),$(2))/final.gds
.PHONY: gds-$(1)-$(2)
endef

define layout_partition_rules
# the partition's layout under the name that the top's configuration gives it
$(call layout_dir,$(1),$(2))/$(1).gds: $(call layout_dir,$(1),$(2))/final.gds
	cp $$< $$@
endef

define layout_abstract_rules
$(call layout_dir,$(1),$(2))/abstract.hash: flow/abstract.tcl $(call layout_setup,$(1),$(2)) $(call layout_sdc,$(1),$(2)) $(layout_common) \
  $(call layout_dir,$(1),$(2))/final.odb $(call layout_dir,$(1),$(2))/final.spef layout-force
	$$(call layout_stamp,$$@,$$(filter-out layout-force,$$^))

$(call layout_dir,$(1),$(2))/$(1).lef: $(call layout_dir,$(1),$(2))/abstract.hash
	$$(call layout_run,$(1),$(2),abstract)

$(foreach corner,$(layout_corners),$(eval $(call layout_view_rules,$(1),$(2),$(corner))))

views-$(1)-$(2): $(call layout_dir,$(1),$(2))/$(1).lef $(foreach corner,$(layout_corners),$(call layout_dir,$(1),$(2))/$(1)_$(layout_view_$(corner)).lib)
.PHONY: views-$(1)-$(2)
endef

# the cell area of each partition's netlist after scan; the base revision's sets the outlines
define layout_area_rules
$(call layout_dir,$(1),$(2))/area.hash: flow/area.tcl flow/$(1)/setup.tcl $(call layout_netlist,$(1),$(2)) $(layout_common) layout-force
	$$(call layout_stamp,$$@,$$(filter-out layout-force,$$^))

$(call layout_dir,$(1),$(2))/area.tcl: $(call layout_dir,$(1),$(2))/area.hash
	$$(call layout_run,$(1),$(2),area)
endef

layout_outline_inputs := flow/outline.tcl flow/lib/common.tcl $(call layout_dir,tl1_bank,base)/area.tcl $(call layout_dir,tl1_hub,base)/area.tcl
layout_plans := $(foreach level,$(LAYOUT_LEVELS),$(call layout_dir,$(level),base)/plan.tcl)

$(call layout_dir,naartjie_tl1,base)/outline.hash: $(layout_outline_inputs) layout-force
	$(call layout_stamp,$@,$(layout_outline_inputs))

$(layout_plans) &: $(call layout_dir,naartjie_tl1,base)/outline.hash
	@mkdir -p $(dir $(layout_plans))
	@echo "layout: outlines"
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow LEVEL=naartjie_tl1 LAYOUT_DIR=$(call layout_dir,naartjie_tl1,base) \
	  THREADS=1 BANK_AREA=$(call layout_dir,tl1_bank,base)/area.tcl HUB_AREA=$(call layout_dir,tl1_hub,base)/area.tcl \
	  OUTPUTS="$(layout_plans)" laypnr -exit flow/outline.tcl > $(call layout_dir,naartjie_tl1,base)/outline.log 2>&1 \
	  || { tail -20 $(call layout_dir,naartjie_tl1,base)/outline.log; exit 1; }
	@grep '^figure' $(call layout_dir,naartjie_tl1,base)/outline.log

outline: $(layout_plans)

$(foreach level,$(LAYOUT_LEVELS),$(foreach revision,$(LAYOUT_REVISIONS),$(eval $(call layout_level_rules,$(level),$(revision)))))
$(foreach level,$(LAYOUT_LEVELS),$(foreach revision,$(LAYOUT_REVISIONS),$(eval $(call layout_gds_rules,$(level),$(revision)))))
$(foreach level,$(LAYOUT_PARTITIONS),$(foreach revision,$(LAYOUT_REVISIONS),$(eval $(call layout_partition_rules,$(level),$(revision)))))
$(foreach level,$(LAYOUT_LEVELS),$(foreach revision,$(LAYOUT_REVISIONS),$(eval $(call layout_abstract_rules,$(level),$(revision)))))
$(foreach level,$(LAYOUT_PARTITIONS),$(foreach revision,$(LAYOUT_REVISIONS),$(eval $(call layout_area_rules,$(level),$(revision)))))

# the globally placed design of a level, as signoff run --early reads it; at the top, with the
# partitions' views at every corner, which the top's sign-off reads beside it
$(foreach level,$(LAYOUT_LEVELS),$(eval early-$(level): $(call layout_dir,$(level),base)/global_place.def $(call layout_block_views,$(level),base)))
$(foreach level,$(LAYOUT_LEVELS),$(foreach revision,$(LAYOUT_REVISIONS),\
  $(eval EARLY_INPUT_$(level)_$(revision) := $(call layout_dir,$(level),$(revision))/global_place.def)\
  $(eval $(call layout_dir,$(level),$(revision))/global_place.def: $(call layout_block_views,$(level),$(revision)))))

# what CI runs: the bank through global placement, held to the floorplan and scan targets, and the
# check seen to fail on a bad floorplan
ci-layout: $(call layout_dir,tl1_bank,base)/global_place.def $(call layout_dir,tl1_bank,base)/area.tcl check-floorplan-fails
	python3 scripts/check_floorplan.py --level tl1_bank --revision base --def $<

# the check fails on a floorplan that breaks its targets
floorplan_case := tests/cases/floorplan_bad_bank
check-floorplan-fails:
	@mkdir -p $(call layout_dir,tl1_bank,base)
	@python3 scripts/check_floorplan.py --level tl1_bank --revision base --def $(floorplan_case).def \
	  --area $(floorplan_case).area.tcl --plan $(floorplan_case).plan.tcl > $(call layout_dir,tl1_bank,base)/check-floorplan-fails.log; \
	  status=$$?; cat $(call layout_dir,tl1_bank,base)/check-floorplan-fails.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL check_floorplan' $(call layout_dir,tl1_bank,base)/check-floorplan-fails.log; then \
	    echo "check_floorplan failed the bad floorplan, as it must"; \
	  else echo "check_floorplan did not fail the bad floorplan by its checks"; exit 1; fi

layout: $(foreach level,$(LAYOUT_LEVELS),$(foreach revision,$(LAYOUT_REVISIONS),layout-$(level)-$(revision)))

route: $(foreach level,$(LAYOUT_LEVELS),$(foreach revision,$(LAYOUT_REVISIONS),route-$(level)-$(revision)))

layout-force:

.PHONY: outline layout route ci-layout check-floorplan-fails layout-force $(foreach level,$(LAYOUT_LEVELS),early-$(level))

# the worst slews at SS on the top's nets that cross a street, from the routed layout
define street_slew_rules
street-slews-$(1): $(call layout_dir,naartjie_tl1,$(1))/final.odb $(call layout_dir,naartjie_tl1,$(1))/final.spef
	@$(call layout_env,naartjie_tl1,$(1)) laypnr -exit scripts/street/street_slews.tcl \
	  > $(call layout_dir,naartjie_tl1,$(1))/street_slews.log 2>&1 \
	  || { tail -20 $(call layout_dir,naartjie_tl1,$(1))/street_slews.log; exit 1; }
	@grep '^figure' $(call layout_dir,naartjie_tl1,$(1))/street_slews.log

.PHONY: street-slews-$(1)
endef

$(foreach revision,$(LAYOUT_REVISIONS),$(eval $(call street_slew_rules,$(revision))))

# the metal-only change eco1 on the routed final top: the spares' connections planned from its DEF,
# made and routed on the free layers with every net wired above them held, the held nets put back,
# then the parasitics, netlist and GDS of the changed top; it reads the final partitions
eco_revision := eco1
# the layers that the change may draw on, with the vias between them: the signal layers; held at
# M1 to M4 the counters' gate enables missed setup by 98 ps, and at M1 to M6 by 37 ps
ECO_FREE_LAYERS ?= M1 M2 M3 M4 M5 M6 M7
eco_frozen := $(call layout_dir,naartjie_tl1,final)
eco_dir := $(call layout_dir,naartjie_tl1,$(eco_revision))
eco_env = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow LEVEL=naartjie_tl1 LAYOUT_DIR=$(eco_dir) \
  NETLIST=$(eco_frozen)/final.v SDC=$(call layout_sdc,naartjie_tl1) PLAN=flow/plan.tcl THREADS=$(LAYOUT_THREADS) \
  BLOCK_LEFS="$(call layout_block_lefs,naartjie_tl1,final)" BLOCK_LIBS="$(call layout_block_libs,naartjie_tl1,final)"
eco_synth := build/naartjie_tl1-$(eco_revision)/synth/synth.v
eco_plan_inputs := $(eco_frozen)/final.def $(eco_synth) scripts/eco/plan_eco1.py scripts/eco/netlist.py $(eco_dir)/free_layers.txt
eco_route_inputs := $(eco_dir)/plan.tcl $(eco_dir)/free_layers.txt flow/metal_eco.tcl flow/naartjie_tl1/setup.tcl $(layout_common) $(eco_frozen)/final.odb \
  $(call layout_block_lefs,naartjie_tl1,final) $(call layout_block_libs,naartjie_tl1,final)
eco_final_inputs := $(eco_dir)/spliced.def flow/metal_eco_final.tcl flow/naartjie_tl1/setup.tcl $(call layout_sdc,naartjie_tl1) \
  $(layout_common) $(call layout_block_libs,naartjie_tl1,final) $(call layout_block_views,naartjie_tl1,final)

# the free layers as a file, rewritten only when they change, so that the stamps see them
$(eco_dir)/free_layers.txt: layout-force
	@mkdir -p $(@D)
	@echo "$(ECO_FREE_LAYERS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eco_dir)/plan.hash: $(eco_plan_inputs) layout-force
	$(call layout_stamp,$@,$(eco_plan_inputs))

$(eco_dir)/plan.tcl: $(eco_dir)/plan.hash
	@echo "layout: naartjie_tl1 $(eco_revision) plan"
	@python3 scripts/eco/plan_eco1.py --def $(eco_frozen)/final.def --platform $(PLATFORM_DIR) --free $(ECO_FREE_LAYERS) --synth $(eco_synth) --tcl $@.new \
	  --table $(eco_dir)/plan.tsv > $(eco_dir)/plan.log 2>&1 || { cat $(eco_dir)/plan.log; rm -f $<; exit 1; }
	@mv $@.new $@
	@grep -E '^(figure|note)' $(eco_dir)/plan.log

$(eco_dir)/metal_eco.hash: $(eco_route_inputs) layout-force
	$(call layout_stamp,$@,$(eco_route_inputs))

$(eco_dir)/metal_eco_routed.def: $(eco_dir)/metal_eco.hash
	@echo "layout: naartjie_tl1 $(eco_revision) metal_eco"
	@start=$$(date +%s); $(eco_env) FROZEN_DB=$(eco_frozen)/final.odb ECO_PLAN=$(eco_dir)/plan.tcl ECO_FREE_LAYERS="$(ECO_FREE_LAYERS)" \
	  laypnr -exit flow/metal_eco.tcl > $(eco_dir)/metal_eco.log 2>&1 || { tail -30 $(eco_dir)/metal_eco.log; rm -f $<; exit 1; }; \
	  echo "figure metal_eco wall_s $$(( $$(date +%s) - start ))" >> $(eco_dir)/metal_eco.log
	@grep -E '^(figure|warning:)' $(eco_dir)/metal_eco.log

$(eco_dir)/spliced.def: $(eco_dir)/metal_eco_routed.def $(eco_frozen)/final.def scripts/eco/splice_def.py
	@python3 scripts/eco/splice_def.py --frozen $(eco_frozen)/final.def --routed $< --held $(eco_dir)/held_nets.txt --out $@

$(eco_dir)/final.hash: $(eco_final_inputs) layout-force
	$(call layout_stamp,$@,$(eco_final_inputs))

$(eco_dir)/final.odb $(eco_dir)/final.def $(eco_dir)/final.v $(eco_dir)/final.spef &: $(eco_dir)/final.hash
	@echo "layout: naartjie_tl1 $(eco_revision) final"
	@$(eco_env) laypnr -exit flow/metal_eco_final.tcl > $(eco_dir)/final.log 2>&1 || { tail -30 $(eco_dir)/final.log; rm -f $<; exit 1; }
	@grep -E '^(figure|warning:)' $(eco_dir)/final.log

$(eco_dir)/final.gds: $(eco_dir)/final.def $(call layout_block_gds,naartjie_tl1,final)
	@echo "layout: naartjie_tl1 $(eco_revision) gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(eco_dir)/klayout.lyt --lef-files $(call layout_gds_lefs,naartjie_tl1,final) \
	  --reference-dir $(eco_dir) > $(eco_dir)/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=naartjie_tl1 -rd in_def=$(eco_dir)/final.def \
	  -rd in_files="$(layout_cell_gds) $(call layout_block_gds,naartjie_tl1,final)" -rd seal_file="" \
	  -rd out_file=$(eco_dir)/final.tmp.gds -rd tech_file=$(eco_dir)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(eco_dir)/gds.log 2>&1 \
	  || { tail -20 $(eco_dir)/gds.log; exit 1; }
	@mv $(eco_dir)/final.tmp.gds $@

layout-naartjie_tl1-$(eco_revision): $(eco_dir)/final.gds
picture-naartjie_tl1-$(eco_revision): $(eco_dir)/final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_LEFS="$(abspath $(call layout_block_lefs,naartjie_tl1,final))" \
	  DEF=$(abspath $<) PICTURE=$(abspath $(eco_dir)/final.png) \
	  openroad -exit -no_init flow/picture.tcl > $(eco_dir)/picture.log 2>&1 || { tail -20 $(eco_dir)/picture.log; exit 1; }
	@echo "picture: $(eco_dir)/final.png"

.PHONY: layout-naartjie_tl1-$(eco_revision) picture-naartjie_tl1-$(eco_revision)
