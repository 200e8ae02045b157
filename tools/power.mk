# the project's idle power run of each level: its routed netlist simulated by poppy from reset
# through idle cycles, the VCD of the idle window read by OpenSTA at TT with the netlist,
# parasitics and functional constraints that the sign-off run of that level times; the power is
# split by report_power's groups, and sign-off's workload report is split by the same groups

power_dir := build/checks/power
power_levels := tl1_bank tl1_hub naartjie_tl1
power_revisions := final lp
POWER_SETTLE_CYCLES ?= 200
POWER_WINDOW_CYCLES ?= 400
POWER_THREADS ?= 4

# the sign-off run folder of a level and revision, POWER_SIGNOFF_level_revision where it is not
# build/signoff/LEVEL-REVISION
power_signoff = $(or $(POWER_SIGNOFF_$(1)_$(2)),build/signoff/$(1)-$(2))

# a sign-off file that is missing is left to the run, which fails on it
power_signoff_files = $(wildcard $(addprefix $(call power_signoff,$(1),$(2))/,layout/final.odb parasitics/TT.spef \
  power/instances.tsv report.json))

# the idle benches, one a level; the top's simulation holds its partitions' netlists
power_bench_tl1_bank := idle_bank_tb
power_bench_tl1_hub := idle_hub_tb
power_bench_naartjie_tl1 := idle_top_tb
power_instance_tl1_bank := u_bank
power_instance_tl1_hub := u_hub
power_instance_naartjie_tl1 := u_top
power_parts_tl1_bank := tl1_bank
power_parts_tl1_hub := tl1_hub
power_parts_naartjie_tl1 := naartjie_tl1 tl1_hub tl1_bank
power_models_tl1_bank := models/fakeram_32x46.sv models/fakeram_256x128.sv
power_models_tl1_hub := models/fakeregfile_64x64.sv
power_models_naartjie_tl1 := $(power_models_tl1_bank) $(power_models_tl1_hub)
power_partitions_naartjie_tl1 := tl1_bank tl1_hub

# the routed netlists, which make builds where they are missing
power_netlists = $(foreach part,$(power_parts_$(1)),build/$(part)-$(2)/layout/final.v)

