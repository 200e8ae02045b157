# metal revisions: the released rtl/ and tb/ with each revision's patches, built in build/ECO/

ECO1_SIGNOFF_OUT ?= build/signoff

eco1_sources := $(shell find rtl tb -type f)

# a fresh copy for each apply, so that a patch that no longer applies without fuzz fails here
define eco_copy_rules
build/$(1)/$(2)/.patched: eco/$(1)/$(2).patch $(filter $(2)/%,$(eco1_sources))
	rm -rf build/$(1)/$(2)
	mkdir -p build/$(1)
	cp -r $(2) build/$(1)/$(2)
	cd build/$(1) && patch -p1 --no-backup-if-mismatch --batch --fuzz=0 --reject-file=- < $(CURDIR)/eco/$(1)/$(2).patch
	touch $$@
endef

$(eval $(call eco_copy_rules,eco1,rtl))
$(eval $(call eco_copy_rules,eco1,tb))

eco1-sources: build/eco1/rtl/.patched build/eco1/tb/.patched

# each patched file comes with its copy
$(filter build/eco1/rtl/%,$(call design_files,naartjie_tl1,eco1)): build/eco1/rtl/.patched ;

# the patched bench on eco1, then on the released base and final RTL
bench-eco1: eco1-sources
	$(SIGNOFF) run signoff/naartjie_tl1.toml -D variant=eco1 --only lock,design,bench --out $(ECO1_SIGNOFF_OUT)/naartjie_tl1-eco1
	$(SIGNOFF) run signoff/naartjie_tl1.toml -D variant=eco1-bench-base --only lock,design,bench --out $(ECO1_SIGNOFF_OUT)/naartjie_tl1-eco1-bench-base
	$(SIGNOFF) run signoff/naartjie_tl1.toml -D variant=eco1-bench-final --only lock,design,bench --out $(ECO1_SIGNOFF_OUT)/naartjie_tl1-eco1-bench-final

# with line and branch coverage and the mutants of the patched RTL
bench-mutants-eco1: eco1-sources
	$(SIGNOFF) run signoff/naartjie_tl1.toml -D variant=eco1 --only lock,design,bench,coverage,mutants --out $(ECO1_SIGNOFF_OUT)/naartjie_tl1-eco1

.PHONY: eco1-sources bench-eco1 bench-mutants-eco1
