# the project's own sign-off checks: the four-state run of the RTL with poppy, the scan shift
# simulation of each placed level (netlist written by laypnr), and the pin check between revisions;
# check-own-cases shows each of them failing on a bad input from tests/cases

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

checks_dir := build/checks
checks_levels := tl1_bank tl1_hub naartjie_tl1
checks_revisions := base final
# every revision and speed grade has the four-state run and the routed scan shift
checks_routed_revisions := $(REVISIONS) $(GRADES)

# four-state run: both resets from an unknown start, then quads and AXI4-Lite accesses
fourstate_models := models/ICGx1_ASAP7_75t_R.sv models/AO22x2_ASAP7_75t_R.sv \
  models/fakeram_32x46.sv models/fakeram_256x128.sv models/fakeregfile_64x64.sv
fourstate_sim = poppy sim --timescale 1ns/1ps --seed 1 --top fourstate_tb \
  $(1) $(fourstate_models) scripts/fourstate/fourstate_tb.sv > $(2) 2>&1

# a run passes only where the simulator ends cleanly and the bench reports its pass
define fourstate_rules
fourstate-$(1): $(call design_files,naartjie_tl1,$(1))
	@mkdir -p $(checks_dir)/fourstate
	@$$(call fourstate_sim,$$(call design_files,naartjie_tl1,$(1)),$(checks_dir)/fourstate/$(1).log); \
	  status=$$$$?; grep -E '^(fourstate: |ERROR|FATAL)' $(checks_dir)/fourstate/$(1).log; \
	  if [ $$$$status -ne 0 ] || ! grep -q '^fourstate: PASS' $(checks_dir)/fourstate/$(1).log; then \
	    tail -5 $(checks_dir)/fourstate/$(1).log; echo "fourstate $(1): FAIL"; exit 1; fi; \
	  echo "fourstate $(1): PASS"

.PHONY: fourstate-$(1)
endef

$(foreach revision,$(checks_routed_revisions),$(eval $(call fourstate_rules,$(revision))))

fourstate: $(foreach revision,$(checks_revisions),fourstate-$(revision))

# the kit models only its RVT cells; the LVT and SLVT cells have the same functions, so they
# get copies of those models under their own names
kit_cells := $(PLATFORM_DIR)/verilog/stdcell
cell_groups := AO INVBUF OA SEQ SIMPLE
scan_cells := $(foreach group,$(cell_groups),$(foreach vt,R L SL,$(checks_dir)/cells/$(group)_$(vt).v)) \
  $(checks_dir)/cells/empty.v

$(scan_cells) &: tools/checks.mk
	@rm -rf $(checks_dir)/cells
	@mkdir -p $(checks_dir)/cells
	@for group in $(cell_groups); do \
	  source=$$(ls $(kit_cells)/asap7sc7p5t_$${group}_RVT_*.v) || exit 1; \
	  for vt in R L SL; do \
	    sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t)_R\b/\1_$$vt/" $$source > $(checks_dir)/cells/$${group}_$$vt.v || exit 1; \
	  done; \
	done
	@cp $(kit_cells)/empty.v $(checks_dir)/cells/

# netlist of a placed level, written by laypnr from its database; the database is named by its
# full path, so that make compares its time but never starts the layout from here
placed_odb = $(CURDIR)/build/$(1)-$(2)/layout/detail_place.odb
placed_netlist = $(checks_dir)/netlists/$(1)-$(2).v

define placed_netlist_rules
$(call placed_netlist,$(1),$(2)): $(call placed_odb,$(1),$(2)) scripts/scan_shift/write_netlist.tcl
	@mkdir -p $(checks_dir)/netlists
	@ODB=$$< NETLIST=$$@ laypnr -exit scripts/scan_shift/write_netlist.tcl > $(checks_dir)/netlists/$(1)-$(2).log 2>&1 \
	  || { tail -20 $(checks_dir)/netlists/$(1)-$(2).log; rm -f $$@; exit 1; }

