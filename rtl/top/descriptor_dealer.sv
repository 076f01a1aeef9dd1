// Descriptor dealer: input register, frame start, footprint boxes and round-robin dealing.
module descriptor_dealer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [127:0]          desc_data,

  input  logic                  control_enable,
  input  logic [3:0]            register_level,
  input  logic [11:0]           register_width,
  input  logic [11:0]           register_height,
  output logic [3:0]            cfg_level,
  output logic [11:0]           cfg_width,
  output logic [11:0]           cfg_height,
  output logic                  flush,

  output logic [1:0][7:0]       head_row_in,
  output logic [1:0][7:0]       head_row_extra,
  output logic [1:0][7:0][8:0]  head_row_tag,
  output logic [1:0][3:0]       head_column_in,
  output logic [1:0][3:0]       head_column_extra,
  output logic [1:0][3:0][5:0]  head_column_tag,
  output logic [1:0][11:0]      head_row_base,
  output logic [1:0][7:0]       head_column_base,
  output logic                  head_valid,
  output logic [1:0][7:0]       next_row_in,
  output logic [1:0][7:0][8:0]  next_row_tag,
  output logic [1:0][3:0]       next_column_in,
  output logic [1:0][3:0][5:0]  next_column_tag,
  output logic                  deal,
  input  logic                  slot_conflict,
  input  logic                  record_room,

  output logic                  release_valid,
  output logic [1:0][7:0]       release_row_in,
  output logic [1:0][3:0]       release_column_in,

  output logic [3:0]            part_desc_valid,
  input  logic [3:0]            part_desc_ready,
  output logic [3:0][63:0]      part_desc_data,
  input  logic [3:0]            fetch_done,

  input  logic                  directory_idle,
  input  logic                  staging_empty,
  output logic                  busy
);

  // INPUT REGISTER
  // The ready output is formed from registers only, so a single register stage meets the port
  // budget without a spill entry. It stays low from reset until the first clock after release.
  logic         input_valid;
  logic         input_ready;
  logic         input_take;
  logic         input_load;
  logic [120:0] input_data;
  logic         input_clk;
  logic         running;

  assign desc_ready = control_enable & running & (!input_valid | input_ready);
  assign input_load = desc_valid & desc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      input_valid <= 1'b0;
    end else begin
      running <= 1'b1;
      input_valid <= input_load | (input_valid & !input_ready);
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_load),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  // Bits 127:121 are reserved and are dropped here, so they reach the partitions as zero
  always_ff @(posedge input_clk) begin
    input_data <= desc_data[120:0];
  end

  // PREFETCH INPUTS
  // The steps' magnitudes, as one's complements 1/1024 texel short of a negative step, the
  // band's direction and the row fraction of v at levels L and L+1 are taken from the port. The
  // level may change only while a frame start waits in the input register, so a frame start
  // prefetches only for a flat band, whose rows do not move.
  logic [19:0]     step_u_magnitude;
  logic [19:0]     step_v_magnitude;
  logic            band_down;                 // v grows with u
  logic            band_flat;
  logic [1:0][5:0] band_step;                 // row fraction f of v - 0.5, or 1 - f for a rising band, 1/64 row

  always_ff @(posedge input_clk) begin
    step_u_magnitude <= desc_data[59:40] ^ {20{desc_data[59]}};
    step_v_magnitude <= desc_data[79:60] ^ {20{desc_data[79]}};
    band_down <= desc_data[59] == desc_data[79];
    band_flat <= desc_data[79:60] == 20'd0;
    for (int index = 0; index < 2; index++) begin
      band_step[index] <= 6'(desc_data[39:22] >> ({1'b0, cfg_level} + 5'(index))) ^
                          (desc_data[59] == desc_data[79] ? 6'b100000 : 6'b011111);
    end
  end

  // FRAME START SEQUENCE
  // A frame start waits for the whole block to drain. The shadow loads as the drain completes,
  // the window is flushed in the next cycle, and the descriptor enters the box pipeline one
  // cycle later, so that the box pipeline's level dimensions have settled to the new sizes.
  typedef enum logic [1:0] {
    STATE_RUN,
    STATE_DRAIN,
    STATE_FLUSH,
    STATE_LOAD
  } frame_state_t;

  frame_state_t frame_state;
  logic         frame_start;
  logic         drained;
  logic         hold;

  assign frame_start = input_data[120];
  assign input_ready = !hold && (frame_state == STATE_LOAD || (frame_state == STATE_RUN && !frame_start));
  assign input_take = input_valid & input_ready;
  assign flush = frame_state == STATE_FLUSH;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= STATE_RUN;
    end else begin
      case (frame_state)
        STATE_RUN: begin
          if (input_valid && frame_start) begin
            frame_state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (drained) begin
            frame_state <= STATE_FLUSH;
          end
        end
        STATE_FLUSH: begin
          frame_state <= STATE_LOAD;
        end
        default: begin
          if (input_take) begin
            frame_state <= STATE_RUN;
          end
        end
      endcase
    end
  end

  // SHADOW CONFIGURATION
  logic shadow_clk;

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (frame_state == STATE_DRAIN && drained),
    .test_enable (test_enable),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_level <= 4'd0;
      cfg_width <= 12'd1920;
      cfg_height <= 12'd1080;
    end else begin
      cfg_level <= register_level;
      cfg_width <= register_width;
      cfg_height <= register_height;
    end
  end

  // PREFETCH ROWS
  // A band that slopes by D = 16 * dvdx / dudx rows over a tile column meets the next tile
  // column D rows further on, so prefetch reserves there the box's rows moved by floor(f + D),
  // for f the row fraction of v - 0.5 at that level, or by -floor(1 - f + |D|) for a band that
  // rises. The fraction is taken to 1/64, at the middle of its step. Within 1/16 row of a row
  // edge the probes of a sloping band can straddle the edge and give the box a row that the
  // band leaves behind before the next tile column, so such a descriptor leaves prefetch to its
  // neighbours. Moves past three rows turn prefetch off.
  //
  // A band that slopes by a row or more crosses a row inside every tile column. For it a second
  // move, by 2D, gives the rows where the band leaves the next tile column, and the first
  // descriptor whose box reaches a new tile column reserves there every row from the first move
  // to the second, in pairs, so that the band never waits for a crossed row. Later descriptors
  // of the column reserve their first move's rows alone, which lie inside that range.
  //
  // The compares start in the cycle after the input register, from registers that move with the
  // box pipeline, so that three times the u step is formed from a register and not at the port.
  // Their moves ride in register chains beside the pipeline (-4 for off), and the flat band in
  // reserved descriptor bit 121.
  //
  // The sum f + D is kept as two carry-save vectors and registered, and in the next cycle each
  // threshold takes one more row of adders and a single carry chain, in 34-bit two's complement.
  // The fraction enters as three radix-4 digits that pick 0, 1, 2 or 3 times |dudx|, which keeps
  // the adder rows as deep as for a fraction of 1/16.
  localparam int REACH_WIDTH = 34;

  logic [19:0]     run_held;
  logic [21:0]     triple_held;
  logic [19:0]     rise_held;
  logic            down_held;
  logic            flat_held;
  logic            start_held;
  logic            steep_held;
  logic [1:0][5:0] step_held;

  always_ff @(posedge clk) begin
    if (!hold) begin
      run_held <= step_u_magnitude;
      triple_held <= {2'b00, step_u_magnitude} + {1'b0, step_u_magnitude, 1'b0};
      rise_held <= step_v_magnitude;
      down_held <= band_down;
      flat_held <= band_flat;
      start_held <= frame_start;
      steep_held <= {step_v_magnitude, 4'd0} >= {4'd0, step_u_magnitude};
      step_held <= band_step;
    end
  end

  typedef logic [REACH_WIDTH-1:0] reach_t;

  function automatic reach_t [1:0] compress(reach_t first, reach_t second, reach_t third);
    compress[0] = first ^ second ^ third;
    compress[1] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  logic [1:0][2:0]  move_in;                  // next tile column, levels L and L+1
  logic [1:0][2:0]  far_move_in;              // tile column after it, for a steep band
  logic             flat;
  logic [1:0][2:0]  move;
  logic [1:0][2:0]  far_move;
  reach_t           run;                      // |dudx|
  reach_t           triple;                   // 3 |dudx|
  reach_t           rise;                     // 2048 |dvdx|

  assign run = REACH_WIDTH'(run_held);
  assign triple = REACH_WIDTH'(triple_held);
  assign rise = REACH_WIDTH'({rise_held, 11'd0});

  // The carry-save reach is registered ahead of the thresholds, so that each half of the compare
  // has a cycle of its own. The move chains are one stage shorter to keep the moves in step.
  reach_t [1:0][2:1][1:0] reach_in;
  reach_t [1:0][2:1][1:0] reach_held;
  logic [19:0]            run_late;
  logic [1:0]             off_late;
  logic                   down_late;
  logic                   steep_late;
  reach_t                 run_threshold;

  for (genvar index = 0; index < 2; index++) begin : g_move
    logic [5:0]      step;
    logic            off;
    reach_t [2:0]    digit;                   // 0 to 3 times |dudx|, by fraction bit pair
    reach_t [1:0]    low;
    logic [2:1][2:0] value;

    assign step = step_held[index];
    assign off = !flat_held && (start_held || step[5:2] == 4'd0 || step[5:2] == 4'd15);

    for (genvar pair = 0; pair < 3; pair++) begin : g_digit
      always_comb begin
        case (step[2*pair +: 2])
          2'd0: digit[pair] = '0;
          2'd1: digit[pair] = run;
          2'd2: digit[pair] = run << 1;
          default: digit[pair] = triple;
        endcase
      end
    end

    assign low = compress(run, digit[0] << 1, digit[1] << 3);

    always_ff @(posedge clk) begin
      if (!hold) begin
        off_late[index] <= off;
      end
    end

    // Tile columns 1 and 2 past the box meet the band D and 2D rows further on
    for (genvar distance = 1; distance <= 2; distance++) begin : g_distance
      reach_t [1:0]      high;
      reach_t [1:0]      reach;               // 128 (f + distance D) |dudx|, carry-save
      reach_t [4:1][1:0] margin;
      reach_t [4:1]      total;
      logic [4:1]        past;                // floor(f + distance D) reaches 1 to 4
      logic [1:0]        count;

      assign high = compress(digit[2] << 5, rise << (distance - 1), low[0]);
      assign reach_in[index][distance] = compress(high[0], high[1], low[1]);
      assign reach = reach_held[index][distance];

      // Reach less 128 k |dudx|, with -x as ~x + 1
      assign margin[1] = compress(reach[0], reach[1], ~(run_threshold << 7));
      assign margin[2] = compress(reach[0], reach[1], ~(run_threshold << 8));
      assign margin[4] = compress(reach[0], reach[1], ~(run_threshold << 9));
      assign margin[3] = compress(margin[2][0], margin[2][1], ~(run_threshold << 7));

      for (genvar threshold = 1; threshold <= 4; threshold++) begin : g_threshold
        assign total[threshold] = margin[threshold][0] + margin[threshold][1] + REACH_WIDTH'(threshold == 3 ? 2 : 1);
        assign past[threshold] = !total[threshold][REACH_WIDTH-1];
      end

      assign count = {past[2], past[1] & !past[2] | past[3]};
      assign value[distance] = past[4] || off_late[index] ? 3'b100 : down_late ? {1'b0, count} : 3'(-{1'b0, count});
    end

    assign move_in[index] = value[1];
    assign far_move_in[index] = value[2];
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      reach_held <= reach_in;
      run_late <= run_held;
      down_late <= down_held;
      steep_late <= steep_held;
    end
  end

  assign run_threshold = REACH_WIDTH'(run_late);

  // Both moves ride beside the box pipeline, in step with it. The slope picks between them one
  // stage after the compare, off its path.
  localparam int MOVE_STAGES = jerboa_pkg::BOUNDS_LATENCY - 3;

  logic                                  steep_moves;
  logic [1:0][2:0]                       near_moves;
  logic [1:0][2:0]                       far_moves;
  logic [MOVE_STAGES-1:0][1:0][2:0]      near_pipe;
  logic [MOVE_STAGES-1:0][1:0][2:0]      far_pipe;

  always_ff @(posedge clk) begin
    if (!hold) begin
      steep_moves <= steep_late;
      near_moves <= move_in;
      far_moves <= far_move_in;
      near_pipe <= {near_pipe[MOVE_STAGES-2:0], near_moves};
      far_pipe <= {far_pipe[MOVE_STAGES-2:0], steep_moves ? far_moves : near_moves};
    end
  end

  assign move = near_pipe[MOVE_STAGES-1];
  assign far_move = far_pipe[MOVE_STAGES-1];

  // FOOTPRINT BOXES
  logic             bounds_valid;
  logic [127:0]     bounds_descriptor;
  logic [1:0]       bounds_level_used;
  logic [1:0][11:0] bounds_x_low;
  logic [1:0][11:0] bounds_x_high;
  logic [1:0][11:0] bounds_y_low;
  logic [1:0][11:0] bounds_y_high;

  footprint_bounds u_bounds (
    .clk             (clk),
    .rst_n           (rst_n),
    .hold            (hold),
    .in_valid        (input_take),
    .in_descriptor   ({6'd0, band_flat, input_data}),
    .cfg_level       (cfg_level),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .out_valid       (bounds_valid),
    .out_descriptor  (bounds_descriptor),
    .out_probe_count (),
    .out_weight      (),
    .out_step_u      (),
    .out_step_v      (),
    .out_level_used  (bounds_level_used),
    .out_box_x_lo_0  (bounds_x_low[0]),
    .out_box_x_hi_0  (bounds_x_high[0]),
    .out_box_y_lo_0  (bounds_y_low[0]),
    .out_box_y_hi_0  (bounds_y_high[0]),
    .out_box_x_lo_1  (bounds_x_low[1]),
    .out_box_x_hi_1  (bounds_x_high[1]),
    .out_box_y_lo_1  (bounds_y_low[1]),
    .out_box_y_hi_1  (bounds_y_high[1])
  );

  assign flat = bounds_descriptor[121];

  // Occupancy of the box pipeline, for the drain check
  localparam int BOUNDS_COUNT_WIDTH = $clog2(jerboa_pkg::BOUNDS_LATENCY + 2);

  logic [BOUNDS_COUNT_WIDTH-1:0] bounds_count;
  logic                          bounds_leave;

  assign bounds_leave = bounds_valid & !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bounds_count <= '0;
    end else begin
      bounds_count <= bounds_count + BOUNDS_COUNT_WIDTH'(input_take) - BOUNDS_COUNT_WIDTH'(bounds_leave);
    end
  end

  // LOCAL CONFIGURATION
  // The box summary works from its own copy of the shadow, which trails it by one cycle. No
  // descriptor reaches the summary within several cycles of a shadow load.
  // The keep holds this copy apart from the window directory's copy of the same level in
  // synthesis, which would otherwise merge the two and stretch one register's loads across the
  // spine.
  logic [3:0]  local_level;
  logic [11:0] local_width;
  logic [11:0] local_height;

  (* keep *) always_ff @(posedge clk) begin
    local_level <= cfg_level;
    local_width <= cfg_width;
    local_height <= cfg_height;
  end

  // LAST TILE COLUMN AND ROW OF EACH LEVEL
  logic [1:0][7:0]  last_column;
  logic [1:0][11:0] last_row;

  for (genvar index = 0; index < 2; index++) begin : g_last_column
    logic [4:0]  shift;
    logic [11:0] level_width;
    logic [11:0] level_height;

    assign shift = {1'b0, local_level} + 5'(index);
    assign level_width = shift > 5'd11 ? 12'd0 : local_width >> shift;
    assign level_height = shift > 5'd11 ? 12'd0 : local_height >> shift;

    always_ff @(posedge clk) begin
      last_column[index] <= level_width < 12'd2 ? 8'd0 : 8'((level_width - 1'b1) >> 4);
      last_row[index] <= level_height < 12'd2 ? 12'd1 : level_height - 1'b1;
    end
  end

  // BOX SUMMARY
  // Boxes are regrouped by the slot level bit (level L sits at bit L[0]) and expanded to slot
  // rows and columns, with a tag for each, before the summary buffer, so that the cycles ahead
  // of the deal hold only the tag compares and the conflict OR. This takes two stages: the box
  // register holds each slot level's box, its moves' checks and the candidate first rows with
  // their tags, and the summary's cycle behind it holds the choice between the moves and the
  // slot rows and columns. The box register moves with the box pipeline and holds with it.
  localparam int LEVEL_WIDTH = 8 + 8 + 8 * 9 + 12 + 4 + 4 + 4 * 6 + 8;
  localparam int SUMMARY_WIDTH = 2 * LEVEL_WIDTH;

  logic [1:0][LEVEL_WIDTH-1:0] level_in;
  logic [SUMMARY_WIDTH-1:0]    summary;
  logic                        summary_valid;
  logic                        summary_ready;
  logic                        head_free;
  logic                        head_load;
  logic                        head_clk;
  logic [SUMMARY_WIDTH-1:0]    head;
  logic                        box_valid;
  logic                        box_leave;
  logic                        box_clk;
  logic                        box_flat;
  logic [120:0]                box_descriptor;

  assign box_leave = box_valid & !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      box_valid <= 1'b0;
    end else if (!hold) begin
      box_valid <= bounds_valid;
    end
  end

  clock_gate u_box_gate (
    .clk         (clk),
    .enable      (bounds_leave),
    .test_enable (test_enable),
    .gated_clk   (box_clk)
  );

  always_ff @(posedge box_clk) begin
    box_flat <= flat;
    box_descriptor <= bounds_descriptor[120:0];
  end

  for (genvar level_bit = 0; level_bit < 2; level_bit++) begin : g_summary
    // Box register inputs, from the box pipeline's outputs
    logic        upper;                       // this slot level bit holds level L+1
    logic        used_in;
    logic [7:0]  x_low_in;
    logic [1:0]  x_high_in;
    logic [11:0] y_low_in;
    logic [11:0] y_high_in;
    logic [2:0]  row_span_in;
    logic [1:0]  span_in;
    logic [7:0]  room;                        // tile columns between the box corner and the picture edge
    logic [2:0]  reach;
    logic [2:0]  first;
    logic [1:0]  column_reach_in;
    logic [2:0]  level_move;
    logic [2:0]  level_far_move;
    logic        rising_in;
    logic [1:0]  move_size;
    logic [1:0]  far_size;
    logic [11:0] row_room;                    // rows between the box's last row and the picture edge
    logic        move_fits;
    logic        rows_inside;
    logic        prefetch_in;
    logic        far_fits_in;
    logic [11:0] near_low_in;
    logic [11:0] far_low_in;

    // Box register
    logic        used;
    logic [7:0]  x_low;
    logic [1:0]  span;
    logic [2:0]  row_span;
    logic [1:0]  column_reach;
    logic        rising;
    logic        near_rising;
    logic        prefetch;
    logic        far_fits;
    logic [2:0]  far_extra;                   // rows the second move adds to the first
    logic [7:0]  column_high;                 // tile column of the box's last texel
    logic [11:0] y_low;
    logic [11:0] near_low;
    logic [11:0] far_low;
    logic [8:0]  y_next;
    logic [8:0]  near_next;
    logic [8:0]  far_next;

    // Summary stage
    logic        fresh;
    logic        spread;                      // rows of both moves
    logic        use_near;
    logic        use_far;
    logic [2:0]  extra_span;                  // prefetched rows less one
    logic [11:0] extra_low;                   // first prefetched row
    logic [11:0] base;                        // first row of the slot rows' tags and of the record
    logic [8:0]  row_next;
    logic        prefetched_valid;
    logic [7:0]  prefetched_column;
    logic [7:0]  row_in;
    logic [7:0]  row_extra;
    logic [7:0]  row_wrap;
    logic [3:0]  column_in;
    logic [3:0]  column_extra;
    logic [3:0]  column_wrap;

    assign upper = local_level[0] ^ 1'(level_bit);
    assign used_in = upper ? bounds_level_used[1] : bounds_level_used[0];
    assign x_low_in = upper ? bounds_x_low[1][11:4] : bounds_x_low[0][11:4];
    assign x_high_in = upper ? bounds_x_high[1][5:4] : bounds_x_high[0][5:4];
    assign y_low_in = upper ? bounds_y_low[1] : bounds_y_low[0];
    assign y_high_in = upper ? bounds_y_high[1] : bounds_y_high[0];
    assign row_span_in = y_high_in[2:0] - y_low_in[2:0];
    assign span_in = x_high_in - x_low_in[1:0];
    assign room = (upper ? last_column[1] : last_column[0]) - x_low_in;
    assign reach = {1'b0, span_in} + 3'd2;
    assign first = {1'b0, span_in} + 3'd1;

    // Prefetched rows stay inside the picture and, with the box's rows, inside seven rows,
    // which a request record holds. The second move is the larger, of the same sign or zero, so
    // it fails these checks whenever the first does; the column then takes the first move's
    // rows alone.
    assign level_move = upper ? move[1] : move[0];
    assign level_far_move = upper ? far_move[1] : far_move[0];
    assign rising_in = level_far_move[2];
    assign move_size = level_move[2] ? 2'(-level_move) : level_move[1:0];
    assign far_size = rising_in ? 2'(-level_far_move) : level_far_move[1:0];
    assign row_room = (upper ? last_row[1] : last_row[0]) - y_high_in;
    assign move_fits = level_move != 3'b100 && {1'b0, row_span_in} + {2'b00, move_size} <= 4'd6;
    assign rows_inside = level_move[2] ? y_low_in >= 12'(move_size) : row_room >= 12'(move_size);
    assign far_fits_in = level_far_move != 3'b100 && {1'b0, row_span_in} + {2'b00, far_size} <= 4'd6 &&
                         (rising_in ? y_low_in >= 12'(far_size) : row_room >= 12'(far_size));
    assign prefetch_in = move_fits & rows_inside;
    assign near_low_in = y_low_in + {{9{level_move[2]}}, level_move};
    assign far_low_in = y_low_in + {{9{level_far_move[2]}}, level_far_move};

    // A flat band prefetches the two tile columns past the box, and a sloping one the next tile
    // column alone, with moved rows, inside the picture and the four slot columns. A reach of 0
    // never passes the box, so it turns prefetch off.
    always_comb begin
      column_reach_in = !flat ? first[1:0] : reach > 3'd3 ? 2'd3 : reach[1:0];
      if (room < 8'(column_reach_in)) begin
        column_reach_in = room[1:0];
      end
      if (!prefetch_in) begin
        column_reach_in = 2'd0;
      end
    end

    // Each candidate first row comes with the tag of the slot row group after its own
    always_ff @(posedge box_clk) begin
      used <= used_in;
      x_low <= x_low_in;
      span <= span_in;
      row_span <= row_span_in;
      column_reach <= column_reach_in;
      rising <= rising_in;
      near_rising <= level_move[2];
      prefetch <= prefetch_in;
      far_fits <= far_fits_in;
      far_extra <= 3'(far_size - move_size);
      column_high <= upper ? bounds_x_high[1][11:4] : bounds_x_high[0][11:4];
      y_low <= y_low_in;
      near_low <= near_low_in;
      far_low <= far_low_in;
      y_next <= y_low_in[11:3] + 1'b1;
      near_next <= near_low_in[11:3] + 1'b1;
      far_next <= far_low_in[11:3] + 1'b1;
    end

    // The first descriptor whose box reaches a new tile column takes the rows of both moves
    assign fresh = !prefetched_valid || column_high != prefetched_column;
    assign spread = fresh & far_fits;
    assign use_far = prefetch & spread & rising;
    assign use_near = prefetch & !spread & near_rising;
    assign extra_low = spread && rising ? far_low : near_low;
    assign extra_span = row_span + (spread ? far_extra : 3'd0);
    assign base = use_far ? far_low : use_near ? near_low : y_low;
    assign row_next = use_far ? far_next : use_near ? near_next : y_next;

    // Box column of the last descriptor that reserved both moves' rows
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        prefetched_valid <= 1'b0;
        prefetched_column <= 8'd0;
      end else if (flush) begin
        prefetched_valid <= 1'b0;
      end else if (box_leave && used && !box_flat && prefetch && far_fits) begin
        prefetched_valid <= 1'b1;
        prefetched_column <= column_high;
      end
    end

    // The borrow tells that the slot row or column lies in the next group
    for (genvar row = 0; row < 8; row++) begin : g_row
      logic [2:0] distance;
      logic [2:0] extra_distance;

      assign distance = 3'(row) - y_low[2:0];
      assign extra_distance = 3'(row) - extra_low[2:0];
      assign row_wrap[row] = 3'(row) < base[2:0];
      assign row_in[row] = used && distance <= row_span;
      assign row_extra[row] = used && extra_distance <= extra_span;
    end

    for (genvar column = 0; column < 4; column++) begin : g_column
      logic [1:0] distance;

      assign {column_wrap[column], distance} = {1'b0, 2'(column)} - {1'b0, x_low[1:0]};
      assign column_in[column] = used && distance <= span;
      assign column_extra[column] = used && distance > span && distance <= column_reach;
    end

    logic [5:0]      column_next;
    logic [7:0][8:0] row_tag;
    logic [3:0][5:0] column_tag;

    assign column_next = x_low[7:2] + 1'b1;

    for (genvar row = 0; row < 8; row++) begin : g_row_tag
      assign row_tag[row] = row_wrap[row] ? row_next : base[11:3];
    end

    for (genvar column = 0; column < 4; column++) begin : g_column_tag
      assign column_tag[column] = column_wrap[column] ? column_next : x_low[7:2];
    end

    assign level_in[level_bit] = {row_extra, row_in, row_tag, base, column_in, column_extra, column_tag, x_low};
  end

  skid_buffer #(
    .WIDTH (SUMMARY_WIDTH)
  ) u_summary (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (box_leave),
    .in_offer    (box_leave),
    .in_ready    (summary_ready),
    .in_data     (level_in),
    .out_valid   (summary_valid),
    .out_ready   (head_free),
    .out_data    (summary)
  );

  // HEAD REGISTER
  // The descriptor being dealt sits in a register of its own behind the summary buffer, so
  // that the window directory can check the next descriptor's conflicts a cycle ahead, from
  // registers, and the deal needs no compare in its own cycle.
  assign head_free = !head_valid | deal;
  assign head_load = head_free & summary_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= summary_valid;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= summary;
  end

  // HEAD AND NEXT DESCRIPTORS
  // The next descriptor's prefetch columns and corners play no part in its conflicts.
  for (genvar level_bit = 0; level_bit < 2; level_bit++) begin : g_head
    logic [LEVEL_WIDTH-1:0] next_level;

    assign {head_row_extra[level_bit], head_row_in[level_bit], head_row_tag[level_bit], head_row_base[level_bit],
            head_column_in[level_bit], head_column_extra[level_bit], head_column_tag[level_bit],
            head_column_base[level_bit]} = head[LEVEL_WIDTH*level_bit +: LEVEL_WIDTH];
    assign next_level = summary[LEVEL_WIDTH*level_bit +: LEVEL_WIDTH];
    assign {next_row_in[level_bit], next_row_tag[level_bit]} = next_level[LEVEL_WIDTH-9:52];
    assign next_column_in[level_bit] = next_level[39:36];
    assign next_column_tag[level_bit] = next_level[31:8];
  end

  // PARTITION LINKS
  // Descriptor k after reset goes to partition k mod 4. It is written into that link as it
  // leaves the box register, so the summary buffer carries no descriptor bits, and the link is
  // sent once the descriptor is dealt.
  logic [1:0] enter_part;
  logic [3:0] link_loaded;
  logic [3:0] link_loaded_next;
  logic [3:0] link_valid;
  logic [3:0] link_last;
  logic [1:0] enter_part_next;
  logic       link_blocked;
  logic [5:0] write_pointer;
  logic [1:0] target;
  logic [3:0] deal_to;

  assign target = write_pointer[1:0];
  assign enter_part_next = enter_part + 2'(box_leave);

  for (genvar part = 0; part < 4; part++) begin : g_link
    logic         second_beat;
    logic [120:0] link_data;
    logic         link_clk;
    logic         load;

    assign load = box_leave && enter_part == 2'(part);
    assign deal_to[part] = deal && target == 2'(part);
    assign link_last[part] = link_valid[part] & part_desc_ready[part] & second_beat;
    assign link_loaded_next[part] = load | (link_loaded[part] & !link_last[part]);

    // Two-beat link, low half first. The first beat is offered in the deal cycle, since the
    // deal is formed from registers; a link sent so is free again for the descriptor four
    // places behind as soon as that one leaves the box register.
    logic sending;

    assign sending = link_valid[part] | deal_to[part];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        link_valid[part] <= 1'b0;
        second_beat <= 1'b0;
      end else if (sending && part_desc_ready[part]) begin
        link_valid[part] <= !second_beat;
        second_beat <= !second_beat;
      end else if (deal_to[part]) begin
        link_valid[part] <= 1'b1;
      end
    end

    clock_gate u_link_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      link_data <= box_descriptor;
    end

    assign part_desc_valid[part] = sending;
    assign part_desc_data[part] = second_beat ? {7'd0, link_data[120:64]} : link_data[63:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enter_part <= 2'd0;
      link_loaded <= 4'd0;
      link_blocked <= 1'b0;
    end else begin
      enter_part <= enter_part_next;
      link_loaded <= link_loaded_next;
      link_blocked <= link_loaded_next[enter_part_next];
    end
  end

  // The box pipeline holds while the link of its next descriptor still carries the previous
  // one. Both terms are registers because hold enables every stage of the pipeline. A link is
  // loaded only when free, so the deal needs no link check.
  assign hold = !summary_ready | link_blocked;

  // DEALING
  logic [5:0]      read_pointer;
  logic [3:0][3:0] in_flight;                 // dealt and not yet released
  logic [3:0][3:0] done_count;                // fetch_done pulses not yet released
  logic            release_take;
  logic [1:0]      release_part;
  logic [3:0]      release_from;

  assign release_part = read_pointer[1:0];
  assign deal = head_valid && !slot_conflict && record_room && in_flight[target] != 4'd8;

  for (genvar part = 0; part < 4; part++) begin : g_partition
    assign release_from[part] = release_take && release_part == 2'(part);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_flight[part] <= 4'd0;
        done_count[part] <= 4'd0;
      end else begin
        in_flight[part] <= in_flight[part] + 4'(deal_to[part]) - 4'(release_from[part]);
        done_count[part] <= done_count[part] + 4'(fetch_done[part]) - 4'(release_from[part]);
      end
    end
  end

  // RELEASE QUEUE
  // Slot rows and columns of dealt descriptors in deal order. The head is released once its
  // partition has reported fetch_done for it, one release per cycle. The in-flight cap of eight
  // per partition bounds the queue at 32 entries.
  localparam int SLOT_BOX_WIDTH = 8 + 4;

  logic [1:0][SLOT_BOX_WIDTH-1:0]    slot_box;
  logic [31:0][2*SLOT_BOX_WIDTH-1:0] release_entry;

  for (genvar level_bit = 0; level_bit < 2; level_bit++) begin : g_slot_box
    assign slot_box[level_bit] = {head_row_in[level_bit], head_column_in[level_bit]};
  end

  // A fetch_done pulse releases its entry in the same cycle when the entry is at the head
  assign release_take = write_pointer != read_pointer && (done_count[release_part] != 4'd0 || fetch_done[release_part]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
    end else begin
      write_pointer <= write_pointer + 6'(deal);
      read_pointer <= read_pointer + 6'(release_take);
    end
  end

  for (genvar entry = 0; entry < 32; entry++) begin : g_release_entry
    logic                        entry_clk;
    logic [2*SLOT_BOX_WIDTH-1:0] value;

    // The deal is late in the cycle, so it selects the data input and stays off the gate's enable.
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_pointer[4:0] == 5'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      if (deal)
        value <= slot_box;

    assign release_entry[entry] = value;
  end

  // HEAD REGISTER
  // The head entry is held in a register, so that a release updates the slot counts in the
  // cycle of its fetch_done. The entry behind the head is read from the registered pointer, and
  // the late release only picks it. An entry written in this cycle is bypassed.
  logic [5:0]                     read_pointer_plus;
  logic [1:0][SLOT_BOX_WIDTH-1:0] next_box;
  logic [1:0][SLOT_BOX_WIDTH-1:0] release_box;

  assign read_pointer_plus = read_pointer + 1'b1;
  assign next_box = read_pointer_plus == write_pointer ? slot_box : release_entry[read_pointer_plus[4:0]];
  assign release_valid = release_take;

  // The release and the deal both come late, so the head register loads through its enable
  // rather than a clock gate.
  always_ff @(posedge clk)
    if (release_take)
      release_box <= next_box;
    else if (deal && read_pointer == write_pointer)
      release_box <= slot_box;

  for (genvar level_bit = 0; level_bit < 2; level_bit++) begin : g_release
    assign {release_row_in[level_bit], release_column_in[level_bit]} = release_box[level_bit];
  end

  // DRAIN AND STATUS
  assign busy = in_flight != '0 || !directory_idle || !staging_empty;
  assign drained = !busy && bounds_count == '0 && !box_valid && !summary_valid && !head_valid && link_valid == 4'd0;

endmodule
