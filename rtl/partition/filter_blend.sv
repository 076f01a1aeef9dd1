// Bilinear and trilinear blend, probe average and the partition output queue.
module filter_blend
  import jerboa_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  input  logic             in_level,
  input  logic             in_used,
  input  logic             in_first,
  input  logic             in_last,
  input  logic [8:0]       in_weight,
  input  logic [2:0]       in_count,
  input  logic [8:0]       in_fraction_x,
  input  logic [8:0]       in_fraction_y,
  input  logic             in_x_odd,
  input  logic             in_y_odd,
  input  logic [3:0][29:0] texel,
  output logic             res_valid,
  input  logic             res_ready,
  output logic [29:0]      res_data,
  output logic             pixel_done
);

  typedef struct packed {
    logic       level;
    logic       used;
    logic       first;
    logic       last;
    logic [8:0] weight;
    logic [2:0] count;
  } probe_t;

  typedef struct packed {
    probe_t     probe;
    logic [8:0] fraction_x;
    logic [8:0] fraction_y;
    logic       x_odd;
    logic       y_odd;
  } footprint_t;

  // MULTIPLY-ADD

  // Parallel-prefix (Sklansky) adder, returning {carry out, sum}. The carry-select
  // form left the final adders of the blend stages about 0.5 ns short, and this one
  // has six AND-OR levels for 48 bits.
  function automatic logic [48:0] add_prefix(input logic [47:0] first,
                                             input logic [47:0] second,
                                             input logic carry_in);
    logic [47:0] propagate;
    logic [47:0] group_generate;
    logic [47:0] group_propagate;
    propagate = first ^ second;
    group_generate = first & second;
    group_propagate = propagate;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    for (int span = 1; span < 48; span = span * 2)
      for (int bit_index = 0; bit_index < 48; bit_index++)
        if ((bit_index / span) % 2 == 1) begin
          group_generate[bit_index] = group_generate[bit_index]
                                      | (group_propagate[bit_index] & group_generate[bit_index / span * span - 1]);
          group_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index / span * span - 1];
        end
    return {group_generate[47], propagate ^ {group_generate[46:0], carry_in}};
  endfunction

  // Partial products of multiplicand * fraction for a fraction of 0 to 256. Bit 8 of
  // a fraction is set only at 256, where bits 7:0 are clear, so it shares the row of bit 0.
  function automatic logic [7:0][27:0] product_rows(input logic signed [18:0] multiplicand,
                                                    input logic [8:0] fraction);
    logic [7:0][27:0] rows;
    logic [27:0]      wide;
    wide = 28'(multiplicand);
    rows[0] = fraction[8] ? wide << 8 : fraction[0] ? wide : 28'd0;
    for (int bit_index = 1; bit_index < 8; bit_index++)
      rows[bit_index] = fraction[bit_index] ? wide << bit_index : 28'd0;
    return rows;
  endfunction

  // The first count rows are summed three at a time by full adders until two remain.
  function automatic logic [1:0][27:0] carry_save(input logic [16:0][27:0] rows, input int count);
    logic [16:0][27:0] work;
    logic [27:0]       first;
    logic [27:0]       second;
    logic [27:0]       third;
    int                remaining;
    int                next;
    work = rows;
    remaining = count;
    while (remaining > 2) begin
      next = 0;
      for (int row = 0; row + 2 < remaining; row += 3) begin
        first = work[row];
        second = work[row + 1];
        third = work[row + 2];
        work[next] = first ^ second ^ third;
        work[next + 1] = ((first & second) | (first & third) | (second & third)) << 1;
        next += 2;
      end
      for (int row = remaining - remaining % 3; row < remaining; row++) begin
        work[next] = work[row];
        next += 1;
      end
      remaining = next;
    end
    return {work[1], work[0]};
  endfunction

  // Reduces addend + multiplicand * fraction to two rows, whose sum (mod 2^28) is the result.
  function automatic logic [1:0][27:0] product_sum_rows(input logic [27:0] addend,
                                                        input logic signed [18:0] multiplicand,
                                                        input logic [8:0] fraction);
    return carry_save({224'd0, product_rows(multiplicand, fraction), addend}, 9);
  endfunction

  function automatic logic [27:0] add_rows(input logic [1:0][27:0] rows);
    return 28'(add_prefix(48'(rows[0]), 48'(rows[1]), 1'b0));
  endfunction

  // FETCH ALIGNMENT

  // Two stages match the bank read and its data register.
  footprint_t read_footprint;
  footprint_t data_footprint;
  logic       read_valid;
  logic       data_valid;
  logic       read_clk;
  logic       data_clk;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= in_valid;
      data_valid <= read_valid;
    end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge read_clk)
    read_footprint <= {in_level, in_used, in_first, in_last, in_weight, in_count,
                       in_fraction_x, in_fraction_y, in_x_odd, in_y_odd};

  always_ff @(posedge data_clk)
    data_footprint <= read_footprint;

  // STAGE B1: TEXEL DIFFERENCES

  logic [29:0] texel_00;
  logic [29:0] texel_10;
  logic [29:0] texel_01;
  logic [29:0] texel_11;

  assign texel_00 = texel[{data_footprint.y_odd, data_footprint.x_odd}];
  assign texel_10 = texel[{data_footprint.y_odd, !data_footprint.x_odd}];
  assign texel_01 = texel[{!data_footprint.y_odd, data_footprint.x_odd}];
  assign texel_11 = texel[{!data_footprint.y_odd, !data_footprint.x_odd}];

  // t11 - t10 - t01 + t00 as t11 + t00 + ~t10 + ~t01 + 2, with one full adder level
  // for each complement and its +1 in the free low carry bit.
  function automatic logic [11:0] diagonal_difference(input logic [9:0] t11, input logic [9:0] t10,
                                                      input logic [9:0] t01, input logic [9:0] t00);
    logic [11:0] first_sum;
    logic [11:0] first_carry;
    logic [11:0] second_sum;
    logic [11:0] second_carry;
    logic [11:0] minus_10;
    logic [11:0] minus_01;
    minus_10 = ~12'(t10);
    minus_01 = ~12'(t01);
    first_sum = 12'(t11) ^ 12'(t00) ^ minus_10;
    first_carry = (((12'(t11) & 12'(t00)) | (12'(t11) & minus_10) | (12'(t00) & minus_10)) << 1) | 12'd1;
    second_sum = first_sum ^ first_carry ^ minus_01;
    second_carry = (((first_sum & first_carry) | (first_sum & minus_01) | (first_carry & minus_01)) << 1) | 12'd1;
    return second_sum + second_carry;
  endfunction

  logic                   difference_valid;
  probe_t                 difference_probe;
  logic [8:0]             difference_fraction_x;
  logic [8:0]             difference_fraction_x_inverted;
  logic [8:0]             difference_weight_x;  // 256 - fx
  logic [8:0]             difference_weight_x_inverted;
  logic [8:0]             difference_fraction_y;
  logic [9:0]             base [3];  // t10
  logic signed [10:0]     left [3];  // t00 - t10
  logic signed [10:0]     down [3];   // t01 - t00
  logic signed [11:0]     diagonal [3];  // t11 - t10 - t01 + t00
  logic                   difference_clk;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      difference_valid <= 1'b0;
    else
      difference_valid <= data_valid;

  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (test_enable),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference_probe <= data_footprint.probe;
    difference_fraction_x <= data_footprint.fraction_x;
    difference_fraction_x_inverted <= ~data_footprint.fraction_x;
    difference_weight_x <= 9'd256 - data_footprint.fraction_x;
    difference_weight_x_inverted <= ~(9'd256 - data_footprint.fraction_x);
    difference_fraction_y <= data_footprint.fraction_y;
    for (int channel = 0; channel < 3; channel++) begin
      base[channel] <= texel_10[10*channel +: 10];
      left[channel] <= 11'(texel_00[10*channel +: 10]) - 11'(texel_10[10*channel +: 10]);
      down[channel] <= 11'(texel_01[10*channel +: 10]) - 11'(texel_00[10*channel +: 10]);
      diagonal[channel] <= diagonal_difference(texel_11[10*channel +: 10], texel_10[10*channel +: 10],
                                               texel_01[10*channel +: 10], texel_00[10*channel +: 10]);
    end
  end

  // STAGE B2: HORIZONTAL BLEND

  // Each multiply-add of the bilinear blend takes two stages. The first reduces the partial
  // products to two rows, and the second holds only the carry chain.
  logic                    horizontal_rows_valid;
  probe_t                  horizontal_rows_probe;
  logic [8:0]              horizontal_rows_fraction_y;
  logic [1:0][27:0]        top_rows [3];
  logic [1:0][27:0]        vertical_rows [3];
  logic                    horizontal_rows_clk;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      horizontal_rows_valid <= 1'b0;
    else
      horizontal_rows_valid <= difference_valid;

  clock_gate u_horizontal_rows_gate (
    .clk         (clk),
    .enable      (difference_valid),
    .test_enable (test_enable),
    .gated_clk   (horizontal_rows_clk)
  );

  // The top row is formed as t10 * 256 + (t00 - t10) * (256 - fx), which equals
  // t00 * 256 + (t10 - t00) * fx, so that it takes its selects from a register other
  // than the vertical blend's. Each select register also has an inverted copy, which
  // synthesis cannot merge, and every copy drives at most two channels.
  always_ff @(posedge horizontal_rows_clk) begin
    horizontal_rows_probe <= difference_probe;
    horizontal_rows_fraction_y <= difference_fraction_y;
    for (int channel = 0; channel < 3; channel++) begin
      top_rows[channel] <= product_sum_rows({10'd0, base[channel], 8'd0}, 19'(left[channel]),
                                            (channel == 0) ? difference_weight_x
                                                           : ~difference_weight_x_inverted);
      vertical_rows[channel] <= product_sum_rows({9'd0, down[channel], 8'd0}, 19'(diagonal[channel]),
                                                 (channel == 0) ? difference_fraction_x
                                                                : ~difference_fraction_x_inverted);
    end
  end

  logic                    horizontal_valid;
  probe_t                  horizontal_probe;
  logic [8:0]              horizontal_fraction_y;
  logic [8:0]              horizontal_fraction_y_inverted;
  logic [17:0]             top [3];       // Q.8
  logic signed [18:0]      vertical [3];  // bottom - top, Q.8
  logic                    horizontal_clk;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      horizontal_valid <= 1'b0;
    else
      horizontal_valid <= horizontal_rows_valid;

  clock_gate u_horizontal_gate (
    .clk         (clk),
    .enable      (horizontal_rows_valid),
    .test_enable (test_enable),
    .gated_clk   (horizontal_clk)
  );

  always_ff @(posedge horizontal_clk) begin
    horizontal_probe <= horizontal_rows_probe;
    horizontal_fraction_y <= horizontal_rows_fraction_y;
    horizontal_fraction_y_inverted <= ~horizontal_rows_fraction_y;
    for (int channel = 0; channel < 3; channel++) begin
      top[channel] <= 18'(add_rows(top_rows[channel]));
      vertical[channel] <= 19'(add_rows(vertical_rows[channel]));
    end
  end

  // STAGE B3: VERTICAL BLEND

  // The rounding constant is placed in the empty low byte of the shifted top row.
  logic                    bilinear_rows_valid;
  probe_t                  bilinear_rows_probe;
  logic [1:0][27:0]        bilinear_rows [3];
  logic                    bilinear_rows_clk;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      bilinear_rows_valid <= 1'b0;
    else
      bilinear_rows_valid <= horizontal_valid;

  clock_gate u_bilinear_rows_gate (
    .clk         (clk),
    .enable      (horizontal_valid),
    .test_enable (test_enable),
    .gated_clk   (bilinear_rows_clk)
  );

  always_ff @(posedge bilinear_rows_clk) begin
    bilinear_rows_probe <= horizontal_probe;
    for (int channel = 0; channel < 3; channel++)
      bilinear_rows[channel] <= product_sum_rows({2'b00, top[channel], 8'd128}, vertical[channel],
                                                 (channel == 0) ? horizontal_fraction_y
                                                                : ~horizontal_fraction_y_inverted);
  end

  logic                    bilinear_valid;
  probe_t                  bilinear_probe;
  logic [17:0]             bilinear [3];  // Q.8
  logic [27:0]             bilinear_sum [3];
  logic                    bilinear_clk;

  always_comb
    for (int channel = 0; channel < 3; channel++)
      bilinear_sum[channel] = add_rows(bilinear_rows[channel]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      bilinear_valid <= 1'b0;
    else
      bilinear_valid <= bilinear_rows_valid;

  clock_gate u_bilinear_gate (
    .clk         (clk),
    .enable      (bilinear_rows_valid),
    .test_enable (test_enable),
    .gated_clk   (bilinear_clk)
  );

  // A level with weight 0 was not read, so its value is forced to 0.
  always_ff @(posedge bilinear_clk) begin
    bilinear_probe <= bilinear_rows_probe;
    for (int channel = 0; channel < 3; channel++)
      bilinear[channel] <= bilinear_rows_probe.used ? bilinear_sum[channel][25:8] : 18'd0;
  end

  // STAGE T1: LEVEL PAIRING

  // The trilinear blend is formed as L * (256 - t) + (L + 1) * t + 128. Its partial
  // products are reduced to two rows here, so the next stage holds only the carry chain.
  logic [17:0]             lower [3];  // level L of the current probe
  logic [8:0]              lower_weight;  // 256 - t
  logic                    pair_valid;
  logic                    pair_first;
  logic                    pair_last;
  logic [2:0]              pair_count;
  logic [1:0][27:0]        pair_rows [3];
  logic                    lower_clk;
  logic                    pair_clk;

  clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (bilinear_valid && !bilinear_probe.level),
    .test_enable (test_enable),
    .gated_clk   (lower_clk)
  );

  always_ff @(posedge lower_clk) begin
    lower <= bilinear;
    lower_weight <= 9'd256 - bilinear_probe.weight;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= bilinear_valid && bilinear_probe.level;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (bilinear_valid && bilinear_probe.level),
    .test_enable (test_enable),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_first <= bilinear_probe.first;
    pair_last <= bilinear_probe.last;
    pair_count <= bilinear_probe.count;
    for (int channel = 0; channel < 3; channel++)
      pair_rows[channel] <= carry_save({product_rows(19'(bilinear[channel]), bilinear_probe.weight),
                                        product_rows(19'(lower[channel]), lower_weight),
                                        28'd128}, 17);
  end

  // STAGE T2: TRILINEAR BLEND

  logic                    trilinear_valid;
  logic                    trilinear_first;
  logic                    trilinear_last;
  logic [2:0]              trilinear_count;
  logic [17:0]             trilinear [3];  // Q.8
  logic [27:0]             trilinear_sum [3];
  logic                    trilinear_clk;

  always_comb
    for (int channel = 0; channel < 3; channel++)
      trilinear_sum[channel] = add_rows(pair_rows[channel]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      trilinear_valid <= 1'b0;
    else
      trilinear_valid <= pair_valid;

  clock_gate u_trilinear_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (test_enable),
    .gated_clk   (trilinear_clk)
  );

  always_ff @(posedge trilinear_clk) begin
    trilinear_first <= pair_first;
    trilinear_last <= pair_last;
    trilinear_count <= pair_count;
    for (int channel = 0; channel < 3; channel++)
      trilinear[channel] <= trilinear_sum[channel][25:8];
  end

  // PROBE ACCUMULATOR

  // The sum starts at 128 N, the rounding term of the final division.
  logic             sum_valid;
  logic             sum_last;
  logic [2:0]       sum_count;
  logic [19:0]      sum [3];
  logic             sum_clk;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= trilinear_valid;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (trilinear_valid),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_last <= trilinear_last;
    sum_count <= trilinear_count;
    for (int channel = 0; channel < 3; channel++)
      sum[channel] <= (trilinear_first ? {10'd0, trilinear_count, 7'd0} : sum[channel])
                      + {2'd0, trilinear[channel]};
  end

  // DIVISION BY N

  // floor(x / 3) equals (x * 2731) >> 13 for every x below 8192, which covers the
  // 12-bit quotient input.
  function automatic logic [27:0] times2731(input logic [11:0] value);
    logic [27:0]       wide;
    logic [16:0][27:0] rows;
    logic [1:0][27:0]  sum_rows;
    wide = 28'(value);
    rows = '0;
    rows[0] = wide;
    rows[1] = wide << 1;
    rows[2] = wide << 3;
    rows[3] = wide << 5;
    rows[4] = wide << 7;
    rows[5] = wide << 9;
    rows[6] = wide << 11;
    sum_rows = carry_save(rows, 7);
    return 28'(add_prefix(48'(sum_rows[0]), 48'(sum_rows[1]), 1'b0));
  endfunction

  logic              push;
  logic [11:0]       scaled [3];  // (sum + 128 N) >> 8
  logic [23:0]       third [3];
  logic [29:0]       pixel;

  assign push = sum_valid && sum_last;

  always_comb
    for (int channel = 0; channel < 3; channel++) begin
      scaled[channel] = sum[channel][19:8];
      third[channel] = 24'(times2731(scaled[channel]));
      case (sum_count)
        3'd1: pixel[10*channel +: 10] = scaled[channel][9:0];
        3'd2: pixel[10*channel +: 10] = scaled[channel][10:1];
        3'd3: pixel[10*channel +: 10] = third[channel][22:13];
        default: pixel[10*channel +: 10] = scaled[channel][11:2];
      endcase
    end

  // OUTPUT QUEUE

  logic [29:0] queue [OUTPUT_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  fill;
  logic [3:0]  fill_next;

  // res_ready only selects between two flags formed from registers.
  logic occupied;
  logic occupied_after_read;

  assign occupied = fill != 4'd0 || push;
  assign occupied_after_read = fill > 4'd1 || (fill == 4'd1 && push);
  assign pixel_done = res_valid && res_ready;
  assign fill_next = fill + {3'd0, push} - {3'd0, pixel_done};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fill <= 4'd0;
      res_valid <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pixel_done)
        read_pointer <= read_pointer + 3'd1;
      fill <= fill_next;
      res_valid <= pixel_done ? occupied_after_read : occupied;
    end

  for (genvar entry = 0; entry < OUTPUT_DEPTH; entry++) begin : g_queue
    logic        entry_clk;
    logic [29:0] entry_pixel;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 3'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_pixel <= pixel;

    assign queue[entry] = entry_pixel;
  end

  // The head is kept in a register of its own, so res_data leaves a flop. Both
  // candidates are formed from registered pointers, and res_ready only selects.
  logic [2:0]  read_following;
  logic [29:0] head_stay;
  logic [29:0] head_advance;

  assign read_following = read_pointer + 3'd1;
  assign head_stay = (push && write_pointer == read_pointer) ? pixel : queue[read_pointer];
  assign head_advance = (push && write_pointer == read_following) ? pixel : queue[read_following];

  always_ff @(posedge clk)
    res_data <= pixel_done ? head_advance : head_stay;

endmodule
