// Two-entry valid/ready buffer with registered valid, data and ready.
//
// The data registers' clock gates open on in_offer in place of in_valid. An instance whose
// in_valid settles late in the cycle sets EARLY_GATE and gives in_offer a signal that is set
// whenever in_valid is and settles early; the gates then open on it, and the data registers
// load on the exact condition behind them. Every other instance ties in_offer to in_valid.
module skid_buffer #(
  parameter int WIDTH = 32,
  parameter bit EARLY_GATE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  input  logic             in_offer,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spill_valid;
  logic [WIDTH-1:0] spill_data;
  logic             in_take;
  logic             out_free;
  logic             main_load;
  logic             spill_load;
  logic             spill_valid_next;
  logic             main_clk;
  logic             spill_clk;
  logic             main_enable;
  logic             spill_enable;

  assign in_take = in_valid & in_ready;
  assign out_free = !out_valid | out_ready;
  assign main_load = out_free & (spill_valid | in_take);
  assign spill_load = in_take & !out_free;
  assign spill_valid_next = spill_load | (spill_valid & !out_free);
  assign main_enable = out_free & (spill_valid | (in_offer & in_ready));
  assign spill_enable = in_offer & in_ready & !out_free;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spill_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= spill_valid | in_take;
      end
      spill_valid <= spill_valid_next;
      in_ready <= !spill_valid_next;
    end
  end

  // DATA
  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_enable),
    .test_enable (test_enable),
    .gated_clk   (main_clk)
  );

  clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (spill_enable),
    .test_enable (test_enable),
    .gated_clk   (spill_clk)
  );

  if (EARLY_GATE) begin : g_early_gate
    always_ff @(posedge main_clk) begin
      if (main_load) begin
        out_data <= spill_valid ? spill_data : in_data;
      end
    end

    always_ff @(posedge spill_clk) begin
      if (spill_load) begin
        spill_data <= in_data;
      end
    end
  end else begin : g_exact_gate
    always_ff @(posedge main_clk) begin
      out_data <= spill_valid ? spill_data : in_data;
    end

    always_ff @(posedge spill_clk) begin
      spill_data <= in_data;
    end
  end

endmodule
