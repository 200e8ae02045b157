# hand-off views of every level and revision, gathered in build/handoff: the layout, the abstract,
# timing views at three corners, the routed netlist with its scan chains, the parasitics, and the
# constraints of both modes written out to stand alone at each corner

HANDOFF_THREADS ?= 4
HANDOFF_REVISIONS := $(LAYOUT_REVISIONS)
handoff_modes := func shift
handoff_views := slow typical fast
handoff_corner_slow := SS
handoff_corner_typical := TT
handoff_corner_fast := FF

handoff_dir = build/handoff/$(1)-$(2)
handoff_work = build/handoff/work/$(1)-$(2)
handoff_top = $(filter naartjie_tl1,$(1))
# the revision of the partitions under a revision of the top: the final one under the metal revision
handoff_parts = $(if $(filter eco1,$(1)),final,$(1))

# the partitions' views of the same revision as the hand-off holds them; the sessions that
# read them map the slow view to the corner's own
handoff_block_lefs = $(if $(call handoff_top,$(1)),$(foreach part,$(LAYOUT_PARTITIONS),$(call handoff_dir,$(part),$(call handoff_parts,$(2)))/$(part).lef))
handoff_block_libs = $(if $(call handoff_top,$(1)),$(foreach part,$(LAYOUT_PARTITIONS),$(call handoff_dir,$(part),$(call handoff_parts,$(2)))/$(part)_slow.lib))
handoff_block_views = $(if $(call handoff_top,$(1)),$(foreach part,$(LAYOUT_PARTITIONS),\
  $(foreach view,$(handoff_views),$(call handoff_dir,$(part),$(call handoff_parts,$(2)))/$(part)_$(view).lib)))

handoff_sdcs = $(foreach mode,$(handoff_modes),$(foreach view,$(handoff_views),$(1).$(mode).$(view).sdc))
handoff_names = $(1).gds $(1).lef $(foreach view,$(handoff_views),$(1)_$(view).lib) $(1).v $(1).spef $(call handoff_sdcs,$(1))
handoff_files = $(addprefix $(call handoff_dir,$(1),$(2))/,$(call handoff_names,$(1)))

# layout, routed netlist and parasitics as the layout's final stage wrote them; the kit's
# extraction rules hold one corner, so one extraction serves every corner
define handoff_copy_rules
$(call handoff_dir,$(1),$(2))/$(1).gds: $(call layout_dir,$(1),$(2))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_dir,$(1),$(2))/$(1).v: $(call layout_dir,$(1),$(2))/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_dir,$(1),$(2))/$(1).spef: $(call layout_dir,$(1),$(2))/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# a partition's abstract and timing views are those that the top was built with
define handoff_partition_rules
$(call handoff_dir,$(1),$(2))/$(1).lef: $(call layout_dir,$(1),$(2))/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(foreach view,$(handoff_views),$(eval $(call handoff_partition_view_rules,$(1),$(2),$(view))))
endef

define handoff_partition_view_rules
$(call handoff_dir,$(1),$(2))/$(1)_$(3).lib: $(call layout_dir,$(1),$(2))/$(1)_$(3).lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# the top's abstract and timing views are read by no later layout step, so the hand-off writes
# them itself from the routed database in a folder of its own, with the layout's abstract and view
# scripts
handoff_top_env = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow LEVEL=$(1) LAYOUT_DIR=$(call handoff_work,$(1),$(2)) \
  SDC=$(call layout_sdc,$(1),$(2)) THREADS=$(HANDOFF_THREADS) \
  BLOCK_LEFS="$(call layout_block_lefs,$(1),$(call handoff_parts,$(2)))" BLOCK_LIBS="$(call layout_block_libs,$(1),$(call handoff_parts,$(2)))"
handoff_top_inputs = $(call layout_setup,$(1),$(2)) $(call layout_sdc,$(1),$(2)) $(layout_common) \
  $(call handoff_work,$(1),$(2))/final.odb $(call handoff_work,$(1),$(2))/final.spef \
  $(call layout_block_lefs,$(1),$(call handoff_parts,$(2))) $(call layout_block_libs,$(1),$(call handoff_parts,$(2))) \
  $(call layout_block_views,$(1),$(call handoff_parts,$(2)))

# level, revision, script, log name, and more variables
define handoff_top_run
	@echo "handoff: $(1) $(2) $(4)"
	@$(5) $(call handoff_top_env,$(1),$(2)) laypnr -exit $(3) > $(call handoff_work,$(1),$(2))/$(4).log 2>&1 \
	  || { tail -30 $(call handoff_work,$(1),$(2))/$(4).log; exit 1; }
endef

define handoff_top_rules
$(call handoff_work,$(1),$(2))/final.odb $(call handoff_work,$(1),$(2))/final.spef: \
  $(call handoff_work,$(1),$(2))/final.%: $(call layout_dir,$(1),$(2))/final.%
	@mkdir -p $$(@D)
	ln -sf $$(abspath $$<) $$@

$(call handoff_dir,$(1),$(2))/$(1).lef: flow/abstract.tcl $(call handoff_top_inputs,$(1),$(2))
	@mkdir -p $$(@D)
	$$(call handoff_top_run,$(1),$(2),flow/abstract.tcl,abstract)
	cp $(call handoff_work,$(1),$(2))/$(1).lef $$@

