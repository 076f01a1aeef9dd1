// Running digests of the output ports of jerboa_tfu, printed every window of clk cycles.
module port_trace_monitor (
  input logic        clk,
  input logic        desc_ready,
  input logic        fill_ready,
  input logic        req_valid,
  input logic [31:0] req_data,
  input logic        pix_valid,
  input logic [63:0] pix_data,
  input logic        s_axi_awready,
  input logic        s_axi_wready,
  input logic        s_axi_bvalid,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_arready,
  input logic        s_axi_rvalid,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp
);

  localparam logic [63:0] PRIME = 64'h0000_0100_0000_01b3;
  localparam logic [63:0] OFFSET = 64'hcbf2_9ce4_8422_2325;
  localparam int ERROR_PRINTS = 10;
  localparam real EDGE_TOLERANCE_NS = 0.01;

  function automatic logic [63:0] mix(logic [63:0] digest, logic [63:0] word);
    return (digest ^ word) * PRIME;
  endfunction

  // DIGESTS BY INTERFACE
  logic [63:0] pixel_digest = OFFSET;
  logic [63:0] request_digest = OFFSET;
  logic [63:0] ready_digest = OFFSET;
  logic [63:0] register_digest = OFFSET;
  longint      cycle = 0;
  longint      pixel_cycles = 0;
  int          window = 2048;
  longint      values_from = -1;          // raw port values are printed from this cycle
  longint      values_to = -1;

  // EDGE SPACING
  real         period_ns = 0.0;
  real         last_edge_ns = 0.0;
  int          spacing_errors = 0;

  initial begin
    void'($value$plusargs("trace_window=%d", window));
    void'($value$plusargs("trace_from=%d", values_from));
    void'($value$plusargs("trace_to=%d", values_to));
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $display("PORT TRACE ERROR no +period_ns, so a lost or extra clk edge cannot be seen");
  end

  // Sampled at the rising clk edge, before any register updates. Verilator 5.046 drops a falling-edge
  // event whenever a bench process resumed in that time slot starts to wait for a rising edge, so a
  // falling-edge sample could be lost in one kit's build and kept in the other's.
  always @(posedge clk) begin
    logic [63:0] digest;
    real         spacing_ns;

    // one period since the last sample
    spacing_ns = $realtime - last_edge_ns;
    if (cycle > 0 && period_ns > 0.0 &&
        (spacing_ns > period_ns + EDGE_TOLERANCE_NS || spacing_ns < period_ns - EDGE_TOLERANCE_NS)) begin
      if (spacing_errors < ERROR_PRINTS)
        $display("PORT TRACE ERROR cycle %0d at %0.3f ns: clk rose %0.3f ns after the previous sample, not %0.3f ns",
                 cycle + 1, $realtime, spacing_ns, period_ns);
      spacing_errors = spacing_errors + 1;
    end
    last_edge_ns = $realtime;

    pixel_digest = mix(mix(pixel_digest, pix_data), 64'(pix_valid));
    request_digest = mix(request_digest, {31'd0, req_valid, req_data});
    ready_digest = mix(ready_digest, {62'd0, desc_ready, fill_ready});
    register_digest = mix(register_digest, {23'd0, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                                            s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp});
    digest = mix(mix(mix(pixel_digest, request_digest), ready_digest), register_digest);
    cycle = cycle + 1;
    if (pix_valid)
      pixel_cycles = pixel_cycles + 1;

    if (values_from >= 0 && cycle >= values_from && (values_to < 0 || cycle <= values_to))
      $display("PORT VALUES cycle %0d at %0.3f ns pix %b %016h req %b %08h ready %b%b aw %b w %b b %b %b ar %b r %b %08h %b",
               cycle, $realtime, pix_valid, pix_data, req_valid, req_data, desc_ready, fill_ready, s_axi_awready,
               s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp);
    if (cycle % window == 0)
      $display("PORT TRACE cycle %0d digest %016h pixel %016h request %016h ready %016h register %016h",
               cycle, digest, pixel_digest, request_digest, ready_digest, register_digest);
  end

  final begin
    if (spacing_errors > 0)
      $display("PORT TRACE ERROR %0d samples out of step with the clk period", spacing_errors);
    $display("PORT TRACE END cycle %0d digest %016h pixel cycles %0d", cycle,
             mix(mix(mix(pixel_digest, request_digest), ready_digest), register_digest), pixel_cycles);
  end

endmodule

bind jerboa_tfu port_trace_monitor u_port_trace (.*);
