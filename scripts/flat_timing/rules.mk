# flat timing of the top with every partition copy's routed netlist and parasitics, in both modes
# at the slow and fast corners, and the driver on its failing inputs

flat_timing_dir := build/flat
flat_timing_cases := tests/cases/flat_timing
flat_timing = python3 scripts/flat_timing/flat_timing.py

# every revision from its routed levels, a speed grade with its own constraints
flat_timing_sdc = $(if $(filter $(GRADES),$(1)),$(foreach mode,func shift,--sdc $(mode)=$(call mode_sdc,naartjie_tl1,$(1),$(mode))))
flat_timing_out = $(flat_timing_dir)$(if $(filter-out base,$(1)),-$(1))
flat_timing_inputs = $(foreach level,$(LEVELS),build/$(level)-$(1)/layout/final.v build/$(level)-$(1)/layout/final.spef)

define flat_timing_rules
flat-timing-$(1): $(call flat_timing_inputs,$(1))
	$(flat_timing) --revision $(1) $(call flat_timing_sdc,$(1)) --out $(call flat_timing_out,$(1))

.PHONY: flat-timing-$(1)
endef

$(foreach revision,$(REVISIONS) $(GRADES),$(eval $(call flat_timing_rules,$(revision))))

flat-timing: flat-timing-base

# the functional constraints with the period cut to 600 ps must fail on setup, the top's netlist
# without u_bank3 on the missing partition, the top's parasitics without the net of flt_ready
# on its bare driver, the top's parasitics with 200 fF added to flt_tag[9] on the port's slew
# and its driver's load, and the partitions' hold budget cut to 10 ps on rst_n into the hub
flat-timing-fails: $(call flat_timing_inputs,base)
	@rm -rf $(flat_timing_dir)/cases
	@mkdir -p $(flat_timing_dir)/cases/no_bank3 $(flat_timing_dir)/cases/no_net $(flat_timing_dir)/cases/loaded_net
	@sed -f $(flat_timing_cases)/drop_bank3.sed build/naartjie_tl1-base/layout/final.v \
	  > $(flat_timing_dir)/cases/no_bank3/final.v
	@$(flat_timing) --modes func --corners SS --top-netlist $(flat_timing_dir)/cases/no_bank3/final.v \
	  --out $(flat_timing_dir)/cases/no_bank3 > /dev/null; status=$$?; \
	  grep '^FAIL' $(flat_timing_dir)/cases/no_bank3/summary.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL: partition instance u_bank3 (tl1_bank) missing' $(flat_timing_dir)/cases/no_bank3/summary.txt; then \
	    echo "flat timing failed the netlist without u_bank3, as it must"; \
	  else echo "flat timing did not fail the netlist without u_bank3"; exit 1; fi
	@$(flat_timing) --modes func --corners SS --sdc func=$(flat_timing_cases)/naartjie_tl1.func_short_period.sdc \
	  --out $(flat_timing_dir)/cases/short_period > /dev/null; status=$$?; \
	  grep '^FAIL' $(flat_timing_dir)/cases/short_period/summary.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL func SS: setup slack negative on clk' $(flat_timing_dir)/cases/short_period/summary.txt; then \
	    echo "flat timing failed the constraints with the period cut to 600 ps, as it must"; \
	  else echo "flat timing did not fail the constraints with the period cut to 600 ps"; exit 1; fi
	@awk -v net=flt_ready -f $(flat_timing_cases)/drop_net.awk build/naartjie_tl1-base/layout/final.spef \
	  > $(flat_timing_dir)/cases/no_net/naartjie_tl1.spef
	@$(flat_timing) --modes func --corners SS --spef naartjie_tl1=$(flat_timing_dir)/cases/no_net/naartjie_tl1.spef \
	  --out $(flat_timing_dir)/cases/no_net > /dev/null; status=$$?; \
	  grep '^FAIL' $(flat_timing_dir)/cases/no_net/summary.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL func SS: 1 driver without parasitics that have a wire: flt_ready$$' $(flat_timing_dir)/cases/no_net/summary.txt; then \
	    echo "flat timing failed the parasitics without the net of flt_ready, as it must"; \
	  else echo "flat timing did not fail the parasitics without the net of flt_ready"; exit 1; fi
	@awk -v 'net=flt_tag[9]' -v load=0.2 -f $(flat_timing_cases)/load_net.awk build/naartjie_tl1-base/layout/final.spef \
	  > $(flat_timing_dir)/cases/loaded_net/naartjie_tl1.spef
	@$(flat_timing) --modes func --corners SS --spef naartjie_tl1=$(flat_timing_dir)/cases/loaded_net/naartjie_tl1.spef \
	  --out $(flat_timing_dir)/cases/loaded_net > /dev/null; status=$$?; \
	  grep '^FAIL' $(flat_timing_dir)/cases/loaded_net/summary.txt; \
	  if [ $$status -eq 1 ] \
	    && grep -Eq '^FAIL func SS: slew [0-9.]+ ps at flt_tag\[9\], limit 200\.00 ps$$' $(flat_timing_dir)/cases/loaded_net/summary.txt \
	    && grep -Eq '^FAIL func SS: capacitance [0-9.]+ fF at [^ ]+/Y, limit [0-9.]+ fF$$' $(flat_timing_dir)/cases/loaded_net/summary.txt; then \
	    echo "flat timing failed the parasitics with flt_tag[9] loaded, as it must"; \
	  else echo "flat timing did not fail the parasitics with flt_tag[9] loaded"; exit 1; fi
	@$(flat_timing) --modes func --corners FF --port-hold-budget-ps 10 \
	  --out $(flat_timing_dir)/cases/small_budget > /dev/null; status=$$?; \
	  grep '^FAIL' $(flat_timing_dir)/cases/small_budget/summary.txt; \
	  if [ $$status -eq 1 ] \
	    && grep -Eq '^FAIL func FF: rst_n into u_hub: the top.s launch stands [0-9.]+ ps before the partition.s reference register, over its hold budget of 10\.0 ps$$' $(flat_timing_dir)/cases/small_budget/summary.txt; then \
	    echo "flat timing failed the partitions' hold budget cut to 10 ps, as it must"; \
	  else echo "flat timing did not fail the partitions' hold budget cut to 10 ps"; exit 1; fi

.PHONY: flat-timing flat-timing-fails