placed-netlist-$(1)-$(2): $(call placed_netlist,$(1),$(2))
.PHONY: placed-netlist-$(1)-$(2)
endef

$(foreach level,$(checks_levels),$(foreach revision,$(checks_revisions),$(eval $(call placed_netlist_rules,$(level),$(revision)))))

# the top's chains run through its partitions, so its run reads their netlists too
scan_parts_tl1_bank := tl1_bank
scan_parts_tl1_hub := tl1_hub
scan_parts_naartjie_tl1 := naartjie_tl1 tl1_hub tl1_bank
scan_macros_tl1_bank := models/fakeram_32x46.sv models/fakeram_256x128.sv
scan_macros_tl1_hub := models/fakeregfile_64x64.sv
scan_macros_naartjie_tl1 := $(scan_macros_tl1_bank) $(scan_macros_tl1_hub)

# chains traced in the netlist, then shifted with the kit's cell models and no timing;
# arguments: level module, output folder, netlists, macro models
define scan_shift_command
rm -rf $(2) && mkdir -p $(2) && \
  { python3 scripts/scan_shift/scan_chains.py --top $(1) --include $(2)/chains.svh $(3) > $(2)/chains.txt \
    || { cat $(2)/chains.txt; echo "scan shift $(notdir $(2)): FAIL, chains not traced"; exit 1; }; } && \
  { poppy sim -nospecify --timescale 1ns/1ps --seed 1 --top scan_shift_tb -I $(2) \
      $(scan_cells) $(4) $(3) scripts/scan_shift/scan_shift_tb.sv > $(2)/shift.log 2>&1; \
    status=$$?; grep -E '^scan_shift: ' $(2)/shift.log; \
    if [ $$status -ne 0 ] || ! grep -q '^scan_shift: PASS' $(2)/shift.log; then \
      grep -E '^(ERROR|FATAL)' $(2)/shift.log | head -10; echo "scan shift $(notdir $(2)): FAIL"; exit 1; fi; \
    echo "scan shift $(notdir $(2)): PASS"; }
endef

define scan_shift_rules
scan-shift-$(1)-$(2): $(foreach part,$(scan_parts_$(1)),$(call placed_netlist,$(part),$(2))) $(scan_cells)
	@$$(call scan_shift_command,$(1),$(checks_dir)/scan_shift/$(1)-$(2),$$(filter-out $(scan_cells),$$^),$(scan_macros_$(1)))

.PHONY: scan-shift-$(1)-$(2)
endef

$(foreach level,$(checks_levels),$(foreach revision,$(checks_revisions),$(eval $(call scan_shift_rules,$(level),$(revision)))))

# the same run on the routed netlists that the layout's final stage writes
routed_netlist = build/$(1)-$(2)/layout/final.v

define scan_shift_routed_rules
scan-shift-routed-$(1)-$(2): $(foreach part,$(scan_parts_$(1)),$(call routed_netlist,$(part),$(2))) $(scan_cells)
	@$$(call scan_shift_command,$(1),$(checks_dir)/scan_shift/$(1)-$(2)-routed,$$(filter-out $(scan_cells),$$^),$(scan_macros_$(1)))

.PHONY: scan-shift-routed-$(1)-$(2)
endef

$(foreach level,$(checks_levels),$(foreach revision,$(checks_routed_revisions),$(eval $(call scan_shift_routed_rules,$(level),$(revision)))))

scan-shift: $(foreach level,$(checks_levels),$(foreach revision,$(checks_revisions),scan-shift-$(level)-$(revision)))

# pin check: every level's placed DEF, and each partition's abstract, of base against another
# revision; PIN_CHECK_AGAINST=base compares base with itself while no final layout exists
PIN_CHECK_AGAINST ?= final
PIN_CHECK_STAGE ?= detail_place
pin_check_abstracts := tl1_bank tl1_hub
pin_check_pairs := \
  $(foreach level,$(checks_levels),build/$(level)-base/layout/$(PIN_CHECK_STAGE).def:build/$(level)-$(PIN_CHECK_AGAINST)/layout/$(PIN_CHECK_STAGE).def) \
  $(foreach level,$(pin_check_abstracts),build/$(level)-base/layout/$(level).lef:build/$(level)-$(PIN_CHECK_AGAINST)/layout/$(level).lef)

