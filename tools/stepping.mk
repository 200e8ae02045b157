# the low-power stepping lp on poppy, in four states: its three SRAM wrappers with a count of the
# rising edges at every macro clock pin, and each check failing on a bad wrapper from tests/cases

stepping_checks_dir := build/checks/stepping

gated_sram_models := models/ICGx1_ASAP7_75t_R.sv models/fakeram_32x46.sv models/fakeram_256x128.sv \
  models/fakeregfile_64x64.sv
gated_sram_sources = $(addprefix $(1)/,tl1_pkg.sv lib/tl1_clock_gate.sv lib/tl1_data_sram.sv lib/tl1_tag_sram.sv \
  lib/tl1_window_ram.sv)

# arguments: the RTL folder, the log
gated_sram_sim = poppy sim --timescale 1ns/1ps --seed 1 --top tl1_gated_sram_tb $(call gated_sram_sources,$(1)) \
  $(gated_sram_models) tests/lp/tl1_gated_sram_tb.sv > $(2) 2>&1

# a run passes only where the simulator ends cleanly and the bench reports its pass
gated-sram-lp: lp-sources
	@mkdir -p $(stepping_checks_dir)
	@$(call gated_sram_sim,build/lp/rtl,$(stepping_checks_dir)/gated_sram.log); \
	  status=$$?; grep -E '^(gated_sram: |ERROR|FATAL)' $(stepping_checks_dir)/gated_sram.log | head -20; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(stepping_checks_dir)/gated_sram.log; then \
	    echo "gated SRAM bench of lp: FAIL"; exit 1; fi; \
	  echo "gated SRAM bench of lp: PASS"

# a copy of lp's RTL with a case's patch; arguments: the case, the patch
define stepping_case_copy
rm -rf $(stepping_checks_dir)/cases/$(1) && mkdir -p $(stepping_checks_dir)/cases/$(1) && \
  cp -r build/lp/rtl $(stepping_checks_dir)/cases/$(1)/ && \
  patch -s -p1 -d $(stepping_checks_dir)/cases/$(1) < $(2)
endef

# the data SRAM's gate held open: the wrapper bench counts an edge in an idle cycle
check-gated-sram-case: lp-sources
	@$(call stepping_case_copy,gate_open,tests/cases/lp_data_gate_open.patch)
	@$(call gated_sram_sim,$(stepping_checks_dir)/cases/gate_open/rtl,$(stepping_checks_dir)/cases/gate_open/run.log); \
	  status=$$?; grep -E '^ERROR' $(stepping_checks_dir)/cases/gate_open/run.log | head -3; \
	  if [ $$status -ne 0 ] && grep -q 'data SRAM clk: 1 edges in a cycle that leaves it idle' \
	    $(stepping_checks_dir)/cases/gate_open/run.log; then \
	    echo "the gated SRAM bench failed the data SRAM whose gate is held open, as it must"; \
	  else echo "the gated SRAM bench did not fail the data SRAM whose gate is held open"; exit 1; fi

# the data SRAM's gate opened for reads alone: the bank's lookups after idle spells read lost fills
check-idle-reads-case: lp-sources
	@$(call stepping_case_copy,gate_reads_only,tests/cases/lp_data_gate_reads_only.patch)
	@sed 's#^build/lp/rtl/#$(stepping_checks_dir)/cases/gate_reads_only/rtl/#' tests/bank/lp.f \
	  > $(stepping_checks_dir)/cases/gate_reads_only/bank.f
	@poppy sim --timescale 1ns/1ps --seed 1 --top tl1_bank_tb -f $(stepping_checks_dir)/cases/gate_reads_only/bank.f \
	  +test=idle > $(stepping_checks_dir)/cases/gate_reads_only/run.log 2>&1; \
	  status=$$?; grep -E '^ERROR' $(stepping_checks_dir)/cases/gate_reads_only/run.log | head -3; \
	  if [ $$status -ne 0 ] && grep -q 'returned wrong data' $(stepping_checks_dir)/cases/gate_reads_only/run.log; then \
	    echo "the bank's idle-read case failed the data SRAM whose gate misses fills, as it must"; \
	  else echo "the bank's idle-read case did not fail the data SRAM whose gate misses fills"; exit 1; fi

check-stepping-cases: check-gated-sram-case check-idle-reads-case

.PHONY: gated-sram-lp check-gated-sram-case check-idle-reads-case check-stepping-cases
