set cell_area 1674.500
set macro_area 5890.330
set flops 3
