// Probe count, trilinear weight, probe step and per-level texel boxes of one descriptor.
module footprint_bounds
  import jerboa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         in_valid,
  input  logic [127:0] in_descriptor,
  input  logic [3:0]   cfg_level,
  input  logic [11:0]  cfg_width,
  input  logic [11:0]  cfg_height,
  output logic         out_valid,
  output logic [127:0] out_descriptor,
  output logic [2:0]   out_probe_count,
  output logic [8:0]   out_weight,
  output logic [19:0]  out_step_u,
  output logic [19:0]  out_step_v,
  output logic [1:0]   out_level_used,
  output logic [11:0]  out_box_x_lo_0,
  output logic [11:0]  out_box_x_hi_0,
  output logic [11:0]  out_box_y_lo_0,
  output logic [11:0]  out_box_y_hi_0,
  output logic [11:0]  out_box_x_lo_1,
  output logic [11:0]  out_box_x_hi_1,
  output logic [11:0]  out_box_y_lo_1,
  output logic [11:0]  out_box_y_hi_1
);

  localparam int LATENCY = BOUNDS_LATENCY;

  // VALID AND DESCRIPTOR PIPELINE

  logic [LATENCY-1:0] valid_pipe;
  logic [127:0]       descriptor_pipe [LATENCY];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      valid_pipe <= '0;
    else if (!hold)
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};

  always_ff @(posedge clk)
    if (!hold) begin
      descriptor_pipe[0] <= in_descriptor;
      for (int stage = 1; stage < LATENCY; stage++)
        descriptor_pipe[stage] <= descriptor_pipe[stage-1];
    end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_descriptor = descriptor_pipe[LATENCY-1];

  // LEVEL DIMENSIONS

  // These follow the configuration one cycle late and are not held, so the
  // configuration must stay unchanged while a descriptor is in the pipeline.
  function automatic logic [11:0] origin_limit(input logic [11:0] size);
    return (size < 12'd2) ? 12'd0 : size - 12'd2;
  endfunction

  logic [11:0] width_at_level;
  logic [11:0] height_at_level;
  logic [11:0] x_origin_max_0;  // largest x0 at L
  logic [11:0] x_origin_max_1;
  logic [11:0] y_origin_max_0;
  logic [11:0] y_origin_max_1;

  assign width_at_level = cfg_width >> cfg_level;
  assign height_at_level = cfg_height >> cfg_level;

  always_ff @(posedge clk) begin
    x_origin_max_0 <= origin_limit(width_at_level);
    x_origin_max_1 <= origin_limit(width_at_level >> 1);
    y_origin_max_0 <= origin_limit(height_at_level);
    y_origin_max_1 <= origin_limit(height_at_level >> 1);
  end

  // STAGE 1: SQUARE PARTIAL PRODUCTS

  // A term is squared through its ones' complement x, as a * a = x * x + s * (2x + 1)
  // with s the sign bit, so no negation sits in front of the partial products.
  // x * x needs x[i] at bit 2i and x[i] & x[j] at bit i + j + 1 for j > i only.
  // The bits of both squares are gathered by column and reduced column by column
  // (Wallace), so no adder is spent on the empty corners of the rows.
  function automatic logic [1:0][39:0] square_sum_rows(input logic [19:0] first_term,
                                                       input logic [19:0] second_term);
    logic [39:0][31:0] column;
    logic [39:0][31:0] next_column;
    int                height [40];
    int                next_height [40];
    logic [19:0]       term;
    logic              sign;
    logic [18:0]       magnitude;
    logic [1:0][39:0]  rows;
    int                tallest;
    column = '0;
    height = '{default: 0};

    // partial products
    for (int operand = 0; operand < 2; operand++) begin
      term = (operand == 0) ? first_term : second_term;
      sign = term[19];
      magnitude = term[18:0] ^ {19{sign}};
      for (int i = 0; i < 19; i++) begin
        column[2 * i][height[2 * i]] = magnitude[i];
        height[2 * i] += 1;
        for (int j = i + 1; j < 19; j++) begin
          column[i + j + 1][height[i + j + 1]] = magnitude[i] & magnitude[j];
          height[i + j + 1] += 1;
        end
        column[i + 1][height[i + 1]] = magnitude[i] & sign;
        height[i + 1] += 1;
      end
      column[0][height[0]] = sign;
      height[0] += 1;
    end

    // full and half adder levels
    tallest = 32;
    while (tallest > 2) begin
      next_column = '0;
      next_height = '{default: 0};
      for (int index = 0; index < 40; index++) begin
        int taken;
        taken = 0;
        while (height[index] - taken >= 3) begin
          next_column[index][next_height[index]] = column[index][taken] ^ column[index][taken + 1]
                                                   ^ column[index][taken + 2];
          next_height[index] += 1;
          if (index < 39) begin
            next_column[index + 1][next_height[index + 1]] = (column[index][taken] & column[index][taken + 1])
                                                             | (column[index][taken] & column[index][taken + 2])
                                                             | (column[index][taken + 1] & column[index][taken + 2]);
            next_height[index + 1] += 1;
          end
          taken += 3;
        end
        if (height[index] - taken == 2) begin
          next_column[index][next_height[index]] = column[index][taken] ^ column[index][taken + 1];
          next_height[index] += 1;
          if (index < 39) begin
            next_column[index + 1][next_height[index + 1]] = column[index][taken] & column[index][taken + 1];
            next_height[index + 1] += 1;
          end
          taken += 2;
        end
        if (taken < height[index]) begin
          next_column[index][next_height[index]] = column[index][taken];
          next_height[index] += 1;
          taken += 1;
        end
      end
      column = next_column;
      tallest = 0;
      for (int index = 0; index < 40; index++) begin
        height[index] = next_height[index];
        if (height[index] > tallest)
          tallest = height[index];
      end
    end

    for (int index = 0; index < 40; index++) begin
      rows[0][index] = (height[index] > 0) ? column[index][0] : 1'b0;
      rows[1][index] = (height[index] > 1) ? column[index][1] : 1'b0;
    end
    return rows;
  endfunction

  // Carry-select adder of 8-bit blocks, returning {carry out, sum}. Every block is
  // added for both carry inputs, so the carry passes one select per block.
  function automatic logic [48:0] add_select(input logic [47:0] first,
                                             input logic [47:0] second,
                                             input logic carry_in);
    logic [47:0] sum;
    logic        carry;
    logic [8:0]  sum_zero;
    logic [8:0]  sum_one;
    carry = carry_in;
    for (int block = 0; block < 6; block++) begin
      sum_zero = {1'b0, first[8*block +: 8]} + {1'b0, second[8*block +: 8]};
      sum_one = {1'b0, first[8*block +: 8]} + {1'b0, second[8*block +: 8]} + 9'd1;
      sum[8*block +: 8] = carry ? sum_one[7:0] : sum_zero[7:0];
      carry = carry ? sum_one[8] : sum_zero[8];
    end
    return {carry, sum};
  endfunction

  logic [1:0][39:0] length_x2_rows;
  logic [1:0][39:0] length_y2_rows;

  always_ff @(posedge clk)
    if (!hold) begin
      length_x2_rows <= square_sum_rows(in_descriptor[59:40], in_descriptor[79:60]);
      length_y2_rows <= square_sum_rows(in_descriptor[99:80], in_descriptor[119:100]);
    end

  // STAGE 2: SQUARED AXIS LENGTHS

  logic [39:0] length_x2;  // Q.20, below 2^39
  logic [39:0] length_y2;

  always_ff @(posedge clk)
    if (!hold) begin
      length_x2 <= 40'(add_select(48'(length_x2_rows[0]), 48'(length_x2_rows[1]), 1'b0));
      length_y2 <= 40'(add_select(48'(length_y2_rows[0]), 48'(length_y2_rows[1]), 1'b0));
    end

  // STAGE 3: MAJOR AND MINOR AXES

  logic               x_is_major;
  logic [39:0]        major2;
  logic [39:0]        minor2;
  logic signed [19:0] major_u;
  logic signed [19:0] major_v;

  // The compares below are carry outs of a + ~b + 1.
  assign x_is_major = add_select(48'(length_x2), ~48'(length_y2), 1'b1)[48];

  always_ff @(posedge clk)
    if (!hold) begin
      major2 <= x_is_major ? length_x2 : length_y2;
      minor2 <= x_is_major ? length_y2 : length_x2;
      major_u <= x_is_major ? descriptor_pipe[1][59:40] : descriptor_pipe[1][99:80];
      major_v <= x_is_major ? descriptor_pipe[1][79:60] : descriptor_pipe[1][119:100];
    end

  // STAGE 4: PROBE COUNT AND MINOR WIDTH

  function automatic logic signed [25:0] times43(input logic signed [19:0] term);
    logic signed [25:0] wide;
    wide = 26'(term);
    return ((wide <<< 5) + (wide <<< 3)) + ((wide <<< 1) + wide);
  endfunction

  logic               within_one;
  logic               within_two;
  logic               within_three;
  logic               major_wide;
  logic [45:0]        nine_sum;
  logic [45:0]        nine_carry;
  // The probe count is data (copied into count_5 and decoded there), not a
  // state machine: synthesis keeps its binary code, so that the netlist's
  // registers stay those of the RTL (re-encoded one-hot, they had no partner
  // in the comparison of registers with the RTL).
  (* fsm_encoding = "none" *)
  logic [2:0]         count_4;
  logic [39:0]        width2;
  logic signed [19:0] major_u_4;
  logic signed [19:0] major_v_4;
  logic signed [25:0] step43_u;  // major * 43
  logic signed [25:0] step43_v;
  logic signed [19:0] spread4_u;  // 3 * (major >>> 3)
  logic signed [19:0] spread4_v;

  // 9 * minor2 - major2 passes one carry-save level, so the compare needs a single
  // carry chain. The difference lies within +-2^44 and its sign is bit 45.
  assign nine_sum = {6'd0, minor2} ^ {3'd0, minor2, 3'd0} ^ ~{6'd0, major2};
  assign nine_carry = (({6'd0, minor2} & {3'd0, minor2, 3'd0})
                       | ({6'd0, minor2} & ~{6'd0, major2})
                       | ({3'd0, minor2, 3'd0} & ~{6'd0, major2})) << 1;

  assign within_one = add_select(48'(minor2), ~48'(major2), 1'b1)[48];
  assign within_two = add_select(48'({minor2, 2'd0}), ~48'(major2), 1'b1)[48];
  assign within_three = !add_select(48'(nine_sum), 48'(nine_carry), 1'b1)[45];
  assign major_wide = !add_select(48'(minor2), ~48'(major2 >> 4), 1'b1)[48];

  always_ff @(posedge clk)
    if (!hold) begin
      count_4 <= within_one ? 3'd1 : within_two ? 3'd2 : within_three ? 3'd3 : 3'd4;
      width2 <= (!within_three && major_wide) ? major2 >> 4 : minor2;
      major_u_4 <= major_u;
      major_v_4 <= major_v;
      step43_u <= times43(major_u);
      step43_v <= times43(major_v);
      spread4_u <= (major_u >>> 3) + ((major_u >>> 3) <<< 1);
      spread4_v <= (major_v >>> 3) + ((major_v >>> 3) <<< 1);
    end

  // STAGE 5: TRILINEAR WEIGHT AND PROBE STEP

  // The weight needs the leading one of w2 only where it sits at 20 + 2L or
  // 21 + 2L. Shifting w2 down by 2L replaces the level-of-detail encoder.
  logic [26:0]        width2_scaled;  // bits 39:13 of w2 >> 2L
  logic [8:0]         weight_raw;
  logic [2:0]         count_5;
  logic [8:0]         weight_5;
  logic signed [19:0] step_u;
  logic signed [19:0] step_v;
  logic signed [20:0] spread_u;  // (N - 1) * step
  logic signed [20:0] spread_v;

  assign width2_scaled = 27'((width2 >> {cfg_level, 1'b0}) >> 13);

  always_comb
    if (|width2_scaled[26:9])
      weight_raw = 9'd256;
    else if (width2_scaled[8])
      weight_raw = {2'b01, width2_scaled[7:1]};
    else if (width2_scaled[7])
      weight_raw = {2'b00, width2_scaled[6:0]};
    else
      weight_raw = 9'd0;

  always_ff @(posedge clk)
    if (!hold) begin
      count_5 <= count_4;
      weight_5 <= weight_raw;
      case (count_4)
        3'd1: begin
          step_u <= major_u_4 >>> 1;
          step_v <= major_v_4 >>> 1;
          spread_u <= '0;
          spread_v <= '0;
        end
        3'd2: begin
          step_u <= major_u_4 >>> 2;
          step_v <= major_v_4 >>> 2;
          spread_u <= 21'(major_u_4 >>> 2);
          spread_v <= 21'(major_v_4 >>> 2);
        end
        3'd3: begin
          step_u <= 20'(step43_u >>> 8);
          step_v <= 20'(step43_v >>> 8);
          spread_u <= 21'(step43_u >>> 8) <<< 1;
          spread_v <= 21'(step43_v >>> 8) <<< 1;
        end
        default: begin
          step_u <= major_u_4 >>> 3;
          step_v <= major_v_4 >>> 3;
          spread_u <= 21'(spread4_u);
          spread_v <= 21'(spread4_v);
        end
      endcase
    end

  // STAGE 6: EXTREME PROBE POSITIONS

  logic signed [23:0] centre_u;  // Q.10, level-0 texels
  logic signed [23:0] centre_v;
  logic signed [23:0] first_u;
  logic signed [23:0] last_u;
  logic signed [23:0] first_v;
  logic signed [23:0] last_v;
  logic signed [23:0] low_u;
  logic signed [23:0] high_u;
  logic signed [23:0] low_v;
  logic signed [23:0] high_v;
  logic [2:0]         count_6;
  logic [8:0]         weight_6;
  logic signed [19:0] step_u_6;
  logic signed [19:0] step_v_6;

  assign centre_u = {2'b00, descriptor_pipe[4][19:0], 2'b00};
  assign centre_v = {2'b00, descriptor_pipe[4][39:20], 2'b00};
  assign first_u = centre_u - 24'(spread_u);
  assign last_u = centre_u + 24'(spread_u);
  assign first_v = centre_v - 24'(spread_v);
  assign last_v = centre_v + 24'(spread_v);

  always_ff @(posedge clk)
    if (!hold) begin
      low_u <= spread_u[20] ? last_u : first_u;
      high_u <= spread_u[20] ? first_u : last_u;
      low_v <= spread_v[20] ? last_v : first_v;
      high_v <= spread_v[20] ? first_v : last_v;
      count_6 <= count_5;
      weight_6 <= weight_5;
      step_u_6 <= step_u;
      step_v_6 <= step_v;
    end

  // STAGE 7: TEXEL INDEX AT BOTH LEVELS

  // Index of the texel left of the sample, floor((position >>> l) / 1024 - 0.5).
  function automatic logic signed [13:0] texel_index(input logic signed [14:0] halves);
    return 14'((halves - 15'sd1) >>> 1);
  endfunction

  logic signed [14:0] low_u_shifted;  // bits 23:9
  logic signed [14:0] high_u_shifted;
  logic signed [14:0] low_v_shifted;
  logic signed [14:0] high_v_shifted;
  logic signed [13:0] index_low_u_0;
  logic signed [13:0] index_high_u_0;
  logic signed [13:0] index_low_v_0;
  logic signed [13:0] index_high_v_0;
  logic signed [13:0] index_low_u_1;
  logic signed [13:0] index_high_u_1;
  logic signed [13:0] index_low_v_1;
  logic signed [13:0] index_high_v_1;
  logic [2:0]         count_7;
  logic [8:0]         weight_7;
  logic signed [19:0] step_u_7;
  logic signed [19:0] step_v_7;

  assign low_u_shifted = 15'((low_u >>> cfg_level) >>> 9);
  assign high_u_shifted = 15'((high_u >>> cfg_level) >>> 9);
  assign low_v_shifted = 15'((low_v >>> cfg_level) >>> 9);
  assign high_v_shifted = 15'((high_v >>> cfg_level) >>> 9);

  always_ff @(posedge clk)
    if (!hold) begin
      index_low_u_0 <= texel_index(low_u_shifted);
      index_high_u_0 <= texel_index(high_u_shifted);
      index_low_v_0 <= texel_index(low_v_shifted);
      index_high_v_0 <= texel_index(high_v_shifted);
      index_low_u_1 <= texel_index(low_u_shifted >>> 1);
      index_high_u_1 <= texel_index(high_u_shifted >>> 1);
      index_low_v_1 <= texel_index(low_v_shifted >>> 1);
      index_high_v_1 <= texel_index(high_v_shifted >>> 1);
      count_7 <= count_6;
      weight_7 <= weight_6;
      step_u_7 <= step_u_6;
      step_v_7 <= step_v_6;
    end

  // STAGE 8: PICTURE CLAMP AND BOXES

  function automatic logic [11:0] clamp_origin(input logic signed [13:0] index,
                                               input logic [11:0] limit);
    if (index < 0)
      return 12'd0;
    else if (index > $signed({2'b00, limit}))
      return limit;
    else
      return index[11:0];
  endfunction

  logic [11:0]        box_x_lo_0;
  logic [11:0]        box_x_hi_0;
  logic [11:0]        box_y_lo_0;
  logic [11:0]        box_y_hi_0;
  logic [11:0]        box_x_lo_1;
  logic [11:0]        box_x_hi_1;
  logic [11:0]        box_y_lo_1;
  logic [11:0]        box_y_hi_1;
  logic [2:0]         count_8;
  logic [8:0]         weight_8;
  logic signed [19:0] step_u_8;
  logic signed [19:0] step_v_8;

  always_ff @(posedge clk)
    if (!hold) begin
      box_x_lo_0 <= clamp_origin(index_low_u_0, x_origin_max_0);
      box_x_hi_0 <= clamp_origin(index_high_u_0, x_origin_max_0) + 12'd1;
      box_y_lo_0 <= clamp_origin(index_low_v_0, y_origin_max_0);
      box_y_hi_0 <= clamp_origin(index_high_v_0, y_origin_max_0) + 12'd1;
      box_x_lo_1 <= clamp_origin(index_low_u_1, x_origin_max_1);
      box_x_hi_1 <= clamp_origin(index_high_u_1, x_origin_max_1) + 12'd1;
      box_y_lo_1 <= clamp_origin(index_low_v_1, y_origin_max_1);
      box_y_hi_1 <= clamp_origin(index_high_v_1, y_origin_max_1) + 12'd1;
      count_8 <= count_7;
      weight_8 <= weight_7;
      step_u_8 <= step_u_7;
      step_v_8 <= step_v_7;
    end

  // STAGE 9: WINDOW FIT, FALLBACK AND COMPRESSION

  localparam logic [11:0] COLUMN_SPAN = 12'(WINDOW_COLUMNS - 1);
  localparam logic [11:0] ROW_SPAN = 12'(WINDOW_ROWS - 1);

  logic       fits_low;
  logic [8:0] weight_final;
  logic       upper_used;
  logic       upper_wide;
  logic       upper_tall;

  assign fits_low = (box_x_hi_0 - box_x_lo_0 <= COLUMN_SPAN) && (box_y_hi_0 - box_y_lo_0 <= ROW_SPAN);
  assign weight_final = (!weight_8[8] && !fits_low) ? 9'd256 : weight_8;
  assign upper_used = weight_final != 9'd0;
  assign upper_wide = box_x_hi_1 - box_x_lo_1 > COLUMN_SPAN;
  assign upper_tall = box_y_hi_1 - box_y_lo_1 > ROW_SPAN;

  // A used level L always fits, so only L + 1 is ever compressed.
  always_ff @(posedge clk)
    if (!hold) begin
      out_probe_count <= count_8;
      out_weight <= weight_final;
      out_step_u <= step_u_8;
      out_step_v <= step_v_8;
      out_level_used <= {upper_used, !weight_final[8]};
      out_box_x_lo_0 <= box_x_lo_0;
      out_box_x_hi_0 <= box_x_hi_0;
      out_box_y_lo_0 <= box_y_lo_0;
      out_box_y_hi_0 <= box_y_hi_0;
      out_box_x_lo_1 <= box_x_lo_1;
      out_box_x_hi_1 <= (upper_used && upper_wide) ? box_x_lo_1 + COLUMN_SPAN : box_x_hi_1;
      out_box_y_lo_1 <= box_y_lo_1;
      out_box_y_hi_1 <= (upper_used && upper_tall) ? box_y_lo_1 + ROW_SPAN : box_y_hi_1;
    end

endmodule
