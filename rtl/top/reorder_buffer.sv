// Reorder FIFOs that return partition results in deal order, two pixels per beat.
module reorder_buffer #(
  parameter int REORDER_DEPTH = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  input  logic [3:0]      res_valid,
  output logic [3:0]      res_ready,
  input  logic [3:0][29:0] res_data,

  output logic            pix_valid,
  input  logic            pix_ready,
  output logic [63:0]     pix_data
);

  // Each FIFO keeps its oldest pixel in a head register, and the rest in REORDER_DEPTH - 1
  // entries behind it.
  localparam int ARRAY_DEPTH = REORDER_DEPTH - 1;
  localparam int POINTER_WIDTH = ARRAY_DEPTH > 1 ? $clog2(ARRAY_DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(REORDER_DEPTH + 1);
  localparam logic [COUNT_WIDTH-1:0] FULL = COUNT_WIDTH'(REORDER_DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(ARRAY_DEPTH - 1);

  logic [3:0]        fifo_pop;
  logic [3:0]        pop_delayed;
  logic [3:0]        head_valid;
  logic [3:0][29:0]  head_data;
  logic              pair_select;                // 0 reads partitions 0 and 1, 1 reads 2 and 3
  logic              beat_valid;
  logic              beat_ready;
  logic              beat_take;
  logic [59:0]       beat_data;

  // PARTITION FIFOS
  // The west FIFOs sit millimetres from the read side, so the pop reaches them a cycle late
  // through pop_delayed. The pairs are read alternately, and a FIFO is never looked at in the
  // cycle after its pop, while its head register still holds the pixel just taken.
  for (genvar part = 0; part < 4; part++) begin : g_fifo
    logic [ARRAY_DEPTH-1:0][29:0] entry;
    logic [POINTER_WIDTH-1:0]     write_pointer;
    logic [POINTER_WIDTH-1:0]     read_pointer;
    logic [COUNT_WIDTH-1:0]       count;
    logic [COUNT_WIDTH-1:0]       array_count;
    logic                         push;
    logic                         head_free;
    logic                         head_load;
    logic                         array_take;
    logic                         array_push;
    logic                         head_clk;
    logic [29:0]                  head_value;

    assign res_ready[part] = count != FULL;
    assign push = res_valid[part] & res_ready[part];
    assign head_free = !head_valid[part] | pop_delayed[part];
    assign array_take = head_free & array_count != '0;
    assign head_load = array_take | (head_free & push);
    assign array_push = push & !(head_free & array_count == '0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        array_count <= '0;
        head_valid[part] <= 1'b0;
      end else begin
        if (array_push) begin
          write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
        end
        if (array_take) begin
          read_pointer <= read_pointer == LAST ? '0 : read_pointer + 1'b1;
        end
        count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop_delayed[part]);
        array_count <= array_count + COUNT_WIDTH'(array_push) - COUNT_WIDTH'(array_take);
        head_valid[part] <= !head_free | head_load;
      end
    end

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (test_enable),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_value <= array_take ? entry[read_pointer] : res_data[part];
    end

    assign head_data[part] = head_value;

    for (genvar row = 0; row < ARRAY_DEPTH; row++) begin : g_row
      logic        row_clk;
      logic [29:0] value;

      clock_gate u_row_gate (
        .clk         (clk),
        .enable      (array_push && write_pointer == POINTER_WIDTH'(row)),
        .test_enable (test_enable),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        value <= res_data[part];
      end

      assign entry[row] = value;
    end
  end

  // PAIRING
  assign beat_valid = pair_select ? head_valid[2] & head_valid[3] : head_valid[0] & head_valid[1];
  assign beat_take = beat_valid & beat_ready;
  assign fifo_pop = {{2{beat_take & pair_select}}, {2{beat_take & !pair_select}}};
  assign beat_data = pair_select ? {head_data[3], head_data[2]} : {head_data[1], head_data[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_select <= 1'b0;
      pop_delayed <= 4'd0;
    end else begin
      pop_delayed <= fifo_pop;
      if (beat_take) begin
        pair_select <= !pair_select;
      end
    end
  end

  // OUTPUT REGISTER
  logic [59:0] output_data;

  skid_buffer #(
    .WIDTH (60)
  ) u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (beat_valid),
    .in_offer    (beat_valid),
    .in_ready    (beat_ready),
    .in_data     (beat_data),
    .out_valid   (pix_valid),
    .out_ready   (pix_ready),
    .out_data    (output_data)
  );

  assign pix_data = {2'b00, output_data[59:30], 2'b00, output_data[29:0]};

endmodule
