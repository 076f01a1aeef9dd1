// Admission, probe stepping, texel clamp and the footprint register of the fetch stage.
module address_unit
  import jerboa_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic [3:0]         cfg_level,
  input  logic [11:0]        cfg_width,
  input  logic [11:0]        cfg_height,
  input  logic               schedule_valid,
  output logic               schedule_taken,
  input  logic [2:0]         schedule_count,
  input  logic [8:0]         schedule_weight,
  input  logic [1:0]         schedule_used,
  input  logic signed [23:0] schedule_start_u,
  input  logic signed [23:0] schedule_start_v,
  input  logic signed [20:0] schedule_step_u,
  input  logic signed [20:0] schedule_step_v,
  input  logic [11:0]        schedule_limit_x_0,
  input  logic [11:0]        schedule_limit_y_0,
  input  logic [11:0]        schedule_limit_x_1,
  input  logic [11:0]        schedule_limit_y_1,
  input  logic               pixel_done,
  input  logic [3:0]         checks,
  output logic               fetch_read,
  output logic [3:0][7:0]    fetch_address,
  output logic [3:0][17:0]   fetch_tag,
  output logic [3:0][31:0]   fetch_select,  // slot, one-hot
  output logic               fetch_done,
  output logic               footprint_valid,
  output logic               footprint_level,
  output logic               footprint_used,
  output logic               footprint_first,
  output logic               footprint_last,
  output logic [8:0]         footprint_weight,
  output logic [2:0]         footprint_count,
  output logic [8:0]         footprint_fraction_x,
  output logic [8:0]         footprint_fraction_y,
  output logic               footprint_x_odd,
  output logic               footprint_y_odd
);

  // STALL

  logic stall;

  assign stall = !(&checks);

  // ADMISSION

  // Pixels admitted and not yet read out never exceed the output queue, so the
  // filter behind the fetch stage can run without back-pressure. An admission is
  // counted one cycle late, which is safe because two admissions are always at
  // least two cycles apart, and room is then a single bit of the count.
  logic [3:0] in_flight;
  logic       taken;
  logic       room;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_flight <= 4'd0;
      taken <= 1'b0;
    end else begin
      in_flight <= in_flight + {3'd0, taken} - {3'd0, pixel_done};
      taken <= schedule_taken;
    end

  assign room = in_flight < 4'(OUTPUT_DEPTH);

  // PROBE SEQUENCER

  logic               busy;
  logic [1:0]         probe;
  logic               level;
  logic               last_probe;
  logic               at_end;
  logic               issue;
  logic [2:0]         count;
  logic [8:0]         weight;
  logic [1:0]         used;
  logic signed [20:0] step_u;
  logic signed [20:0] step_v;
  logic [11:0]        limit_x_0;
  logic [11:0]        limit_y_0;
  logic [11:0]        limit_x_1;
  logic [11:0]        limit_y_1;
  logic signed [23:0] position_u;
  logic signed [23:0] position_v;

  assign last_probe = {1'b0, probe} == count - 3'd1;
  assign at_end = !busy || (level && last_probe);
  assign issue = busy && !stall;
  assign schedule_taken = !stall && at_end && schedule_valid && room;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy <= 1'b0;
      probe <= 2'd0;
      level <= 1'b0;
    end else if (schedule_taken) begin
      busy <= 1'b1;
      probe <= 2'd0;
      level <= 1'b0;
    end else if (issue) begin
      level <= !level;
      if (level)
        probe <= probe + 2'd1;
      if (at_end)
        busy <= 1'b0;
    end

  // The stall reaches the descriptor and position registers through their
  // enables, not through clock gates, because a gate's enable is checked
  // against the gate's early clock and the stall path is the partition's longest.
  always_ff @(posedge clk)
    if (schedule_taken) begin
      count <= schedule_count;
      weight <= schedule_weight;
      used <= schedule_used;
      step_u <= schedule_step_u;
      step_v <= schedule_step_v;
      limit_x_0 <= schedule_limit_x_0;
      limit_y_0 <= schedule_limit_y_0;
      limit_x_1 <= schedule_limit_x_1;
      limit_y_1 <= schedule_limit_y_1;
    end

  always_ff @(posedge clk)
    if (schedule_taken || (issue && level && !at_end)) begin
      position_u <= at_end ? schedule_start_u : position_u + 24'(step_u);
      position_v <= at_end ? schedule_start_v : position_v + 24'(step_v);
    end

  // STAGE A: LEVEL SHIFT

  logic               shift_valid;
  logic               shift_level;
  logic               shift_used;
  logic               shift_first;
  logic               shift_last;
  logic [8:0]         shift_weight;
  logic [2:0]         shift_count;
  logic [11:0]        shift_limit_x;
  logic [11:0]        shift_limit_y;
  logic signed [21:0] offset_u;  // (position >>> l) - 512, bits 23:2
  logic signed [21:0] offset_v;
  logic signed [23:0] shifted_u;
  logic signed [23:0] shifted_v;
  logic               shift_clk;

  assign shifted_u = (position_u >>> cfg_level) >>> level;
  assign shifted_v = (position_v >>> cfg_level) >>> level;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      shift_valid <= 1'b0;
    else if (!stall)
      shift_valid <= busy;

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_level <= level;
    shift_used <= used[level];
    shift_first <= probe == 2'd0;
    shift_last <= last_probe;
    shift_weight <= weight;
    shift_count <= count;
    shift_limit_x <= level ? limit_x_1 : limit_x_0;
    shift_limit_y <= level ? limit_y_1 : limit_y_0;
    offset_u <= 22'((shifted_u - 24'sd512) >>> 2);
    offset_v <= 22'((shifted_v - 24'sd512) >>> 2);
  end

  // LEVEL DIMENSIONS

  function automatic logic [11:0] last_texel(input logic [11:0] size);
    return (size < 12'd2) ? 12'd1 : size - 12'd1;
  endfunction

  logic [11:0] width_at_level;
  logic [11:0] height_at_level;
  logic [11:0] x_last_0;  // dim - 1 at L
  logic [11:0] y_last_0;
  logic [11:0] x_last_1;
  logic [11:0] y_last_1;

  assign width_at_level = cfg_width >> cfg_level;
  assign height_at_level = cfg_height >> cfg_level;

  always_ff @(posedge clk) begin
    x_last_0 <= last_texel(width_at_level);
    y_last_0 <= last_texel(height_at_level);
    x_last_1 <= last_texel(width_at_level >> 1);
    y_last_1 <= last_texel(height_at_level >> 1);
  end

  // STAGE F: CLAMP AND BANK ADDRESSES

  // Returns {origin, origin + 1, fraction}. A footprint at or past the picture edge
  // keeps its texel pair inside and takes the whole weight of the second texel.
  // Clamping the origin to the box limit also covers the picture edge, because
  // the limit never exceeds dim - 2.
  function automatic logic [32:0] clamp_axis(input logic signed [21:0] offset,
                                             input logic [11:0] limit,
                                             input logic [11:0] last);
    logic signed [13:0] index;
    logic               at_limit;
    logic               at_last;
    logic [11:0]        origin;
    logic [11:0]        next;
    logic [8:0]         fraction;
    index = offset[21:8];
    at_limit = index >= $signed({2'b00, limit});
    at_last = index >= $signed({2'b00, last});
    if (offset[21]) begin
      origin = 12'd0;
      next = 12'd1;
    end else if (at_limit) begin
      origin = limit;
      next = limit + 12'd1;
    end else begin
      origin = index[11:0];
      next = index[11:0] + 12'd1;
    end
    if (offset[21])
      fraction = 9'd0;
    else if (at_last)
      fraction = 9'd256;
    else
      fraction = {1'b0, offset[7:0]};
    return {origin, next, fraction};
  endfunction

  logic [11:0] x_origin;
  logic [11:0] x_next;
  logic [8:0]  fraction_x;
  logic [11:0] y_origin;
  logic [11:0] y_next;
  logic [8:0]  fraction_y;
  logic [11:0] x_even;
  logic [11:0] x_odd;
  logic [11:0] y_even;
  logic [11:0] y_odd;
  logic [3:0]  texture_level;
  logic [3:0][11:0] bank_x;
  logic [3:0][11:0] bank_y;

  assign {x_origin, x_next, fraction_x} = clamp_axis(offset_u, shift_limit_x,
                                                     shift_level ? x_last_1 : x_last_0);
  assign {y_origin, y_next, fraction_y} = clamp_axis(offset_v, shift_limit_y,
                                                     shift_level ? y_last_1 : y_last_0);
  assign x_even = x_origin[0] ? x_next : x_origin;
  assign x_odd = x_origin[0] ? x_origin : x_next;
  assign y_even = y_origin[0] ? y_next : y_origin;
  assign y_odd = y_origin[0] ? y_origin : y_next;
  assign bank_x = {x_odd, x_even, x_odd, x_even};
  assign bank_y = {y_odd, y_odd, y_even, y_even};

  // L + 1 wraps to 0 for L = 15, where that level always has weight 0 and is never read.
  assign texture_level = cfg_level + {3'd0, shift_level};

  logic fetch_valid;
  logic fetch_level;
  logic fetch_last;
  logic fetch_clk;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_read <= 1'b0;
    end else if (!stall) begin
      fetch_valid <= shift_valid;
      fetch_read <= shift_valid && shift_used;
    end

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (shift_valid && !stall),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  // The level bit and the row bits of the read address are equal in several
  // banks. The keep holds one register per bank, so that no bank address pin
  // shares its net with another bank.
  for (genvar bank = 0; bank < 4; bank++) begin : g_fetch_address
    (* keep *) always_ff @(posedge fetch_clk) begin
      fetch_address[bank] <= {texture_level[0], bank_y[bank][2:1], bank_x[bank][5:1]};
    end
  end

  always_ff @(posedge fetch_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      fetch_tag[bank] <= {texture_level[3:1], bank_y[bank][11:3], bank_x[bank][11:6]};
      fetch_select[bank] <= 32'd1 << {texture_level[0], bank_y[bank][2:1], bank_x[bank][5:4]};
    end
    fetch_level <= shift_level;
    fetch_last <= shift_last;
    footprint_used <= shift_used;
    footprint_first <= shift_first;
    footprint_weight <= shift_weight;
    footprint_count <= shift_count;
    footprint_fraction_x <= fraction_x;
    footprint_fraction_y <= fraction_y;
    footprint_x_odd <= x_origin[0];
    footprint_y_odd <= y_origin[0];
  end

  assign footprint_valid = fetch_valid && !stall;
  assign footprint_level = fetch_level;
  assign footprint_last = fetch_last;

  // FETCH REPORT

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      fetch_done <= 1'b0;
    else
      fetch_done <= fetch_valid && fetch_level && fetch_last && !stall;

endmodule
