module cts_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,

  // AXI4-Lite
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // requests to the core side
  output logic        rd_req_toggle,
  output logic [15:0] rd_address,
  input  logic        rd_ack_toggle,
  input  logic [31:0] rd_data,
  input  logic        rd_error,
  output logic        wr_req_toggle,
  output logic [15:0] wr_address,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_strobe,
  input  logic        wr_ack_toggle,
  input  logic        wr_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic aw_held;
  logic w_held;
  logic aw_held_next;
  logic w_held_next;
  logic wr_issue;
  logic wr_wait;
  logic wr_wait_next;
  logic wr_done;
  logic bvalid_next;
  logic rd_wait;
  logic rd_wait_next;
  logic rd_done;
  logic rvalid_next;

  // The core side runs on core_clk, which is synchronous at twice this rate,
  // so its acknowledge and status are sampled here directly. A request is in
  // flight while its toggle differs from the core's acknowledge.

  // write channel
  assign aw_fire = s_axi_awvalid & s_axi_awready;
  assign w_fire = s_axi_wvalid & s_axi_wready;
  assign aw_held_next = aw_held | aw_fire;
  assign w_held_next = w_held | w_fire;
  assign wr_issue = aw_held_next & w_held_next;
  assign wr_done = wr_wait & (~core_reset_n | (wr_ack_toggle == wr_req_toggle));
  assign wr_wait_next = (wr_wait & ~wr_done) | (wr_issue & core_reset_n);
  assign bvalid_next = (s_axi_bvalid & ~s_axi_bready) | wr_done | (wr_issue & ~core_reset_n);

  always_ff @(posedge clk) begin
    if (aw_fire) begin
      wr_address <= s_axi_awaddr;
    end
    if (w_fire) begin
      wr_data <= s_axi_wdata;
      wr_strobe <= s_axi_wstrb;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      wr_wait <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else begin
      aw_held <= aw_held_next & ~wr_issue;
      w_held <= w_held_next & ~wr_issue;
      wr_wait <= wr_wait_next;
      s_axi_bvalid <= bvalid_next;
      if (wr_done) begin
        s_axi_bresp <= (~core_reset_n | wr_error) ? SLVERR : OKAY;
      end else if (wr_issue & ~core_reset_n) begin
        s_axi_bresp <= SLVERR;
      end
      s_axi_awready <= core_reset_n & (wr_ack_toggle == wr_req_toggle) & ~wr_wait_next & ~bvalid_next & ~(aw_held_next & ~wr_issue);
      s_axi_wready <= core_reset_n & (wr_ack_toggle == wr_req_toggle) & ~wr_wait_next & ~bvalid_next & ~(w_held_next & ~wr_issue);
    end
  end

  // read channel
  assign ar_fire = s_axi_arvalid & s_axi_arready;
  assign rd_done = rd_wait & (~core_reset_n | (rd_ack_toggle == rd_req_toggle));
  assign rd_wait_next = (rd_wait & ~rd_done) | (ar_fire & core_reset_n);
  assign rvalid_next = (s_axi_rvalid & ~s_axi_rready) | rd_done | (ar_fire & ~core_reset_n);

  always_ff @(posedge clk) begin
    if (ar_fire) begin
      rd_address <= s_axi_araddr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_wait <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= 32'd0;
    end else begin
      rd_wait <= rd_wait_next;
      s_axi_rvalid <= rvalid_next;
      if (rd_done | (ar_fire & ~core_reset_n)) begin
        s_axi_rresp <= (~core_reset_n | rd_error) ? SLVERR : OKAY;
        s_axi_rdata <= core_reset_n ? rd_data : 32'd0;
      end
      s_axi_arready <= core_reset_n & (rd_ack_toggle == rd_req_toggle) & ~rd_wait_next & ~rvalid_next;
    end
  end

  // Request toggles follow only the core reset, so that a request passed on
  // before an AXI reset still meets its acknowledge afterwards.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      wr_req_toggle <= 1'b0;
      rd_req_toggle <= 1'b0;
    end else begin
      if (wr_issue & rst_n) begin
        wr_req_toggle <= ~wr_req_toggle;
      end
      if (ar_fire & rst_n) begin
        rd_req_toggle <= ~rd_req_toggle;
      end
    end
  end

endmodule
