# the metal revision eco1 of the final top: run with -D variant=eco1 -D partitions=final, so that it
# reads the final partitions' views and cites their final runs
include = "signoff/naartjie_tl1.toml"

# the change connects spares in metal only, on M2 to M7 and the vias V1 to V6; every base layer,
# M1, and the supply layers M8 and M9 with the vias to them keep the frozen final top's shapes.
# Held at M5 and above, the counters' gate enables missed setup by 98 ps (runs, spare cells and the
# metal-only change)
[frozen]
start = "build/naartjie_tl1-final/layout/final.def"
keep = ["base_layers", "pins", "outline", "ports", "clock_tree"]
layers = ["M1", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the metal-only change eco1 (CTRL.FREEZE and CONFIG.METAL_REVISION) on the frozen final top's spares"
# the spare scan flip-flop spare_c003_sdfhx1_0 becomes the FREEZE register and takes the name that
# synthesis gives the patched RTL's register, so that the equivalence checks pair the two; the
# clock tree keeps it as the same sink in the same place, and reads the new name as one sink
# removed and one added
except = ["spare_c003_sdfhx1_0", "u_register_file.freeze_q$_SDFFE_PP0P_"]
