// Scan shift of the partition's netlist through its four chains.
module partition_scan_tb;

  localparam real PERIOD = 40.0;          // 25 MHz shift clock

  logic       clk = 0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // DUT IN SHIFT MODE
  filter_partition dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .desc_valid       (1'b0),
    .desc_ready       (),
    .desc_data        (64'd0),
    .res_valid        (),
    .res_ready        (1'b0),
    .res_data         (),
    .fetch_done       (),
    .bcast_valid      (1'b0),
    .bcast_data       (128'd0),
    .bcast_addr_even  (8'd0),
    .bcast_addr_odd   (8'd0),
    .bcast_write_even (1'b0),
    .bcast_write_odd  (1'b0),
    .bcast_tag_level  (4'd0),
    .bcast_tag_row    (12'd0),
    .bcast_tag_column (8'd0),
    .bcast_last       (1'b0),
    .bcast_flush      (1'b0),
    .cfg_level        (4'd0),
    .cfg_width        (12'd0),
    .cfg_height       (12'd0)
  );

  scan_checker #(.CHAINS(4)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
