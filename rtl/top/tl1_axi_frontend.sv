module tl1_axi_frontend (
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        rst_n,

  // AXI4-Lite subordinate
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // accesses to the register file
  output logic        front_reset_n,
  output logic        write_request,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_acknowledge,
  input  logic        write_error,
  output logic        read_request,
  output logic [11:0] read_address,
  input  logic        read_acknowledge,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        reset_q;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        aw_full_q;
  logic        w_full_q;
  logic        ar_full_q;
  logic        write_posted_q;
  logic        write_request_q;
  logic        read_request_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic [11:0] write_address_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic [11:0] read_address_q;

  logic        ports_open;
  logic        aw_taken;
  logic        w_taken;
  logic        ar_taken;
  logic        b_taken;
  logic        r_taken;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic        write_post;
  logic        write_done;
  logic        read_done;

  // registered reset
  always_ff @(posedge aclk) begin
    reset_q <= aresetn;
  end

  assign front_reset_n = reset_q;

  // port gating
  // The raw resets close the readies in every cycle in which either domain is in reset.
  assign ports_open = rst_n & aresetn;
  assign axi_awready = awready_q & ports_open;
  assign axi_wready = wready_q & ports_open;
  assign axi_arready = arready_q & ports_open;
  assign axi_bvalid = bvalid_q & aresetn;
  assign axi_rvalid = rvalid_q & aresetn;
  assign axi_bresp = bresp_q;
  assign axi_rresp = rresp_q;
  assign axi_rdata = rdata_q;

  // handshakes
  assign aw_taken = axi_awvalid & axi_awready;
  assign w_taken = axi_wvalid & axi_wready;
  assign ar_taken = axi_arvalid & axi_arready;
  assign b_taken = axi_bvalid & axi_bready;
  assign r_taken = axi_rvalid & axi_rready;

  // write holding
  assign aw_full_next = (aw_full_q & ~b_taken) | aw_taken;
  assign w_full_next = (w_full_q & ~b_taken) | w_taken;
  assign write_post = aw_full_next & w_full_next & ~write_posted_q;
  assign write_done = write_posted_q & ~bvalid_q & (write_acknowledge == write_request_q);

  // read holding
  assign ar_full_next = (ar_full_q & ~r_taken) | ar_taken;
  assign read_done = ar_full_q & ~rvalid_q & (read_acknowledge == read_request_q);

  // control state
  // A ready also stays low for one cycle after a core reset ends, so that a core reset
  // that leaves in the middle of an aclk cycle still takes that whole cycle.
  always_ff @(posedge aclk) begin
    if (!reset_q) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      aw_full_q <= 1'b0;
      w_full_q <= 1'b0;
      ar_full_q <= 1'b0;
      write_posted_q <= 1'b0;
      write_request_q <= 1'b0;
      read_request_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
    end else begin
      awready_q <= ~aw_full_next & rst_n;
      wready_q <= ~w_full_next & rst_n;
      arready_q <= ~ar_full_next & rst_n;
      aw_full_q <= aw_full_next;
      w_full_q <= w_full_next;
      ar_full_q <= ar_full_next;
      write_posted_q <= (write_posted_q & ~b_taken) | write_post;
      write_request_q <= write_request_q ^ write_post;
      read_request_q <= read_request_q ^ ar_taken;

      if (write_done) begin
        bvalid_q <= 1'b1;
        bresp_q <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (b_taken) begin
        bvalid_q <= 1'b0;
      end

      if (read_done) begin
        rvalid_q <= 1'b1;
        rresp_q <= read_error ? RESP_SLVERR : RESP_OKAY;
      end else if (r_taken) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // access registers
  always_ff @(posedge aclk) begin
    if (aw_taken) begin
      write_address_q <= axi_awaddr;
    end
    if (w_taken) begin
      write_data_q <= axi_wdata;
      write_strobe_q <= axi_wstrb;
    end
    if (ar_taken) begin
      read_address_q <= axi_araddr;
    end
    if (read_done) begin
      rdata_q <= read_data;
    end
  end

  assign write_request = write_request_q;
  assign write_address = write_address_q;
  assign write_data = write_data_q;
  assign write_strobe = write_strobe_q;
  assign read_request = read_request_q;
  assign read_address = read_address_q;

endmodule
