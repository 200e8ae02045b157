BUILD := $(abspath ../build/model)
RUMUR := rumur
THREADS := 4
LIMIT := 300
RUMUR_FLAGS := --pack-state off --set-capacity 2147483648 --counterexample-trace full
CC := cc
CFLAGS := -O2 -mcx16

# name, source, constants
MODELS := protocol-base protocol-final pipeline-base pipeline-final

protocol-base := protocol SECTORED=false QUADS=3
protocol-final := protocol SECTORED=true QUADS=2
pipeline-base := pipeline SECTORED=false QUADS=2
pipeline-final := pipeline SECTORED=true QUADS=2

# each broken variant and the error that it must end with
FAULTS := protocol-fault-o3 protocol-fault-head \
          pipeline-fault-o1 pipeline-fault-o2 pipeline-fault-o3 pipeline-fault-l3 \
          pipeline-fault-alias pipeline-fault-search pipeline-fault-hold

protocol-fault-o3 := protocol SECTORED=true QUADS=2 FAULT=1
protocol-fault-o3.expect := second request for one fill id and sector
protocol-fault-head := protocol SECTORED=false QUADS=3 FAULT=2
protocol-fault-head.expect := line unlocked while a request for it is outstanding
pipeline-fault-o1 := pipeline SECTORED=false QUADS=2 FAULT=1
pipeline-fault-o1.expect := read of undefined value
pipeline-fault-o2 := pipeline SECTORED=false QUADS=2 FAULT=2
pipeline-fault-o2.expect := return data is not the line's data
pipeline-fault-o3 := pipeline SECTORED=true QUADS=2 FAULT=3
pipeline-fault-o3.expect := second request for one fill id and sector
pipeline-fault-l3 := pipeline SECTORED=false QUADS=2 FAULT=4
pipeline-fault-l3.expect := deadlock
pipeline-fault-alias := pipeline SECTORED=false QUADS=2 FAULT=5
pipeline-fault-alias.expect := deadlock
pipeline-fault-search := pipeline SECTORED=true QUADS=2 FAULT=6
pipeline-fault-search.expect := second request for one fill id and sector
pipeline-fault-hold := pipeline SECTORED=false QUADS=2 HOLD_DEPTH=1
pipeline-fault-hold.expect := hold register overflow

.PHONY: all faults clean $(MODELS) $(FAULTS)

all: $(MODELS)

faults: $(FAULTS)

$(BUILD):
	mkdir -p $@

# A variant is the model with some of its constants replaced. A broken variant is checked on
# one thread, because the first error that several threads find, and its trace, can differ
# from run to run.
define variant
$(BUILD)/$(1).m: $(word 1,$($(1))).m Makefile | $(BUILD)
	sed $(foreach c,$(wordlist 2,9,$($(1))),-e 's/^  $(word 1,$(subst =, ,$(c))):.*/  $(word 1,$(subst =, ,$(c))): $(word 2,$(subst =, ,$(c)));/') $$< > $$@

$(BUILD)/$(1): $(BUILD)/$(1).m
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found: install the rumur package"; exit 1; }
	$(RUMUR) --threads $(2) $(RUMUR_FLAGS) --output $$@.c $$<
	$(CC) $(CFLAGS) -o $$@ $$@.c -lpthread
endef

$(foreach m,$(MODELS),$(eval $(call variant,$(m),$(THREADS))))
$(foreach m,$(FAULTS),$(eval $(call variant,$(m),1)))

# a model passes only when the checker ends in time and reports no error
$(MODELS): %: $(BUILD)/%
	@status=0; /usr/bin/time -f "%e s, %M KB" -o $<.time timeout $(LIMIT) $< > $<.log 2>&1 || status=$$?; \
	echo "$@: exit $$status, $$(grep -h 'states,' $<.log | tail -n 1 | sed 's/^[[:space:]]*//'), $$(cat $<.time | tail -n 1)"; \
	test $$status -eq 0 && grep -q 'No error found' $<.log

# a broken variant must fail, and with its own error
$(FAULTS): %: $(BUILD)/%
	@status=0; timeout $(LIMIT) $< > $<.log 2>&1 || status=$$?; \
	echo "$@: exit $$status, $$(grep -h -A 2 'error trace for the error' $<.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	test $$status -eq 1 && grep -qF "$($@.expect)" $<.log

clean:
	rm -rf $(BUILD)