$(foreach view,$(handoff_views),$(eval $(call handoff_top_view_rules,$(1),$(2),$(view))))
endef

define handoff_top_view_rules
$(call handoff_dir,$(1),$(2))/$(1)_$(3).lib: flow/view.tcl flow/lib/clock.tcl $(call handoff_top_inputs,$(1),$(2))
	@mkdir -p $$(@D)
	$$(call handoff_top_run,$(1),$(2),flow/view.tcl,view_$(handoff_corner_$(3)),CORNER=$(handoff_corner_$(3)))
	cp $(call handoff_work,$(1),$(2))/$(1)_$(3).lib $$@
endef

# constraints that stand alone: a timing session of each mode and corner reads the project's
# constraints on the handed-off netlist and parasitics and records the registers that their
# helper picked, which are then written into a copy of the constraints
handoff_session_env = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow LEVEL=$(1) LAYOUT_DIR=$(call handoff_work,$(1),$(2)) \
  THREADS=$(HANDOFF_THREADS) BLOCK_LEFS="$(call handoff_block_lefs,$(1),$(2))" BLOCK_LIBS="$(call handoff_block_libs,$(1),$(2))" \
  NETLIST=$(call handoff_dir,$(1),$(2))/$(1).v SPEF=$(call handoff_dir,$(1),$(2))/$(1).spef

define handoff_sdc_rules
$(call handoff_work,$(1),$(2))/$(3)_$(4).picks: scripts/handoff/resolve.tcl scripts/handoff/load.tcl $(call mode_sdc,$(1),$(2),$(3)) \
  flow/lib/common.tcl $(call layout_setup,$(1),$(2)) $(call handoff_dir,$(1),$(2))/$(1).v $(call handoff_dir,$(1),$(2))/$(1).spef \
  $(call handoff_block_lefs,$(1),$(2)) $(call handoff_block_views,$(1),$(2))
	@mkdir -p $$(@D)
	@echo "handoff: $(1) $(2) $(3) $(handoff_corner_$(4)) reference registers"
	@rm -f $$@
	@$(call handoff_session_env,$(1),$(2)) CORNER=$(handoff_corner_$(4)) REVISION=$(2) MODE=$(3) \
	  SDC=$(call mode_sdc,$(1),$(2),$(3)) PICKS=$$@ openroad -no_init -exit -threads $(HANDOFF_THREADS) \
	  scripts/handoff/resolve.tcl > $(call handoff_work,$(1),$(2))/$(3)_$(4).log 2>&1 \
	  || { tail -30 $(call handoff_work,$(1),$(2))/$(3)_$(4).log; rm -f $$@; exit 1; }
	@test -s $$@ || { echo "handoff: no registers recorded in $$@"; exit 1; }
	@grep '^handoff: reference' $(call handoff_work,$(1),$(2))/$(3)_$(4).log

$(call handoff_dir,$(1),$(2))/$(1).$(3).$(4).sdc: $(call handoff_work,$(1),$(2))/$(3)_$(4).picks scripts/handoff/write_sdc.tcl
	tclsh scripts/handoff/write_sdc.tcl $$< $$@
endef

define handoff_level_rules
$(call handoff_copy_rules,$(1),$(2))
$(if $(call handoff_top,$(1)),$(call handoff_top_rules,$(1),$(2)),$(call handoff_partition_rules,$(1),$(2)))
$(foreach mode,$(handoff_modes),$(foreach view,$(handoff_views),$(eval $(call handoff_sdc_rules,$(1),$(2),$(mode),$(view)))))

$(call handoff_dir,$(1),$(2))/README: $(call handoff_files,$(1),$(2)) scripts/handoff/readme.tcl
	tclsh scripts/handoff/readme.tcl $(1) $(2) $(if $(call handoff_top,$(1)),top,partition) $$@

$(call handoff_dir,$(1),$(2))/SHA256SUMS: $(call handoff_files,$(1),$(2)) $(call handoff_dir,$(1),$(2))/README
	cd $(call handoff_dir,$(1),$(2)) && sha256sum README $(call handoff_names,$(1)) > SHA256SUMS.tmp && mv SHA256SUMS.tmp SHA256SUMS

# files that an earlier hand-off left and this one doesn't hold are removed
handoff-$(1)-$(2): $(call handoff_dir,$(1),$(2))/SHA256SUMS
	@cd $(call handoff_dir,$(1),$(2)) && for file in *; do \
	  case " README SHA256SUMS $(call handoff_names,$(1)) " in *" $$$$file "*) ;; *) rm -f $$$$file;; esac; done
	@echo "handoff: $(call handoff_dir,$(1),$(2)) holds README SHA256SUMS $(call handoff_names,$(1))"

.PHONY: handoff-$(1)-$(2)
endef

$(foreach level,$(LAYOUT_LEVELS),$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_level_rules,$(level),$(revision)))))

# the top's metal revision eco1, on the final partitions
$(eval $(call handoff_level_rules,naartjie_tl1,eco1))

handoff: $(foreach level,$(LAYOUT_LEVELS),$(foreach revision,$(HANDOFF_REVISIONS),handoff-$(level)-$(revision))) handoff-naartjie_tl1-eco1

.PHONY: handoff
