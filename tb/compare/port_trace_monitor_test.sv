// Stand-in for jerboa_tfu that gives the port trace monitor a changing set of outputs.
module jerboa_tfu (
  input  logic        clk,
  output logic        desc_ready,
  output logic        fill_ready,
  output logic        req_valid,
  output logic [31:0] req_data,
  output logic        pix_valid,
  output logic [63:0] pix_data,
  output logic        s_axi_awready,
  output logic        s_axi_wready,
  output logic        s_axi_bvalid,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_arready,
  output logic        s_axi_rvalid,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  logic [31:0] count = '0;

  always @(posedge clk)
    count <= count + 1;

  assign desc_ready = count[0];
  assign fill_ready = count[1];
  assign req_valid = count[2];
  assign req_data = count * 32'h9E37_79B9;
  assign pix_valid = count[3];
  assign pix_data = {count, ~count};
  assign s_axi_awready = count[4];
  assign s_axi_wready = count[5];
  assign s_axi_bvalid = count[6];
  assign s_axi_bresp = 2'b00;
  assign s_axi_arready = count[7];
  assign s_axi_rvalid = count[8];
  assign s_axi_rdata = count ^ 32'h5A5A_5A5A;
  assign s_axi_rresp = 2'b00;

endmodule

// Self-test of the port trace monitor. A bench process resumes in the falling-edge time slot and then
// waits for a rising edge, which is the pattern that made Verilator drop falling-edge samples, and
// +skip_edge=N holds clk low for one extra period before rising edge N.
module port_trace_monitor_test;

  localparam int EDGES = 400;
  localparam int HAZARDS = 12;

  real  period_ns = 7.482;
  int   skip_edge = -1;
  logic clk = 1'b0;
  int   rising_edges = 0;
  int   falling_edges = 0;
  int   falling_seen = 0;
  int   failures = 0;

  jerboa_tfu dut (
    .clk           (clk),
    .desc_ready    (),
    .fill_ready    (),
    .req_valid     (),
    .req_data      (),
    .pix_valid     (),
    .pix_data      (),
    .s_axi_awready (),
    .s_axi_wready  (),
    .s_axi_bvalid  (),
    .s_axi_bresp   (),
    .s_axi_arready (),
    .s_axi_rvalid  (),
    .s_axi_rdata   (),
    .s_axi_rresp   ()
  );

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("skip_edge=%d", skip_edge));
    forever begin
      #(period_ns / 2.0);
      if (rising_edges + 1 == skip_edge)
        #(period_ns);
      clk = 1'b1;
      rising_edges = rising_edges + 1;
      #(period_ns / 2.0);
      clk = 1'b0;
      falling_edges = falling_edges + 1;
    end
  end

  // falling edges as an always block sees them
  always @(negedge clk)
    falling_seen = falling_seen + 1;

  // HAZARD PATTERN
  initial begin
    repeat (20) @(posedge clk);
    for (int index = 0; index < HAZARDS; index++) begin
      #(period_ns / 2.0);
      @(posedge clk);
      repeat (index + 3) @(posedge clk);
    end
    while (rising_edges < EDGES)
      @(posedge clk);
    #(period_ns / 4.0);

    // CHECKS
    $display("falling edges %0d, seen by an always block %0d", falling_edges, falling_seen);
    if (dut.u_port_trace.cycle != rising_edges) begin
      $display("PORT TRACE TEST ERROR the monitor took %0d samples for %0d rising edges", dut.u_port_trace.cycle, rising_edges);
      failures = failures + 1;
    end
    if (failures == 0)
      $display("PORT TRACE TEST PASS");
    else
      $display("PORT TRACE TEST FAIL");
    $finish;
  end

endmodule
