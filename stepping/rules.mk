# the low-power stepping lp: the released rtl/ and tb/ with eco1's patches and then the stepping's
# own, built in build/lp/

STEPPING_SIGNOFF_OUT ?= build/signoff-bench

lp_sources := $(shell find rtl tb -type f)

# a fresh copy for each apply, so that a patch that no longer applies without fuzz fails here
define stepping_copy_rules
build/lp/$(1)/.patched: eco/eco1/$(1).patch stepping/lp/$(1).patch $(filter $(1)/%,$(lp_sources))
	rm -rf build/lp/$(1)
	mkdir -p build/lp
	cp -r $(1) build/lp/$(1)
	cd build/lp && patch -p1 --no-backup-if-mismatch --batch --fuzz=0 --reject-file=- < $(CURDIR)/eco/eco1/$(1).patch
	cd build/lp && patch -p1 --no-backup-if-mismatch --batch --fuzz=0 --reject-file=- < $(CURDIR)/stepping/lp/$(1).patch
	touch $$@
endef

$(eval $(call stepping_copy_rules,rtl))
$(eval $(call stepping_copy_rules,tb))

lp-sources: build/lp/rtl/.patched build/lp/tb/.patched

# each patched file comes with its copy
$(sort $(filter build/lp/%,$(foreach level,tl1_bank tl1_hub naartjie_tl1,$(call design_files,$(level),lp)))): build/lp/rtl/.patched ;

# the bench of lp on its RTL, with line and branch coverage and its mutants
bench-lp: lp-sources
	$(SIGNOFF) run signoff/naartjie_tl1.toml -D variant=lp -D partitions=lp --only lock,design,bench,coverage,mutants \
	  --out $(STEPPING_SIGNOFF_OUT)/naartjie_tl1-lp

.PHONY: lp-sources bench-lp
