package tl1_rev_pkg;

  localparam bit SECTORED = 1'b0;

endpackage
