root := $(abspath ../..)
build := $(root)/build/hub/verilator

.PHONY: verilator
verilator:
	cd $(root) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tl1_hub_tb -f tests/hub/hub.f -Mdir $(build) -j 4 -o tl1_hub_tb
	cd $(root) && $(build)/tl1_hub_tb
