// Scan shift of the top's netlist, partitions linked in, through all twenty chains.
module top_scan_tb;

  localparam real PERIOD = 40.0;          // 25 MHz shift clock on both clocks

  logic        clk = 0;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // DUT IN SHIFT MODE
  // The tester gives both clocks the same edges in shift, so axi_clk is clk.
  jerboa_tfu dut (
    .clk           (clk),
    .axi_clk       (clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .desc_valid    (1'b0),
    .desc_ready    (),
    .desc_data     (128'd0),
    .fill_valid    (1'b0),
    .fill_ready    (),
    .fill_data     (128'd0),
    .req_valid     (),
    .req_ready     (1'b0),
    .req_data      (),
    .pix_valid     (),
    .pix_ready     (1'b0),
    .pix_data      (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (12'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (12'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   ()
  );

  scan_checker #(.CHAINS(20)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
