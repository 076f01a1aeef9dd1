// Window directory: per-slot tile tags and use counts, dealing decision and tile requests.
module window_directory (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  flush,
  input  logic [3:0]            cfg_level,
  input  logic [11:0]           cfg_height,

  // Descriptor at the dealing point, by slot level bit
  input  logic [1:0][7:0]       head_row_in,
  input  logic [1:0][7:0]       head_row_extra,
  input  logic [1:0][7:0][8:0]  head_row_tag,
  input  logic [1:0][3:0]       head_column_in,
  input  logic [1:0][3:0]       head_column_extra,
  input  logic [1:0][3:0][5:0]  head_column_tag,
  input  logic [1:0][11:0]      head_row_base,
  input  logic [1:0][7:0]       head_column_base,
  input  logic                  head_valid,
  input  logic [1:0][7:0]       next_row_in,
  input  logic [1:0][7:0][8:0]  next_row_tag,
  input  logic [1:0][3:0]       next_column_in,
  input  logic [1:0][3:0][5:0]  next_column_tag,
  input  logic                  deal,
  output logic                  slot_conflict,
  output logic                  record_room,

  input  logic                  release_valid,
  input  logic [1:0][7:0]       release_row_in,
  input  logic [1:0][3:0]       release_column_in,

  input  logic                  promote_valid,
  input  logic [5:0]            promote_slot,
  input  logic                  promote_pair,

  input  logic [5:0]            query_slot,
  input  logic                  query_pair,
  output logic                  query_clear,
  output logic [8:0]            query_row_high,
  output logic [5:0]            query_column_high,

  output logic                  tile_push,
  output logic [5:0]            tile_slot,
  output logic                  tile_pair,
  output logic                  tile_upper,
  input  logic                  credit_available,

  output logic                  req_valid,
  input  logic                  req_ready,
  output logic [31:0]           req_data,

  output logic                  idle
);

  // HEAD COMPARE GATE
  logic head_free;
  logic match_clk;

  assign head_free = !head_valid | deal;

  clock_gate u_match_gate (
    .clk         (clk),
    .enable      (head_free),
    .test_enable (test_enable),
    .gated_clk   (match_clk)
  );

  // CHECK ENABLE
  // The simulation checks below start once a reset has been seen, since the state before the first
  // reset is arbitrary. The flag reads nothing but the reset, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // SLOT TABLE
  logic [63:0]      reserve_candidate;
  logic [63:0]      missing;
  logic [63:0]      blocked;
  logic [63:0]      stay_blocked;
  logic [63:0]      next_blocked_held;
  logic [63:0]      next_blocked_dealt;
  logic [1:0][7:0]  row_same;
  logic [1:0][3:0]  column_same;
  logic [63:0]      current_zero;
  logic [63:0]      extra_blocked;
  logic [1:0][3:0]  column_extra_blocked;
  logic [63:0][8:0] tag_row;
  logic [63:0][5:0] tag_column;
  logic [5:0]       promote_second;

  assign promote_second = {promote_slot[5], promote_slot[4:2] + 3'd1, promote_slot[1:0]};

  for (genvar slot = 0; slot < 64; slot++) begin : g_slot
    localparam int LEVEL_BIT = slot / 32;
    localparam int ROW = (slot / 4) % 8;
    localparam int COLUMN = slot % 4;

    logic       current_valid;
    logic [5:0] current_count;
    logic       count_zero;                  // current_count is zero
    logic       pending_valid;
    logic [5:0] pending_count;
    logic [8:0] row_value;
    logic [5:0] column_value;
    logic       in_box;
    logic       in_extra;
    logic       tag_match;                   // registered compare of the head's tags with the slot's
    logic       current_match;
    logic       prefetch_candidate;
    logic       promote;
    logic       release_box;
    logic       release_hit;
    logic       release_pending;
    logic       release_current;
    logic       state_update;
    logic       state_clk;
    logic       tag_clk;

    // Deal decision
    assign in_box = head_row_in[LEVEL_BIT][ROW] & head_column_in[LEVEL_BIT][COLUMN];
    assign in_extra = head_row_extra[LEVEL_BIT][ROW] & head_column_extra[LEVEL_BIT][COLUMN];
    assign current_match = current_valid & tag_match;
    assign current_zero[slot] = count_zero;

    assign blocked[slot] = in_box & pending_valid & !tag_match;

    // Conflicts a cycle ahead
    // The deal reads a registered conflict flag, formed in the cycle before for the descriptor
    // that will then be at the head, against the slot state that this cycle leaves. A promotion
    // clears the pending tile, and a deal writes the head's tag into every missing slot and
    // marks it pending, so those slots are compared with the head's tags instead of their own.
    logic next_in_box;
    logic next_tag_match;
    logic dealt_tag_match;

    assign next_in_box = next_row_in[LEVEL_BIT][ROW] & next_column_in[LEVEL_BIT][COLUMN];
    assign next_tag_match = row_value == next_row_tag[LEVEL_BIT][ROW] && column_value == next_column_tag[LEVEL_BIT][COLUMN];
    assign dealt_tag_match = row_same[LEVEL_BIT][ROW] & column_same[LEVEL_BIT][COLUMN];
    assign stay_blocked[slot] = blocked[slot] & !promote;
    assign next_blocked_held[slot] = next_in_box & !promote & pending_valid & !next_tag_match;
    assign next_blocked_dealt[slot] = next_in_box & !promote & (missing[slot] ? !dealt_tag_match : pending_valid & !next_tag_match);

    // The same compares give the head's tag match for its own cycle, so that the deal decision
    // and the slot updates start from registers.
    always_ff @(posedge match_clk) begin
      tag_match <= deal & missing[slot] ? dealt_tag_match : next_tag_match;
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (reset_seen && rst_n && head_valid && (pending_valid || current_valid) &&
          tag_match != (row_value == head_row_tag[LEVEL_BIT][ROW] && column_value == head_column_tag[LEVEL_BIT][COLUMN])) begin
        $error("window_directory: slot %0d registered tag match %b differs from the compare", slot, tag_match);
      end
    end
`endif
    assign reserve_candidate[slot] = in_box & !pending_valid & !current_match;
    // Prefetch takes a slot whose current tile is still held, and its broadcast waits for the
    // holders' releases as a demand tile's does. It takes the prefetched rows of a tile column
    // together or not at all: while any of them waits on another pending tile, none is taken,
    // so that the rows of a pair go out in one tile request.
    assign extra_blocked[slot] = in_extra & pending_valid & !tag_match;
    assign prefetch_candidate = in_extra & !pending_valid & !current_match & !column_extra_blocked[LEVEL_BIT][COLUMN];
    assign missing[slot] = reserve_candidate[slot] | prefetch_candidate;
    assign promote = promote_valid && (promote_slot == 6'(slot) || (promote_pair && promote_second == 6'(slot)));

    // Releases come one per cycle in deal order, and every holder of the current tile was dealt
    // before the pending tile was reserved, so all of them are released before any holder of the
    // pending tile. A release therefore decrements the current count while it is non-zero and the
    // pending count otherwise, which always hits the tile that the descriptor joined.
    assign release_box = release_row_in[LEVEL_BIT][ROW] & release_column_in[LEVEL_BIT][COLUMN];
    assign release_hit = release_valid & release_box;
    assign release_pending = release_hit & current_zero[slot];
    assign release_current = release_hit & !current_zero[slot];

    // The gates open on every cycle in which the slot could change, and the registers hold
    // their value when it does not. The deal and fetch_done come late in the cycle, so they
    // reach the registers' data inputs only and never a gate's enable, which is checked
    // against the gate's early clock.
    assign state_update = flush | promote | release_box | in_box | prefetch_candidate;

    clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_update),
      .test_enable (test_enable),
      .gated_clk   (state_clk)
    );

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (missing[slot]),
      .test_enable (test_enable),
      .gated_clk   (tag_clk)
    );

    // Counts and valid bits
    // A promotion meets only joins and releases of the pending tile, since the current count
    // is zero when the broadcast starts and joins go to the pending tile until it is promoted.
    // A flush comes only when the block is drained, with every count at zero and no tile
    // pending, so it clears the valid bit alone.
    // Both outcomes of the deal are formed ahead of it, so that the deal only selects.
    logic       pending_join;
    logic       count_up;
    logic       count_down;
    logic [5:0] count_base;
    logic [5:0] count_hold;
    logic [5:0] count_raise;
    logic [5:0] count_next;
    logic [5:0] pending_hold;
    logic [5:0] pending_raise;
    logic [5:0] pending_dealt;

    assign pending_join = in_box & pending_valid;
    assign count_base = promote ? pending_count : current_count;
    assign count_up = promote ? pending_join : in_box & !pending_valid & current_match;
    assign count_down = promote ? release_pending : release_current;
    assign count_hold = count_base - 6'(count_down);
    assign count_raise = count_down ? count_base : count_base + 1'b1;
    assign pending_hold = pending_count - 6'(release_pending);
    assign pending_raise = release_pending ? pending_count : pending_count + 1'b1;
    assign count_next = deal && count_up ? count_raise : count_hold;

    always_comb begin
      if (prefetch_candidate) begin
        pending_dealt = 6'd0;
      end else if (reserve_candidate[slot]) begin
        pending_dealt = 6'd1;
      end else if (pending_join) begin
        pending_dealt = pending_raise;
      end else begin
        pending_dealt = pending_hold;
      end
    end

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        current_valid <= 1'b0;
        current_count <= 6'd0;
        count_zero <= 1'b1;
        pending_valid <= 1'b0;
        pending_count <= 6'd0;
      end else begin
        current_valid <= !flush & (current_valid | promote);
        current_count <= count_next;
        count_zero <= count_next == 6'd0;
        pending_valid <= !promote & (pending_valid | (deal & missing[slot]));
        if (promote) begin
          pending_count <= 6'd0;
        end else if (deal) begin
          pending_count <= pending_dealt;
        end else begin
          pending_count <= pending_hold;
        end
      end
    end

    // One tag per slot is enough. While a tile is pending, the decision compares with the
    // pending tag only, and at promotion the pending tag becomes the current one.
    always_ff @(posedge tag_clk)
      if (deal) begin
        row_value <= head_row_tag[LEVEL_BIT][ROW];
        column_value <= head_column_tag[LEVEL_BIT][COLUMN];
      end

    assign tag_row[slot] = row_value;
    assign tag_column[slot] = column_value;
  end

  // PREFETCH COLUMNS
  for (genvar level_bit = 0; level_bit < 2; level_bit++) begin : g_extra
    for (genvar column = 0; column < 4; column++) begin : g_column
      logic [7:0] rows_blocked;

      for (genvar row = 0; row < 8; row++) begin : g_row
        assign rows_blocked[row] = extra_blocked[32 * level_bit + 4 * row + column];
      end

      assign column_extra_blocked[level_bit][column] = |rows_blocked;
    end
  end

  // REGISTERED CONFLICT
  // The head stays when it is not dealt, and the next descriptor takes its place when it is
  // dealt or the head is empty. The flag equals the head's own conflict (|blocked) whenever the
  // head is valid, and the check below holds the simulation to that.
  for (genvar level_bit = 0; level_bit < 2; level_bit++) begin : g_same
    for (genvar row = 0; row < 8; row++) begin : g_row
      assign row_same[level_bit][row] = head_row_tag[level_bit][row] == next_row_tag[level_bit][row];
    end

    for (genvar column = 0; column < 4; column++) begin : g_column
      assign column_same[level_bit][column] = head_column_tag[level_bit][column] == next_column_tag[level_bit][column];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_conflict <= 1'b0;
    end else if (deal) begin
      slot_conflict <= |next_blocked_dealt;
    end else if (head_valid) begin
      slot_conflict <= |stay_blocked;
    end else begin
      slot_conflict <= |next_blocked_held;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && head_valid && slot_conflict != |blocked) begin
      $error("window_directory: registered conflict %b, head conflict %b", slot_conflict, |blocked);
    end
  end
`endif

  // BROADCAST QUERY
  logic [5:0] query_second;

  assign query_second = {query_slot[5], query_slot[4:2] + 3'd1, query_slot[1:0]};
  assign query_clear = current_zero[query_slot] & (!query_pair | current_zero[query_second]);
  assign query_row_high = tag_row[query_slot];
  assign query_column_high = tag_column[query_slot];

  // LOCAL CONFIGURATION
  // The directory works from its own copy of the shadow, which trails it by one cycle. Nothing
  // is dealt within several cycles of a shadow load.
  // The keep holds this copy apart from the dealer's copy of the same level in synthesis, which
  // would otherwise merge the two and stretch one register's loads across the spine.
  logic [3:0]  local_level;
  logic [11:0] local_height;

  (* keep *) always_ff @(posedge clk) begin
    local_level <= cfg_level;
    local_height <= cfg_height;
  end

  // LAST ROW OF EACH LEVEL
  logic [1:0][11:0] last_row;

  for (genvar index = 0; index < 2; index++) begin : g_last_row
    logic [4:0]  shift;
    logic [11:0] level_height;

    assign shift = {1'b0, local_level} + 5'(index);
    assign level_height = shift > 5'd11 ? 12'd0 : local_height >> shift;

    always_ff @(posedge clk) begin
      last_row[index] <= level_height < 12'd2 ? 12'd1 : level_height - 1'b1;
    end
  end

  // REQUEST RECORDS
  // A record holds the missing rows of one dealt descriptor in request order: eight groups of
  // one level and tile column (level L first), with rows counted from the box corner. The
  // rotation from slot order is done before the record buffer, off the deal path.
  localparam int RECORD_WIDTH = 8 * 7 + 2 * 12 + 2 * 8 + 2 * 3;

  logic [7:0][6:0]         rotated_rows;
  logic [1:0][11:0]        rotated_row_base;
  logic [1:0][7:0]         rotated_column_base;
  logic [1:0][2:0]         rotated_last_offset;  // row offset of the level's last row, 7 if outside the box
  logic [RECORD_WIDTH-1:0] record_out;
  logic                    record_valid;
  logic                    record_take;
  logic                    record_push;

  for (genvar index = 0; index < 2; index++) begin : g_rotate
    logic            level_bit;
    logic [11:0]     level_row_base;
    logic [7:0]      level_column_base;
    logic [11:0]     row_distance;
    logic [7:0][3:0] level_slots;
    logic [6:0][3:0] row_rotated;

    assign level_bit = local_level[0] ^ 1'(index);
    assign level_row_base = head_row_base[level_bit];
    assign level_column_base = head_column_base[level_bit];
    assign row_distance = last_row[index] - level_row_base;
    assign rotated_last_offset[index] = row_distance < 12'd7 ? row_distance[2:0] : 3'd7;
    assign rotated_row_base[index] = level_row_base;
    assign rotated_column_base[index] = level_column_base;

    // Rotate the level's slots so that the box corner comes first, rows then tile columns
    assign level_slots = level_bit ? missing[63:32] : missing[31:0];
    assign row_rotated = 28'({level_slots, level_slots} >> {level_row_base[2:0], 2'b00});

    for (genvar row = 0; row < 7; row++) begin : g_row
      logic [3:0] column_rotated;

      assign column_rotated = 4'({row_rotated[row], row_rotated[row]} >> level_column_base[1:0]);

      for (genvar tile_column = 0; tile_column < 4; tile_column++) begin : g_column
        assign rotated_rows[4*index+tile_column][row] = column_rotated[tile_column];
      end
    end
  end

  // A record is pushed on a deal with a missing slot. The slots' search runs late in the cycle
  // from the dealer's head, so the record registers' gates open on the deal alone.
  skid_buffer #(
    .WIDTH      (RECORD_WIDTH),
    .EARLY_GATE (1'b1)
  ) u_records (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (record_push),
    .in_offer    (deal),
    .in_ready    (record_room),
    .in_data     ({rotated_rows, rotated_row_base, rotated_column_base, rotated_last_offset}),
    .out_valid   (record_valid),
    .out_ready   (record_take),
    .out_data    (record_out)
  );

  assign record_push = deal & |missing;

  // TILE GENERATOR
  // An empty generator works on the record at the buffer output in the same cycle, so a record
  // costs no load cycle. Every group is searched in parallel and the first filled group wins.
  logic [7:0][6:0]  remaining;
  logic [1:0][11:0] row_base;
  logic [1:0][7:0]  column_base;
  logic [1:0][2:0]  last_offset;
  logic             generator_empty;            // remaining is zero
  logic [7:0][6:0]  record_rows;
  logic [1:0][11:0] record_row_base;
  logic [1:0][7:0]  record_column_base;
  logic [1:0][2:0]  record_last_offset;
  logic [7:0][6:0]  source_rows;
  logic [1:0][11:0] source_row_base;
  logic [1:0][7:0]  source_column_base;
  logic [1:0][2:0]  source_last_offset;
  logic [7:0]       group_filled;
  logic [7:0]       group_first;
  logic [7:0][2:0]  group_offset;
  logic [7:0]       group_pair;
  logic [7:0]       group_upper;
  logic [7:0][6:0]  group_rest;
  logic             tile_available;
  logic             request_ready;
  logic             emit;
  logic [7:0][6:0]  remaining_after;
  logic [2:0]       group;
  logic [2:0]       row_offset;
  logic             pair;
  logic             upper;
  logic             level_index;
  logic [11:0]      selected_row_base;
  logic [2:0]       written_row;
  logic [11:0]      first_row;
  logic [7:0]       column;
  logic [3:0]       level;

  assign {record_rows, record_row_base, record_column_base, record_last_offset} = record_out;
  assign record_take = generator_empty & record_valid;
  assign source_rows = record_take ? record_rows : remaining;
  assign source_row_base = record_take ? record_row_base : row_base;
  assign source_column_base = record_take ? record_column_base : column_base;
  assign source_last_offset = record_take ? record_last_offset : last_offset;

  for (genvar index = 0; index < 8; index++) begin : g_group
    logic [6:0] rows;
    logic [6:0] lowest;
    logic [6:0] cleared;

    assign rows = source_rows[index];
    assign group_filled[index] = |rows;

    always_comb begin
      lowest = 7'd0;
      group_offset[index] = 3'd0;
      for (int row = 6; row >= 0; row--) begin
        if (rows[row]) begin
          lowest = 7'd1 << row;
          group_offset[index] = 3'(row);
        end
      end
    end

    assign group_pair[index] = |(rows & {lowest[5:0], 1'b0});
    assign cleared = lowest | (rows & {lowest[5:0], 1'b0});
    assign group_rest[index] = rows & ~cleared;
    assign group_upper[index] = !group_pair[index] && group_offset[index] == source_last_offset[index / 4];
  end

  always_comb begin
    group_first = 8'd0;
    group = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (group_filled[index]) begin
        group_first = 8'd1 << index;
        group = 3'(index);
      end
    end
  end

  assign tile_available = |group_filled;
  assign emit = tile_available & request_ready & credit_available;

  for (genvar index = 0; index < 8; index++) begin : g_clear
    assign remaining_after[index] = emit && group_first[index] ? group_rest[index] : source_rows[index];
  end

  always_comb begin
    row_offset = 3'd0;
    for (int index = 0; index < 8; index++) begin
      row_offset = row_offset | (group_first[index] ? group_offset[index] : 3'd0);
    end
  end

  assign level_index = group[2];
  assign pair = |(group_first & group_pair);
  assign upper = |(group_first & group_upper);
  assign selected_row_base = source_row_base[level_index];
  assign written_row = selected_row_base[2:0] + row_offset;
  assign level = local_level + 4'(level_index);

  // Request fields
  // The upper bits of the first row and the column are formed for every carry ahead of the
  // search, and the low bits only select among them.
  logic [1:0][8:0] row_high_up;
  logic [1:0][8:0] row_high_down;
  logic [1:0][5:0] column_high_up;

  for (genvar index = 0; index < 2; index++) begin : g_carry
    logic [8:0] record_up;
    logic [8:0] record_down;
    logic [5:0] record_column_up;
    logic [8:0] working_up;
    logic [8:0] working_down;
    logic [5:0] working_column_up;

    assign record_up = record_row_base[index][11:3] + 1'b1;
    assign record_down = record_row_base[index][11:3] - 1'b1;
    assign record_column_up = record_column_base[index][7:2] + 1'b1;
    assign working_up = row_base[index][11:3] + 1'b1;
    assign working_down = row_base[index][11:3] - 1'b1;
    assign working_column_up = column_base[index][7:2] + 1'b1;

    assign row_high_up[index] = record_take ? record_up : working_up;
    assign row_high_down[index] = record_take ? record_down : working_down;
    assign column_high_up[index] = record_take ? record_column_up : working_column_up;
  end


  // The request's first row and column are formed for every group beside the search, and the
  // search's one-hot result only picks one of them: formed after the search, the row's low-bit
  // add and carry select came last on the top's worst setup path (u_directory.record_valid to
  // req_data[15]). The slot, pair and upper outputs keep the encoded search above.
  logic [7:0][11:0] group_first_row;
  logic [7:0][7:0]  group_column;

  for (genvar index = 0; index < 8; index++) begin : g_candidate
    localparam int LEVEL = index / 4;
    logic [4:0] low;
    logic [2:0] column_carry;

    assign low = {2'b00, source_row_base[LEVEL][2:0]} + {2'b00, group_offset[index]} - 5'(group_upper[index]);
    assign column_carry = {1'b0, source_column_base[LEVEL][1:0]} + 3'(index % 4);

    always_comb begin
      group_first_row[index] = {source_row_base[LEVEL][11:3], low[2:0]};
      if (low[4]) begin
        group_first_row[index][11:3] = row_high_down[LEVEL];
      end else if (low[3]) begin
        group_first_row[index][11:3] = row_high_up[LEVEL];
      end
    end

    assign group_column[index] = {column_carry[2] ? column_high_up[LEVEL] : source_column_base[LEVEL][7:2],
                                  column_carry[1:0]};
  end

  // With no group filled the fields are those of an empty search (group 0, no offset), as before.
  always_comb begin
    first_row = tile_available ? 12'd0 : source_row_base[0];
    column = tile_available ? 8'd0 : source_column_base[0];
    for (int index = 0; index < 8; index++) begin
      first_row = first_row | (group_first[index] ? group_first_row[index] : 12'd0);
      column = column | (group_first[index] ? group_column[index] : 8'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      generator_empty <= 1'b1;
    end else begin
      remaining <= remaining_after;
      generator_empty <= remaining_after == '0;
    end
  end

  logic base_clk;

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (record_take),
    .test_enable (test_enable),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    row_base <= record_row_base;
    column_base <= record_column_base;
    last_offset <= record_last_offset;
  end

  // REQUEST OUTPUT
  assign tile_push = emit;
  assign tile_slot = {local_level[0] ^ level_index, written_row, column[1:0]};
  assign tile_pair = pair;
  assign tile_upper = upper;

  skid_buffer #(
    .WIDTH (32)
  ) u_request (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (tile_available & credit_available),
    .in_offer    (tile_available & credit_available),
    .in_ready    (request_ready),
    .in_data     ({8'd0, column, first_row, level}),
    .out_valid   (req_valid),
    .out_ready   (req_ready),
    .out_data    (req_data)
  );

  assign idle = generator_empty & !record_valid & !req_valid;

endmodule
