// Frame-store reader model serving tile requests with eight fill beats each.
module frame_store_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [31:0]  req_data,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [127:0] fill_data,
  input  logic [31:0]  seed,                // frame seed in force
  input  logic         hold_requests,       // keeps req_ready low
  input  logic [3:0]   level_old,           // window level of the frame before a frame start
  input  logic [11:0]  width_old,
  input  logic [11:0]  height_old,
  input  logic [3:0]   level_new,
  input  logic [11:0]  width_new,
  input  logic [11:0]  height_new,
  output int           request_count,
  output int           errors,
  output logic         tiles_in_flight,
  output logic         tile_partly_sent
);

  // SETTINGS
  // A latency of N raises fill_valid N edges after the edge that takes the request, so at 0 the
  // first beat is offered in the next cycle. The eight beats of a tile follow back to back.
  int latency_min = 16;
  int latency_max = 16;
  int req_stall_percent = 0;
  int fill_gap_percent = 0;
  int dirty_texels = 0;
  int seed_random = 1;
  logic [31:0] random_state = 32'h2545_f491;

  initial begin
    if ($test$plusargs("stress")) begin
      latency_min = 100;
      latency_max = 400;
      req_stall_percent = 30;
      fill_gap_percent = 30;
      dirty_texels = 1;
    end
    void'($value$plusargs("latency_min=%d", latency_min));
    void'($value$plusargs("latency_max=%d", latency_max));
    void'($value$plusargs("req_stall=%d", req_stall_percent));
    void'($value$plusargs("fill_gap=%d", fill_gap_percent));
    void'($value$plusargs("dirty_texels=%d", dirty_texels));
    void'($value$plusargs("seed=%d", seed_random));
    if (latency_max < latency_min)
      latency_max = latency_min;
    random_state = 32'h9e37_79b9 ^ (32'(seed_random) * 32'h0101_0101) ^ 32'h5a5a_0000;
    if (random_state == 0)
      random_state = 1;
  end

  function automatic logic [31:0] next_random();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < 32'(percent);
  endfunction

  // TEXEL FUNCTION
  function automatic logic [31:0] texel(logic [31:0] frame_seed, logic [31:0] level, logic [31:0] x, logic [31:0] y);
    logic [31:0] h;
    h = (x * 32'h9E3779B1) ^ (y * 32'h85EBCA77) ^ (level * 32'hC2B2AE3D) ^ (frame_seed * 32'h27D4EB2F);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h & 32'h3FFF_FFFF;
  endfunction

  // REQUEST CHECK
  function automatic int level_dimension(logic [11:0] size, int level);
    int value;
    value = int'(size) >> level;
    return (value < 2) ? 2 : value;
  endfunction

  function automatic bit inside_window(logic [31:0] word, logic [3:0] window_level, logic [11:0] width, logic [11:0] height);
    int level;
    int row;
    int column;
    level = int'(word[3:0]);
    row = int'(word[15:4]);
    column = int'(word[23:16]);
    if (level != int'(window_level) && level != int'(window_level) + 1)
      return 0;
    if (row + 1 > level_dimension(height, level) - 1)
      return 0;
    if (16 * column > level_dimension(width, level) - 1)
      return 0;
    return 1;
  endfunction

  // QUEUE
  logic [31:0] queue_word [$];
  longint      queue_time [$];
  longint      cycle = 0;
  int          beat = 0;

  assign tiles_in_flight = (queue_word.size() != 0);
  assign tile_partly_sent = (beat != 0);

  function automatic logic [127:0] beat_data(logic [31:0] word, int index);
    logic [127:0] data;
    logic [31:0] value;
    int column;
    int row;
    row = int'(word[15:4]) + index / 4;
    for (int lane = 0; lane < 4; lane++) begin
      column = 16 * int'(word[23:16]) + 4 * (index % 4) + lane;
      value = texel(seed, 32'(word[3:0]), 32'(column), 32'(row));
      if (dirty_texels != 0)
        value[31:30] = next_random() & 3;
      data[32 * lane +: 32] = value;
    end
    return data;
  endfunction

  function automatic int pick_latency();
    if (latency_max == latency_min)
      return latency_min;
    return latency_min + int'(next_random() % 32'(latency_max - latency_min + 1));
  endfunction

  initial begin
    req_ready = 1'b1;
    fill_valid = 1'b0;
    fill_data = '0;
    request_count = 0;
    errors = 0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_word.delete();
      queue_time.delete();
      beat <= 0;
      fill_valid <= 1'b0;
      fill_data <= '0;
      req_ready <= 1'b1;
      request_count <= 0;
    end else begin
      cycle <= cycle + 1;

      // accepted request
      if (req_valid && req_ready) begin
        if (req_data[31:24] != 0) begin
          $display("BENCH ERROR request %0d: bits 31:24 not zero (%08h)", request_count, req_data);
          errors <= errors + 1;
        end
        if (!inside_window(req_data, level_new, width_new, height_new) &&
            !inside_window(req_data, level_old, width_old, height_old)) begin
          $display("BENCH ERROR request %0d: level %0d row %0d column %0d outside the window levels or the picture (L %0d, %0dx%0d)",
                   request_count, req_data[3:0], req_data[15:4], req_data[23:16], level_new, width_new, height_new);
          errors <= errors + 1;
        end
        queue_word.push_back(req_data);
        queue_time.push_back(cycle + longint'(pick_latency()));
        request_count <= request_count + 1;
      end

      // accepted beat
      if (fill_valid && fill_ready) begin
        fill_valid <= 1'b0;
        if (beat == 7) begin
          beat <= 0;
          void'(queue_word.pop_front());
          void'(queue_time.pop_front());
        end else begin
          beat <= beat + 1;
        end
      end

      // next beat
      if (!(fill_valid && !fill_ready)) begin
        int next_beat;
        next_beat = beat;
        if (fill_valid && fill_ready)
          next_beat = (beat + 1) % 8;
        if (queue_word.size() != 0 && queue_time[0] <= cycle && !chance(fill_gap_percent)) begin
          fill_valid <= 1'b1;
          fill_data <= beat_data(queue_word[0], next_beat);
        end
      end

      req_ready <= !hold_requests && !chance(req_stall_percent);
    end
  end

endmodule
