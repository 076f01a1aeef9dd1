// Four-state reset run of the partition's netlist with light traffic on every port.
module partition_reset_tb;

  localparam real PERIOD = 7.482;
  localparam int RESET_CYCLES = 8;        // shortest rst_n of the specification
  localparam int RUN_CYCLES = 400;
  localparam int TILE_ROW = 40;           // even, so the tile's first row is its even row
  localparam int TILE_COLUMN = 5;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         desc_valid = 0;
  logic [63:0]  desc_data = '0;
  logic         res_ready = 0;
  logic         bcast_valid = 0;
  logic [127:0] bcast_data = '0;
  logic [7:0]   bcast_addr_even = '0;
  logic [7:0]   bcast_addr_odd = '0;
  logic         bcast_write_even = 0;
  logic         bcast_write_odd = 0;
  logic [3:0]   bcast_tag_level = '0;
  logic [11:0]  bcast_tag_row = '0;
  logic [7:0]   bcast_tag_column = '0;
  logic         bcast_last = 0;
  logic         bcast_flush = 0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  wire          desc_ready;
  wire          res_valid;
  wire  [29:0]  res_data;
  wire          fetch_done;

  always #(PERIOD / 2) clk = ~clk;

  filter_partition dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .fetch_done       (fetch_done),
    .bcast_valid      (bcast_valid),
    .bcast_data       (bcast_data),
    .bcast_addr_even  (bcast_addr_even),
    .bcast_addr_odd   (bcast_addr_odd),
    .bcast_write_even (bcast_write_even),
    .bcast_write_odd  (bcast_write_odd),
    .bcast_tag_level  (bcast_tag_level),
    .bcast_tag_row    (bcast_tag_row),
    .bcast_tag_column (bcast_tag_column),
    .bcast_last       (bcast_last),
    .bcast_flush      (bcast_flush),
    .cfg_level        (4'd0),
    .cfg_width        (12'd1920),
    .cfg_height       (12'd1080)
  );

  // CONTROL OUTPUT CHECK
  localparam int CONTROLS = 3;

  string names [CONTROLS] = '{"desc_ready", "res_valid", "fetch_done"};
  logic [CONTROLS-1:0] controls;
  int unknown_count [CONTROLS];
  int first_unknown [CONTROLS];
  int cycle = 0;
  int failures = 0;
  logic checking = 0;
  string dump_file;

  assign controls = {fetch_done, res_valid, desc_ready};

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
  int beats = 0;
  int results = 0;
  int releases = 0;

  always @(posedge clk)
    if (checking) begin
      beats += int'(desc_valid === 1'b1 && desc_ready === 1'b1);
      results += int'(res_valid === 1'b1 && res_ready === 1'b1);
      releases += int'(fetch_done === 1'b1);
    end

  // RANDOM BITS
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // RESULT SIDE
  // res_ready stays low until the partition leaves reset.
  always @(negedge clk)
    if (checking)
      res_ready <= next_random() % 4 != 0;

  // DESCRIPTORS
  // A 1:1 copy of texels inside the one tile that the broadcast below fills.
  task automatic send_descriptor(int column);
    logic [127:0] descriptor;
    descriptor = '0;
    descriptor[19:0] = 20'((TILE_COLUMN * 16 + column) * 256 + 128);
    descriptor[39:20] = 20'(TILE_ROW * 256 + 128);
    descriptor[59:40] = 20'd1024;
    descriptor[119:100] = 20'd1024;
    for (int beat = 0; beat < 2; beat++) begin
      @(negedge clk);
      desc_valid = 1;
      desc_data = descriptor[64 * beat +: 64];
      @(posedge clk);
      while (desc_ready !== 1'b1)
        @(posedge clk);
    end
    @(negedge clk);
    desc_valid = 0;
  endtask

  // FILL BROADCAST
  task automatic broadcast_tile();
    for (int quad = 0; quad < 8; quad++) begin
      @(negedge clk);
      bcast_valid = 1;
      for (int texel = 0; texel < 4; texel++)
        bcast_data[32 * texel +: 32] = {2'b00, next_random() % 32'h4000_0000};
      bcast_addr_even = {1'b0, 2'(TILE_ROW / 2), 2'(TILE_COLUMN), 3'(quad)};
      bcast_addr_odd = {1'b0, 2'(TILE_ROW / 2), 2'(TILE_COLUMN), 3'(quad)};
      bcast_write_even = 1;
      bcast_write_odd = 1;
      bcast_tag_level = 0;
      bcast_tag_row = 12'(TILE_ROW);
      bcast_tag_column = 8'(TILE_COLUMN);
      bcast_last = quad == 7;
    end
    @(negedge clk);
    bcast_valid = 0;
    bcast_write_even = 0;
    bcast_write_odd = 0;
    bcast_last = 0;
  endtask

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    checking = 1;

    // A failing run is repeated with a dump of the level for the origin search.
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(1, dut);
    end

    // Traffic runs beside the count, so an output stuck at X cannot hang the run.
    fork
      begin
        repeat (4) @(negedge clk);
        broadcast_tile();
      end
      for (int column = 0; column < 12; column++)
        send_descriptor(column);
    join_none
    while (cycle < RUN_CYCLES)
      @(negedge clk);
    $display("traffic: %0d descriptor beats, %0d results, %0d fetch_done pulses", beats, results, releases);
    for (int index = 0; index < CONTROLS; index++)
      if (unknown_count[index] == 0)
        $display("%-12s known in all %0d cycles", names[index], cycle);
      else
        $display("%-12s UNKNOWN in %0d cycles, first at cycle %0d after reset", names[index],
                 unknown_count[index], first_unknown[index]);
    if (failures == 0)
      $display("RESET PASS: %0d control outputs known for %0d cycles after reset", CONTROLS, cycle);
    else
      $display("RESET FAIL: %0d unknown control output samples", failures);
    $finish;
  end

endmodule
