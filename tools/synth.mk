# synthesis with gatesyn and equivalence with eqcheck, for every level and revision

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_THREADS ?= 4

LEVELS := tl1_bank tl1_hub naartjie_tl1
REVISIONS := base final lp
# the speed grade of the final revision, which has constraints of its own
GRADES := 950
func_sdc = constraints/$(1)$(if $(filter $(GRADES),$(2)),-$(2)).func.sdc
mode_sdc = constraints/$(1)$(if $(filter $(GRADES),$(2)),-$(2)).$(3).sdc

# libraries
cell_dir := $(PLATFORM_DIR)/lib/NLDM
cell_libs := $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(cell_dir)/asap7sc7p5t_*_$(vt)_SS_nldm_2*)))
macros_tl1_bank := fakeram_32x46 fakeram_256x128
macros_tl1_hub := fakeregfile_64x64
macros_naartjie_tl1 :=
macro_libs = $(foreach macro,$(macros_$(1)),$(cell_dir)/$(macro).lib)

# hardened blocks stay instances at the top
blackboxes_tl1_bank :=
blackboxes_tl1_hub :=
blackboxes_naartjie_tl1 := tl1_bank tl1_hub

# the RTL of a level is the file list of its design description
design_json = designs/$(1)-$(2).json
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_json,$(1),$(2)) 2>/dev/null)

# build/LEVEL-REVISION/synth: netlist, the constraints it was built for, cell and timing reports
define synth_rules
build/$(1)-$(2)/synth/synth.v: $(call design_json,$(1),$(2)) $(call design_files,$(1),$(2)) $(call func_sdc,$(1),$(2)) constraints/$(1).shift.sdc tools/synth.tcl tools/synth.mk
	rm -rf build/$(1)-$(2)/synth
	mkdir -p build/$(1)-$(2)/synth
	cp $(call func_sdc,$(1),$(2)) constraints/$(1).shift.sdc build/$(1)-$(2)/synth/
	SYNTH_TOP=$(1) \
	SYNTH_OUT=build/$(1)-$(2)/synth \
	SYNTH_SDC=$(call func_sdc,$(1),$(2)) \
	SYNTH_SOURCES="$(call design_files,$(1),$(2))" \
	SYNTH_MACRO_LIBS="$(call macro_libs,$(1))" \
	SYNTH_BLACKBOXES="$(blackboxes_$(1))" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_SETUP_UNCERTAINTY=$(synth_setup_uncertainty_$(1)_$(2)) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	gatesyn tools/synth.tcl > build/$(1)-$(2)/synth/synth.log 2>&1 || { tail -30 build/$(1)-$(2)/synth/synth.log; exit 1; }
	grep -E 'FLOW-040|ERROR' build/$(1)-$(2)/synth/synth.log

synth-$(1)-$(2): build/$(1)-$(2)/synth/synth.v
.PHONY: synth-$(1)-$(2)
endef

# build/LEVEL-REVISION/eqcheck: the RTL as reference and a netlist, both without scan
# outputs; eqcheck refuses inputs through a link or in its own folder, so it runs in the
# real build folder with its inputs one folder below. Where the reference holds x (a read
# past the end of an array that is not a power of two deep, say), any value matches it.
define eqcheck_rules
equiv-$(1)-$(2): $$(or $$(NETLIST),build/$(1)-$(2)/synth/synth.v)
	rm -rf build/$(1)-$(2)/eqcheck
	mkdir -p build/$(1)-$(2)/eqcheck
	gatesyn ref --top $(1) $(foreach lib,$(cell_libs) $(call macro_libs,$(1)),--lib $(lib)) \
	  $(foreach module,$(blackboxes_$(1)),--blackbox $(module)) --hierarchical --remove-port scan_out \
	  --findings build/$(1)-$(2)/eqcheck/findings.txt -o build/$(1)-$(2)/eqcheck/ref.v \
	  $(call design_files,$(1),$(2)) > build/$(1)-$(2)/eqcheck/ref.log 2>&1 || { cat build/$(1)-$(2)/eqcheck/ref.log; exit 1; }
	python3 tools/strip_ports.py $$< build/$(1)-$(2)/eqcheck/netlist.v --top $(1) --port scan_out
	golden_x=free; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' build/$(1)-$(2)/eqcheck/findings.txt; then golden_x=dont_care; fi; \
	  sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(cell_libs) $(call macro_libs,$(1)),'$(lib)'))|" \
	  -e "s|@GOLDEN_X@|$$$$golden_x|" tools/eqcheck/$(1).yaml > build/$(1)-$(2)/eqcheck/job.yaml
	cd $$(realpath build/$(1)-$(2)) && eqcheck --config eqcheck/job.yaml > eqcheck/eqcheck.log 2>&1; \
	  status=$$$$?; grep Verdict eqcheck/eqcheck.log; exit $$$$status

