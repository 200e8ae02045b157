module tl1_tag_sram
  import tl1_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             read,
  input  logic             write,
  input  logic [SET_W-1:0] address,
  input  logic [TAG_W-1:0] write_tag,
  output logic [TAG_W-1:0] read_tag
);

  localparam int WORD_W = 46;

  logic [WORD_W-1:0] read_word;

  fakeram_32x46 u_ram (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({{(WORD_W - TAG_W){1'b0}}, write_tag}),
    .rd_out  (read_word)
  );

  assign read_tag = read_word[TAG_W-1:0];

  // the macro has one port, so a write leaves nothing to read; rst_n only qualifies the check
  read_in_write_cycle: assert property (@(posedge clk) disable iff (!rst_n) !(read && write));

endmodule
