set cell_area 1800.000
set macro_area 5890.330
set flops 4
