package tl1_hub_tb_pkg;

  import tl1_pkg::*;

  // content of a chunk in the stand-in L2
  function automatic logic [CHUNK_BITS-1:0] chunk_value(logic [LINE_W-1:0] line, logic [CHUNK_W-1:0] chunk);
    logic [63:0] low;
    logic [63:0] high;
    low = {23'b0, line} * 64'h9e3779b97f4a7c15 + {61'b0, chunk} * 64'hc2b2ae3d27d4eb4f + 64'h1;
    high = {low[31:0], low[63:32]} ^ ({23'b0, line} << 20) ^ {61'b0, chunk};
    return {high, low};
  endfunction

  function automatic logic [BEAT_BITS-1:0] sector_value(logic [LINE_W-1:0] line, logic [1:0] sector);
    return {chunk_value(line, {sector, 1'b1}), chunk_value(line, {sector, 1'b0})};
  endfunction

  function automatic logic [SLOT_W-1:0] make_slot(logic valid, logic [LINE_W-1:0] line, logic [CHUNK_W-1:0] chunk);
    return {valid, line, chunk};
  endfunction

  // line address from bank, set and tag
  function automatic logic [LINE_W-1:0] make_line(logic [1:0] bank, logic [SET_W-1:0] set, logic [TAG_W-1:0] tag);
    return {tag, set, bank};
  endfunction

endpackage