# Liberty at TT: every threshold voltage of the kit, the SRAMs, and at the top its partitions'
# typical views
power_kit_libs := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))
power_macro_libs := $(foreach macro,fakeram_32x46 fakeram_256x128 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
power_libs = $(power_kit_libs) $(power_macro_libs) \
  $(foreach part,$(power_partitions_$(1)),build/$(part)-$(2)/layout/$(part)_typical.lib)

# arguments: level, revision, output folder, VCD
define power_analysis_command
POWER_LIBS="$(call power_libs,$(1),$(2))" POWER_ODB=$(call power_signoff,$(1),$(2))/layout/final.odb \
  POWER_SPEF=$(call power_signoff,$(1),$(2))/parasitics/TT.spef POWER_SDC=$(call func_sdc,$(1),$(2)) \
  POWER_VCD=$(4) POWER_SCOPE=$(power_bench_$(1))/$(power_instance_$(1)) POWER_OUT=$(3) \
  openroad -no_splash -no_init -threads $(POWER_THREADS) -exit scripts/power/idle_power.tcl > $(3)/power.log 2>&1; \
  status=$$?; grep -E '^idle_power: ' $(3)/power.log; \
  if [ $$status -ne 0 ] || ! grep -q '^idle_power: PASS' $(3)/power.log; then \
    grep -E '^(\[ERROR|Error)' $(3)/power.log | head -5; echo "idle power $(1)-$(2): FAIL"; exit 1; fi
endef

define power_rules
$(power_dir)/$(1)-$(2)/summary.json: $(call power_netlists,$(1),$(2)) $(scan_cells) $(power_models_$(1)) \
  scripts/power/$(power_bench_$(1)).sv scripts/power/idle_power.tcl scripts/power/constant_pins.py \
  scripts/power/power_table.py $(call func_sdc,$(1),$(2)) $(call power_signoff_files,$(1),$(2)) \
  $(foreach part,$(power_partitions_$(1)),$(power_dir)/$(part)-$(2)/summary.json)
	@rm -rf $(power_dir)/$(1)-$(2)
	@mkdir -p $(power_dir)/$(1)-$(2)
	@poppy sim -nospecify --threads $(POWER_THREADS) --timescale 1ns/1ps --seed 1 --top $(power_bench_$(1)) \
	  $(scan_cells) $(power_models_$(1)) $(call power_netlists,$(1),$(2)) scripts/power/$(power_bench_$(1)).sv \
	  +settle=$(POWER_SETTLE_CYCLES) +window=$(POWER_WINDOW_CYCLES) +vcd=$(power_dir)/$(1)-$(2)/idle.vcd \
	  > $(power_dir)/$(1)-$(2)/sim.log 2>&1; \
	  status=$$$$?; grep -E '^idle_power: ' $(power_dir)/$(1)-$(2)/sim.log; \
	  if [ $$$$status -ne 0 ] || ! grep -q '^idle_power: PASS' $(power_dir)/$(1)-$(2)/sim.log; then \
	    grep -E '^(ERROR|FATAL)' $(power_dir)/$(1)-$(2)/sim.log | head -5; echo "idle power $(1)-$(2): FAIL, simulation"; exit 1; fi
	@$$(call power_analysis_command,$(1),$(2),$(power_dir)/$(1)-$(2),$(power_dir)/$(1)-$(2)/idle.vcd)
	@python3 scripts/power/constant_pins.py --vcd $(power_dir)/$(1)-$(2)/idle.vcd \
	  --scope $(power_bench_$(1))/$(power_instance_$(1)) --pins $(power_dir)/$(1)-$(2)/unreached.txt
	@python3 scripts/power/power_table.py level --level $(1) --revision $(2) --run $(power_dir)/$(1)-$(2) \
	  --signoff $(call power_signoff,$(1),$(2)) --config signoff/$(1).toml --layout build/$(1)-$(2)/layout/final.def \
	  $(foreach part,$(power_partitions_$(1)),--partition $(part)=$(power_dir)/$(part)-$(2)) \
	  > $(power_dir)/$(1)-$(2)/table.log || { cat $(power_dir)/$(1)-$(2)/table.log; exit 1; }

idle-power-$(1)-$(2): $(power_dir)/$(1)-$(2)/summary.json
	@cat $(power_dir)/$(1)-$(2)/table.txt

.PHONY: idle-power-$(1)-$(2)
endef

$(foreach level,$(power_levels),$(foreach revision,$(power_revisions),$(eval $(call power_rules,$(level),$(revision)))))

define power_revision_rules
idle-power-$(1): $(foreach level,$(power_levels),$(power_dir)/$(level)-$(1)/summary.json)
	@python3 scripts/power/power_table.py revisions --folder $(power_dir) --levels $(power_levels) \
	  --revisions $(1) --out $(power_dir)/$(1).txt

.PHONY: idle-power-$(1)
endef

$(foreach revision,$(power_revisions),$(eval $(call power_revision_rules,$(revision))))

# final and lp side by side, once their runs are made; without that order make signoff ran it
# before either run, and it failed on their missing summaries
idle-power-compare: | $(foreach revision,$(power_revisions),idle-power-$(revision))
	@python3 scripts/power/power_table.py revisions --folder $(power_dir) --levels $(power_levels) \
	  --revisions $(power_revisions) --out $(power_dir)/compare.txt

# the analysis fails on a VCD in which the bank's clock never toggles
check-idle-power-case:
	@rm -rf $(checks_dir)/cases/idle_power
	@mkdir -p $(checks_dir)/cases/idle_power
	@( $(call power_analysis_command,tl1_bank,final,$(checks_dir)/cases/idle_power,tests/cases/idle_power_clock_stopped.vcd) ); \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^idle_power: FAIL, clock clk at clk toggles 0.0000 times' $(checks_dir)/cases/idle_power/power.log; then \
	    echo "idle power failed the VCD whose clock never toggles, as it must"; \
	  else echo "idle power did not fail the VCD whose clock never toggles"; exit 1; fi

.PHONY: idle-power-compare check-idle-power-case
