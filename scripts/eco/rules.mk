# the layer comparison of a metal-only change, and its failing case

ECO_PYTHON ?= $(or $(PYTHON_EXE),python3)
eco_case_dir := build/eco/cases/compare
eco_free_layers := M1 M2 M3 M4 V1 V2 V3

# an M5 strap moved inside a cell that is placed twice must fail as frozen, while the rerouted
# M3 wire beside it is listed as free
check-eco-compare-fails:
	@mkdir -p $(eco_case_dir)
	@$(ECO_PYTHON) tests/cases/eco_compare/make_pair.py --out $(eco_case_dir)
	@$(ECO_PYTHON) scripts/eco/compare_layers.py $(eco_case_dir)/before.gds $(eco_case_dir)/after.gds \
	  --free $(eco_free_layers) > $(eco_case_dir)/compare.log; status=$$?; cat $(eco_case_dir)/compare.log; \
	  if [ $$status -eq 1 ] \
	    && grep -q '^FAIL compare_layers: frozen layer M5 (50/0) differs by 0\.128000 um2$$' $(eco_case_dir)/compare.log \
	    && grep -Eq '^30/0 +M3 +no ' $(eco_case_dir)/compare.log \
	    && [ $$(grep -c '^FAIL' $(eco_case_dir)/compare.log) -eq 1 ]; then \
	    echo "compare_layers failed the moved M5 strap, as it must"; \
	  else echo "compare_layers did not fail the moved M5 strap alone"; exit 1; fi

.PHONY: check-eco-compare-fails
