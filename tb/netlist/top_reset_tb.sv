// Four-state reset run of the top's netlist, partitions linked in, with light traffic.
module top_reset_tb;

  localparam real PERIOD = 7.482;
  localparam int RESET_CYCLES = 8;        // shortest rst_n, and 4 axi_clk cycles of axi_rst_n
  localparam int RUN_CYCLES = 400;
  localparam int FIRST_COLUMN = 100;
  localparam int ROW = 50;

  logic         clk = 0;
  logic         axi_clk = 0;
  logic         rst_n = 0;
  logic         axi_rst_n = 0;
  logic         desc_valid = 0;
  logic [127:0] desc_data = '0;
  logic         fill_valid = 0;
  logic [127:0] fill_data = '0;
  logic         req_ready = 0;
  logic         pix_ready = 0;
  logic         s_axi_awvalid = 0;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bready = 0;
  logic         s_axi_arvalid = 0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rready = 0;
  logic [19:0]  scan_in = '0;
  wire  [19:0]  scan_out;
  wire          desc_ready;
  wire          fill_ready;
  wire          req_valid;
  wire  [31:0]  req_data;
  wire          pix_valid;
  wire  [63:0]  pix_data;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire          s_axi_bvalid;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_arready;
  wire          s_axi_rvalid;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  // CLOCKS
  // axi_clk rises with every other clk edge. Both are driven from the bench, never
  // one from the other, so no flop sees the other domain's edge a delta late.
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 2);
    forever begin
      axi_clk = 1;
      #PERIOD;
      axi_clk = 0;
      #PERIOD;
    end
  end

  jerboa_tfu dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // CONTROL OUTPUT CHECK
  localparam int CONTROLS = 11;

  string names [CONTROLS] = '{"desc_ready", "fill_ready", "req_valid", "pix_valid", "s_axi_awready",
                              "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready",
                              "s_axi_rvalid", "s_axi_rresp"};
  logic [1:0] controls [CONTROLS];
  int unknown_count [CONTROLS];
  int first_unknown [CONTROLS];
  int cycle = 0;
  int failures = 0;
  logic checking = 0;
  string dump_file;

  assign controls[0] = {1'b0, desc_ready};
  assign controls[1] = {1'b0, fill_ready};
  assign controls[2] = {1'b0, req_valid};
  assign controls[3] = {1'b0, pix_valid};
  assign controls[4] = {1'b0, s_axi_awready};
  assign controls[5] = {1'b0, s_axi_wready};
  assign controls[6] = {1'b0, s_axi_bvalid};
  assign controls[7] = s_axi_bresp;
  assign controls[8] = {1'b0, s_axi_arready};
  assign controls[9] = {1'b0, s_axi_rvalid};
  assign controls[10] = s_axi_rresp;

  always @(negedge clk)
    if (checking) begin
      for (int index = 0; index < CONTROLS; index++)
        if ($isunknown(controls[index])) begin
          if (unknown_count[index] == 0)
            first_unknown[index] = cycle;
          unknown_count[index]++;
          failures++;
        end
      cycle++;
    end

  // TRAFFIC COUNT
  int descriptors = 0;
  int requests = 0;
  int fill_beats = 0;
  int pixel_beats = 0;
  int register_writes = 0;
  int register_reads = 0;

  always @(posedge clk)
    if (checking) begin
      descriptors += int'(desc_valid === 1'b1 && desc_ready === 1'b1);
      requests += int'(req_valid === 1'b1 && req_ready === 1'b1);
      fill_beats += int'(fill_valid === 1'b1 && fill_ready === 1'b1);
      pixel_beats += int'(pix_valid === 1'b1 && pix_ready === 1'b1);
    end

  // RANDOM BITS
  logic [31:0] random_state = 32'h8765_4321;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // FRAME-STORE READER
  // Every accepted request is answered with eight beats in request order. Ready
  // inputs stay low until the core leaves reset.
  int tiles_owed = 0;
  int beat = 0;

  always @(posedge clk) begin
    if (req_valid === 1'b1 && req_ready)
      tiles_owed++;
    if (fill_valid && fill_ready === 1'b1) begin
      beat++;
      if (beat == 8) begin
        beat = 0;
        tiles_owed--;
      end
    end
  end

  always @(negedge clk)
    if (checking) begin
      req_ready <= next_random() % 4 != 0;
      pix_ready <= next_random() % 4 != 0;
      if (!fill_valid || fill_ready === 1'b1) begin
        fill_valid <= tiles_owed > 0 && next_random() % 8 != 0;
        for (int texel = 0; texel < 4; texel++)
          fill_data[32 * texel +: 32] <= {2'b00, next_random() % 32'h4000_0000};
      end
    end

  // REGISTER ACCESS
  task automatic register_write(logic [11:0] address, logic [31:0] value);
    @(negedge axi_clk);
    s_axi_awvalid = 1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hf;
    s_axi_bready = 1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(posedge axi_clk);
      if (s_axi_awready === 1'b1)
        s_axi_awvalid = 0;
      if (s_axi_wready === 1'b1)
        s_axi_wvalid = 0;
    end
    while (s_axi_bvalid !== 1'b1)
      @(posedge axi_clk);
    register_writes++;
    @(negedge axi_clk);
    s_axi_bready = 0;
  endtask

  task automatic register_read(logic [11:0] address);
    @(negedge axi_clk);
    s_axi_arvalid = 1;
    s_axi_araddr = address;
    s_axi_rready = 1;
    @(posedge axi_clk);
    while (s_axi_arready !== 1'b1)
      @(posedge axi_clk);
    s_axi_arvalid = 0;
    while (s_axi_rvalid !== 1'b1)
      @(posedge axi_clk);
    register_reads++;
    @(negedge axi_clk);
    s_axi_rready = 0;
  endtask

  // DESCRIPTORS
  // A 1:1 copy along one source row, the first one opening the frame.
  task automatic send_descriptor(int index);
    logic [127:0] descriptor;
    descriptor = '0;
    descriptor[19:0] = 20'((FIRST_COLUMN + index) * 256 + 128);
    descriptor[39:20] = 20'(ROW * 256 + 128);
    descriptor[59:40] = 20'd1024;
    descriptor[119:100] = 20'd1024;
    descriptor[120] = index == 0;
    @(negedge clk);
    desc_valid = 1;
    desc_data = descriptor;
    @(posedge clk);
    while (desc_ready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    desc_valid = 0;
  endtask

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    axi_rst_n = 1;
    checking = 1;

    // A failing run is repeated with a dump of the level for the origin search.
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(1, dut);
      $dumpvars(1, dut.u_partition_nw);
      $dumpvars(1, dut.u_partition_ne);
      $dumpvars(1, dut.u_partition_sw);
      $dumpvars(1, dut.u_partition_se);
    end

    // Traffic runs beside the count, so an output stuck at X cannot hang the run.
    fork
      begin
        register_write(12'h000, 32'd1);
        for (int index = 0; index < 16; index++)
          send_descriptor(index);
      end
      begin
        repeat (20) @(negedge axi_clk);
        repeat (6)
          register_read(12'h010);
      end
    join_none
    while (cycle < RUN_CYCLES)
      @(negedge clk);

    $display("traffic: %0d descriptors, %0d requests, %0d fill beats, %0d pixel beats, %0d register writes, %0d reads",
             descriptors, requests, fill_beats, pixel_beats, register_writes, register_reads);
    for (int index = 0; index < CONTROLS; index++)
      if (unknown_count[index] == 0)
        $display("%-14s known in all %0d cycles", names[index], cycle);
      else
        $display("%-14s UNKNOWN in %0d cycles, first at cycle %0d after reset", names[index],
                 unknown_count[index], first_unknown[index]);
    if (failures == 0)
      $display("RESET PASS: %0d control outputs known for %0d cycles after reset", CONTROLS, cycle);
    else
      $display("RESET FAIL: %0d unknown control output samples", failures);
    $finish;
  end

endmodule
