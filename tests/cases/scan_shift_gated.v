module scan_case (clk,
    enable,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input enable;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire tie_low;
 wire test_enable_low;
 wire chain0_1;
 wire chain0_2;
 wire chain0_3;
 wire chain0_4;
 wire chain1_1;
 wire chain1_2;
 wire chain1_3;

 TIELOx1_ASAP7_75t_R tie_0 (.L(tie_low));
 TIELOx1_ASAP7_75t_R tie_1 (.L(test_enable_low));
 ICGx4_ASAP7_75t_R clockgate_0 (.ENA(enable),
    .GCLK(gated_clk),
    .SE(test_enable_low),
    .CLK(clk));
 SDFHx1_ASAP7_75t_R \first.q[0]  (.CLK(clk),
    .D(tie_low),
    .QN(chain0_1),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_L rebuffer_0 (.A(chain0_1),
    .Y(chain0_2));
 SDFHx1_ASAP7_75t_R \first.q[1]  (.CLK(clk),
    .D(tie_low),
    .QN(chain0_3),
    .SE(scan_en),
    .SI(chain0_2));
 SDFHx2_ASAP7_75t_SL \first.q[2]  (.CLK(clk),
    .D(tie_low),
    .QN(chain0_4),
    .SE(scan_en),
    .SI(chain0_3));
 BUFx4_ASAP7_75t_R scan_out_buffer_0 (.A(chain0_4),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \second.q[0]  (.CLK(clk),
    .D(tie_low),
    .QN(chain1_1),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \second.q[1]  (.CLK(gated_clk),
    .D(tie_low),
    .QN(chain1_2),
    .SE(scan_en),
    .SI(chain1_1));
 SDFHx1_ASAP7_75t_R \second.q[2]  (.CLK(clk),
    .D(tie_low),
    .QN(chain1_3),
    .SE(scan_en),
    .SI(chain1_2));
 BUFx4_ASAP7_75t_R scan_out_buffer_1 (.A(chain1_3),
    .Y(scan_out[1]));
endmodule