pin-check:
	@status=0; \
	  for pair in $(pin_check_pairs); do \
	    python3 scripts/pin_check.py $${pair%%:*} $${pair#*:} || status=1; \
	  done; \
	  exit $$status

# each check fails on its bad input, by its own check
check-fourstate-case:
	@rm -rf $(checks_dir)/cases/fourstate
	@mkdir -p $(checks_dir)/cases/fourstate
	@cp -r rtl $(checks_dir)/cases/fourstate/
	@patch -s -p1 -d $(checks_dir)/cases/fourstate < tests/cases/fourstate_bvalid_unreset.patch
	@$(call fourstate_sim,$(addprefix $(checks_dir)/cases/fourstate/,$(call design_files,naartjie_tl1,base)),$(checks_dir)/cases/fourstate/run.log); \
	  status=$$?; grep -E '^(ERROR|FATAL)' $(checks_dir)/cases/fourstate/run.log | head -4; \
	  if [ $$status -ne 0 ] && grep -q 'fourstate: axi_bvalid is' $(checks_dir)/cases/fourstate/run.log; then \
	    echo "fourstate failed the copy whose bvalid is not reset, as it must"; \
	  else echo "fourstate did not fail the copy whose bvalid is not reset"; exit 1; fi

check-scan-shift-case: $(scan_cells)
	@( $(call scan_shift_command,scan_case,$(checks_dir)/cases/scan_shift,tests/cases/scan_shift_gated.v,) ); \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -qE '^scan_shift: chain 1, .* [1-9][0-9]* wrong' $(checks_dir)/cases/scan_shift/shift.log \
	    && grep -qE '^scan_shift: chain 0, .* 0 wrong' $(checks_dir)/cases/scan_shift/shift.log; then \
	    echo "scan shift failed the chain behind a clock gate without test enable, as it must"; \
	  else echo "scan shift did not fail the chain behind a clock gate without test enable"; exit 1; fi

check-pin-check-case:
	@mkdir -p $(checks_dir)/cases
	@python3 scripts/pin_check.py tests/cases/pin_check_base.def tests/cases/pin_check_base.def > /dev/null \
	  || { echo "pin_check fails the case's base against itself"; exit 1; }
	@python3 scripts/pin_check.py tests/cases/pin_check_base.def tests/cases/pin_check_moved.def \
	  > $(checks_dir)/cases/pin_check.log; status=$$?; cat $(checks_dir)/cases/pin_check.log; \
	  if [ $$status -eq 1 ] && grep -q '^  pin scan_in\[0\]: ' $(checks_dir)/cases/pin_check.log; then \
	    echo "pin_check failed the moved pin, as it must"; \
	  else echo "pin_check did not fail the moved pin"; exit 1; fi

check-own-cases: check-fourstate-case check-scan-shift-case check-pin-check-case

.PHONY: fourstate scan-shift pin-check check-own-cases check-fourstate-case check-scan-shift-case \
  check-pin-check-case

# the metal revision eco1 of the top: the four-state run of its patched RTL, and the scan shift of
# its routed top through the final partitions' chains
$(eval $(call fourstate_rules,eco1))
fourstate-eco1: eco1-sources

scan-shift-routed-naartjie_tl1-eco1: build/naartjie_tl1-eco1/layout/final.v $(foreach part,tl1_hub tl1_bank,$(call routed_netlist,$(part),final)) $(scan_cells)
	@$(call scan_shift_command,naartjie_tl1,$(checks_dir)/scan_shift/naartjie_tl1-eco1-routed,$(filter-out $(scan_cells),$^),$(scan_macros_naartjie_tl1))

.PHONY: scan-shift-routed-naartjie_tl1-eco1