.PHONY: equiv-$(1)-$(2)
endef

comma := ,
empty :=
space := $(empty) $(empty)

# netlists that are not synthesized from their RTL, but made from another revision's
copied_netlists := tl1_bank-lp

$(foreach level,$(LEVELS),$(foreach revision,$(REVISIONS),\
  $(if $(filter $(copied_netlists),$(level)-$(revision)),,$(eval $(call synth_rules,$(level),$(revision))))))
$(foreach level,$(LEVELS),$(foreach revision,$(REVISIONS),$(eval $(call eqcheck_rules,$(level),$(revision)))))

# the top's metal revision eco1, from its patched RTL
$(eval $(call synth_rules,naartjie_tl1,eco1))

# the 950 MHz grade: the hub and the top at the grade's period, the top with 50 ps of setup
# uncertainty more than the constraints', since at theirs its counters' carry chains came out of
# synthesis 50 ps longer and missed setup by 24 ps at sign-off; the bank keeps the final
# revision's netlist, since synthesis at the shorter period grows what its outline must hold
synth_setup_uncertainty_naartjie_tl1_950 := 85
$(foreach level,tl1_hub naartjie_tl1,$(eval $(call synth_rules,$(level),950)))
$(foreach level,$(LEVELS),$(eval $(call eqcheck_rules,$(level),950)))

build/tl1_bank-950/synth/synth.v: build/tl1_bank-final/synth/synth.v $(call design_json,tl1_bank,950) $(call design_files,tl1_bank,950)
	rm -rf build/tl1_bank-950/synth
	mkdir -p build/tl1_bank-950/synth
	cp -r build/tl1_bank-final/synth/. build/tl1_bank-950/synth/
	cp $(call func_sdc,tl1_bank,950) build/tl1_bank-950/synth/

synth-tl1_bank-950: build/tl1_bank-950/synth/synth.v
synth-950: $(foreach level,$(LEVELS),synth-$(level)-950)
equiv-950: $(foreach level,$(LEVELS),equiv-$(level)-950)
.PHONY: synth-tl1_bank-950 synth-950 equiv-950

# lp's bank: the final revision's netlist with a clock gate in front of each SRAM clock pin, as lp's
# wrappers have, enabled by that SRAM's ce_in; a synthesis of lp's RTL came out 14.4 um2 larger
# than the final bank after scan, where the outline had 6 um2 left below 56% with the spares
build/tl1_bank-lp/synth/synth.v: build/tl1_bank-final/synth/synth.v scripts/gate_sram_clocks.py \
  $(call design_json,tl1_bank,lp) $(call design_files,tl1_bank,lp)
	rm -rf build/tl1_bank-lp/synth
	mkdir -p build/tl1_bank-lp/synth
	cp -r build/tl1_bank-final/synth/. build/tl1_bank-lp/synth/
	python3 scripts/gate_sram_clocks.py build/tl1_bank-final/synth/synth.v --out build/tl1_bank-lp/synth/synth.v \
	  --macros $(macros_tl1_bank) --count 8

synth-tl1_bank-lp: build/tl1_bank-lp/synth/synth.v
.PHONY: synth-tl1_bank-lp

synth: $(foreach level,$(LEVELS),$(foreach revision,$(REVISIONS),synth-$(level)-$(revision)))
equiv: $(foreach level,$(LEVELS),$(foreach revision,$(REVISIONS),equiv-$(level)-$(revision)))
.PHONY: synth equiv
