  // AXI4-Lite master tasks, driven on the falling edge of axi_clk

  task automatic axi_take_b(output logic [1:0] response);
    bready = 1'b1;
    for (int i = 0; i < 2000 && !bvalid; i++) begin
      @(posedge axi_clk);
    end
    if (!bvalid) begin
      @(posedge axi_clk);
    end
    response = bvalid ? bresp : 2'bxx;
    @(negedge axi_clk);
    bready = 1'b0;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] value, input logic [3:0] strobe, output logic [1:0] response);
    @(negedge axi_clk);
    awaddr = address;
    awvalid = 1'b1;
    wdata = value;
    wstrb = strobe;
    wvalid = 1'b1;
    fork
      begin
        for (int i = 0; i < 2000; i++) begin
          @(posedge axi_clk);
          if (awready) break;
        end
        @(negedge axi_clk);
        awvalid = 1'b0;
      end
      begin
        for (int i = 0; i < 2000; i++) begin
          @(posedge axi_clk);
          if (wready) break;
        end
        @(negedge axi_clk);
        wvalid = 1'b0;
      end
    join
    axi_take_b(response);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] value, output logic [1:0] response);
    @(negedge axi_clk);
    araddr = address;
    arvalid = 1'b1;
    for (int i = 0; i < 2000; i++) begin
      @(posedge axi_clk);
      if (arready) break;
    end
    @(negedge axi_clk);
    arvalid = 1'b0;
    rready = 1'b1;
    for (int i = 0; i < 2000 && !rvalid; i++) begin
      @(posedge axi_clk);
    end
    if (!rvalid) begin
      @(posedge axi_clk);
    end
    value = rvalid ? rdata : 32'hxxxxxxxx;
    response = rvalid ? rresp : 2'bxx;
    @(negedge axi_clk);
    rready = 1'b0;
  endtask
