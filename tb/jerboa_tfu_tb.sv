// Self-checking top-level testbench of jerboa_tfu.
module jerboa_tfu_tb;

  // SIZES AND REGISTER MAP
  localparam int MAX_ENTRIES = 65536;
  localparam int MAX_FRAMES = 256;
  localparam int MAX_SEGMENTS = 16;
  localparam int STRETCH_LENGTH = 96;
  localparam int ENABLE_GRACE = 8;          // clk cycles from a cleared enable to the last legal acceptance
  localparam int PROGRESS_LIMIT = 60000;    // clk cycles without a pixel before the watchdog fires
  localparam int PRINT_LIMIT = 20;

  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_LEVEL = 12'h004;
  localparam logic [11:0] ADDRESS_WIDTH = 12'h008;
  localparam logic [11:0] ADDRESS_HEIGHT = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS = 12'h010;
  localparam logic [11:0] ADDRESS_PIXEL_COUNT = 12'h014;
  localparam logic [11:0] ADDRESS_DESCRIPTOR_COUNT = 12'h018;
  localparam logic [11:0] ADDRESS_TILE_COUNT = 12'h01C;
  localparam logic [11:0] ADDRESS_UNMAPPED = 12'h0A0;

  // CLOCKS
  real  period_ns = 7.482;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic test_mode = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // DEVICE UNDER TEST
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [127:0] desc_data = '0;
  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] fill_data;
  logic         req_valid;
  logic         req_ready;
  logic [31:0]  req_data;
  logic         pix_valid;
  logic         pix_ready = 1'b1;
  logic [63:0]  pix_data;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic [19:0]  scan_out;

  jerboa_tfu dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // RUN SETTINGS
  string test_list = "workload_two";
  int    seed = 1;
  int    stress = 0;
  int    desc_gap_percent = 0;
  int    pix_stall_percent = 0;
  int    axi_stall_percent = 0;
  int    core_reset_count = 0;
  int    axi_reset_count = 0;
  int    joint_reset = 0;
  int    register_writes = 0;
  int    counter_checks = 0;
  int    pix_hold_cycles = 0;
  int    pix_pulses = 0;
  int    test_mode_resets = 0;
  int    plain_replay = 0;
  int    write_order = 0;
  int    min_rate = 0;
  int    edge_reset_count = 0;
  int    stretch_enabled = 0;
  int    idle_payload = 0;
  int    test_mode_access = 0;
  logic [31:0] random_state = 32'h1234_5679;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] next_random();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < 32'(percent);
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // ERRORS
  int errors = 0;
  int printed = 0;

  function automatic void fail(string text);
    errors = errors + 1;
    if (printed < PRINT_LIMIT)
      $display("BENCH ERROR cycle %0d: %s", cycle, text);
    else if (printed == PRINT_LIMIT)
      $display("BENCH ERROR further errors are counted but not printed");
    printed = printed + 1;
  endfunction

  // CASE PROGRAM
  // Every case of the run is appended to one stream of descriptors and expected pixels, with a global
  // frame table, so a frame start can be replayed after a core reset whatever case it belongs to.
  logic [127:0] program_descriptor [MAX_ENTRIES];
  logic [31:0]  program_expected [MAX_ENTRIES];
  int           program_frame [MAX_ENTRIES];
  int           program_length = 0;

  logic [31:0]  frame_seed [MAX_FRAMES];
  logic [3:0]   frame_level [MAX_FRAMES];
  logic [11:0]  frame_width [MAX_FRAMES];
  logic [11:0]  frame_height [MAX_FRAMES];
  int           frame_first [MAX_FRAMES];
  int           frame_total = 0;

  string        segment_name [MAX_SEGMENTS];
  int           segment_first [MAX_SEGMENTS];
  int           segment_last [MAX_SEGMENTS];
  longint       segment_first_cycle [MAX_SEGMENTS];
  longint       segment_last_cycle [MAX_SEGMENTS];
  int           segment_total = 0;
  int           stretch_first = -1;
  int           stretch_probes = 0;


  logic [31:0]  meta_words [4];
  logic [31:0]  frame_words [4 * MAX_FRAMES];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic int probe_count(logic [127:0] descriptor);
    longint a;
    longint b;
    longint c;
    longint d;
    longint lx2;
    longint ly2;
    longint major2;
    longint minor2;
    a = longint'(signed'(descriptor[59:40]));
    b = longint'(signed'(descriptor[79:60]));
    c = longint'(signed'(descriptor[99:80]));
    d = longint'(signed'(descriptor[119:100]));
    lx2 = a * a + b * b;
    ly2 = c * c + d * d;
    major2 = (lx2 >= ly2) ? lx2 : ly2;
    minor2 = (lx2 >= ly2) ? ly2 : lx2;
    if (major2 <= minor2)
      return 1;
    if (major2 <= 4 * minor2)
      return 2;
    if (major2 <= 9 * minor2)
      return 3;
    return 4;
  endfunction

  function automatic bit load_case(string name);
    string folder;
    int base;
    int count;
    int frames;
    int frame_base;
    int starts;
    folder = {"tests/cases/", name, "/"};
    if (!file_exists({folder, "meta.hex"}) || !file_exists({folder, "frames.hex"}) ||
        !file_exists({folder, "descriptors.hex"}) || !file_exists({folder, "expected.hex"})) begin
      fail($sformatf("case %s: missing files in %s", name, folder));
      return 0;
    end
    meta_words[0] = 0;
    meta_words[1] = 0;
    $readmemh({folder, "meta.hex"}, meta_words);
    count = int'(meta_words[0]);
    frames = int'(meta_words[1]);
    base = program_length;
    if (count <= 0 || frames <= 0 || base + count + STRETCH_LENGTH > MAX_ENTRIES ||
        frame_total + frames > MAX_FRAMES || segment_total >= MAX_SEGMENTS) begin
      fail($sformatf("case %s: %0d descriptors and %0d frames do not fit the bench", name, count, frames));
      return 0;
    end
    $readmemh({folder, "descriptors.hex"}, program_descriptor, base);
    $readmemh({folder, "expected.hex"}, program_expected, base);
    $readmemh({folder, "frames.hex"}, frame_words);

    // frame table
    frame_base = frame_total;
    starts = 0;
    for (int index = base; index < base + count; index++) begin
      if (program_descriptor[index][120]) begin
        if (starts < frames) begin
          frame_first[frame_base + starts] = index;
          frame_seed[frame_base + starts] = frame_words[4 * starts];
          frame_level[frame_base + starts] = frame_words[4 * starts + 1][3:0];
          frame_width[frame_base + starts] = frame_words[4 * starts + 2][11:0];
          frame_height[frame_base + starts] = frame_words[4 * starts + 3][11:0];
        end
        starts = starts + 1;
      end
      program_frame[index] = frame_base + ((starts > 0) ? starts - 1 : 0);
    end
    if (!program_descriptor[base][120] || starts != frames) begin
      fail($sformatf("case %s: %0d frame_start descriptors for %0d frames, first at %0d", name, starts, frames, base));
      return 0;
    end
    frame_total = frame_total + frames;
    program_length = base + count;

    segment_name[segment_total] = name;
    segment_first[segment_total] = base;
    segment_last[segment_total] = base + count;
    segment_first_cycle[segment_total] = -1;
    segment_last_cycle[segment_total] = -1;
    segment_total = segment_total + 1;

    $display("case %s: %0d descriptors, %0d frames", name, count, frames);
    return 1;
  endfunction

  // Repeats of the last descriptor hit the window on every footprint, so their output spacing
  // shows the partition rate of 2N cycles per pixel.
  function automatic void append_stretch();
    int last;
    last = program_length - 1;
    stretch_first = program_length;
    stretch_probes = probe_count(program_descriptor[last]);
    for (int index = 0; index < STRETCH_LENGTH; index++) begin
      program_descriptor[program_length] = program_descriptor[last] & ~(128'd1 << 120);
      program_expected[program_length] = program_expected[last];
      program_frame[program_length] = program_frame[last];
      program_length = program_length + 1;
    end
  endfunction

  // SHARED STATE
  longint      cycle = 0;
  int          check_index = 0;
  int          send_index = 0;
  bit          offering = 1'b0;
  int          target_frame = 0;
  int          reg_frame = -1;
  bit          registers_lost = 1'b1;
  bit          frame_start_blocked = 1'b0;
  int          last_frame_start_offered = -1;
  int          old_frame = 0;
  int          new_frame = 0;
  logic [31:0] reader_seed = '0;
  bit          bus_busy = 1'b0;
  bit          hold_register_process = 1'b0;
  bit          enable_off = 1'b1;
  longint      enable_off_cycle = 0;
  bit          pause_traffic = 1'b0;
  bit          hold_pixels = 1'b0;
  bit          hold_requests = 1'b0;
  longint      pix_hold_total = 0;
  logic [31:0] register_image [4];
  logic [31:0] pixel_counter_image = '0;
  logic [31:0] descriptor_counter_image = '0;
  logic [31:0] tile_counter_image = '0;
  int          core_resets = 0;
  int          axi_resets = 0;
  int          joint_resets = 0;
  int          beats = 0;
  int          descriptors_accepted = 0;
  int          joint_resets_in_traffic = 0;
  int          plain_replays = 0;
  int          test_mode_resets_done = 0;
  int          pixels_checked = 0;
  longint      last_progress_cycle = 0;
  bit          figures_valid = 1'b1;
  longint      stretch_beat_cycle [STRETCH_LENGTH / 2];

  function automatic bit window_open();
    return last_frame_start_offered >= 0 && check_index <= last_frame_start_offered;
  endfunction

  function automatic void default_register_image();
    register_image[0] = 32'd0;
    register_image[1] = 32'd0;
    register_image[2] = 32'd1920;
    register_image[3] = 32'd1080;
  endfunction

  function automatic bit frame_matches_defaults(int frame);
    return frame_level[frame] == 0 && frame_width[frame] == 1920 && frame_height[frame] == 1080;
  endfunction

  // FRAME-STORE READER
  logic [3:0]  reader_level_old;
  logic [11:0] reader_width_old;
  logic [11:0] reader_height_old;
  logic [3:0]  reader_level_new;
  logic [11:0] reader_width_new;
  logic [11:0] reader_height_new;
  int          reader_request_count;
  int          reader_errors;
  logic        reader_tiles_in_flight;
  logic        reader_tile_partly_sent;

  always_comb begin
    reader_level_new = frame_level[new_frame];
    reader_width_new = frame_width[new_frame];
    reader_height_new = frame_height[new_frame];
    reader_level_old = frame_level[old_frame];
    reader_width_old = frame_width[old_frame];
    reader_height_old = frame_height[old_frame];
  end

  frame_store_reader reader (
    .clk              (clk),
    .rst_n            (rst_n),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_data         (req_data),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
    .seed             (reader_seed),
    .hold_requests    (hold_requests),
    .level_old        (reader_level_old),
    .width_old        (reader_width_old),
    .height_old       (reader_height_old),
    .level_new        (reader_level_new),
    .width_new        (reader_width_new),
    .height_new       (reader_height_new),
    .request_count    (reader_request_count),
    .errors           (reader_errors),
    .tiles_in_flight  (reader_tiles_in_flight),
    .tile_partly_sent (reader_tile_partly_sent)
  );

  // CORE PORT MONITOR
  int          core_high_edges = 0;
  bit          core_in_reset = 1'b1;
  bit          core_reset_acted = 1'b0;        // an edge has passed with rst_n low
  bit          core_reset_acted_before = 1'b0;
  bit          core_reset_reported = 1'b0;
  int          fill_beats = 0;
  int          fill_tiles = 0;
  bit          req_pending = 1'b0;
  logic [31:0] req_held = '0;
  bit          pix_pending = 1'b0;
  logic [63:0] pix_held = '0;

  function automatic string stream_place(int index);
    for (int segment = 0; segment < segment_total; segment++)
      if (index >= segment_first[segment] && index < segment_last[segment])
        return $sformatf("case %s pixel %0d", segment_name[segment], index - segment_first[segment]);
    if (stretch_first >= 0 && index >= stretch_first)
      return $sformatf("hit-only repeat %0d", index - stretch_first);
    return $sformatf("stream index %0d", index);
  endfunction

  function automatic void check_beat();
    logic [29:0] older;
    logic [29:0] newer;
    if (pix_data[31:30] != 0 || pix_data[63:62] != 0)
      fail($sformatf("beat %0d: bits 31:30 or 63:62 not zero (%016h)", beats, pix_data));
    if (check_index + 1 >= program_length) begin
      fail($sformatf("beat %0d beyond the %0d expected pixels (%016h)", beats, program_length, pix_data));
      return;
    end
    older = pix_data[29:0];
    newer = pix_data[61:32];
    if (older != program_expected[check_index][29:0])
      fail($sformatf("%s: expected %08h, got %08h", stream_place(check_index), program_expected[check_index][29:0], older));
    if (newer != program_expected[check_index + 1][29:0])
      fail($sformatf("%s: expected %08h, got %08h", stream_place(check_index + 1), program_expected[check_index + 1][29:0], newer));

    // throughput marks
    for (int segment = 0; segment < segment_total; segment++) begin
      if (check_index == segment_first[segment])
        segment_first_cycle[segment] = cycle;
      if (check_index + 2 == segment_last[segment])
        segment_last_cycle[segment] = cycle;
    end
    if (stretch_first >= 0 && check_index >= stretch_first)
      stretch_beat_cycle[(check_index - stretch_first) / 2] = cycle;

    check_index = check_index + 2;
    pixels_checked = pixels_checked + 2;
    beats = beats + 1;
    pixel_counter_image = pixel_counter_image + 2;
    last_progress_cycle = cycle;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      core_high_edges = 0;
      fill_beats = 0;
    end
    else if (core_high_edges < 8)
      core_high_edges = core_high_edges + 1;
    core_in_reset = test_mode ? (core_high_edges == 0) : (core_high_edges <= 2);

    // A reset held from time zero acts only at the first clock edge, so the outputs are judged
    // from the second edge on. Before it, a netlist run shows the randomized power-up state.
    core_reset_acted_before = core_reset_acted;
    core_reset_acted = core_reset_acted || !rst_n;

    if (core_in_reset) begin
      if (core_reset_acted_before && (desc_ready || fill_ready || req_valid || pix_valid) && !core_reset_reported) begin
        fail($sformatf("core in reset: desc_ready %b fill_ready %b req_valid %b pix_valid %b", desc_ready, fill_ready, req_valid, pix_valid));
        core_reset_reported = 1'b1;
      end
      req_pending = 1'b0;
      pix_pending = 1'b0;
    end else begin
      core_reset_reported = 1'b0;

      // stable until taken
      if (req_pending && (!req_valid || req_data != req_held))
        fail($sformatf("req_valid or req_data changed before req_ready (%08h then %b %08h)", req_held, req_valid, req_data));
      if (pix_pending && (!pix_valid || pix_data != pix_held))
        fail($sformatf("pix_valid or pix_data changed before pix_ready (%016h then %b %016h)", pix_held, pix_valid, pix_data));
      req_pending = req_valid && !req_ready;
      req_held = req_data;
      pix_pending = pix_valid && !pix_ready;
      pix_held = pix_data;

      // transfers
      if (desc_valid && desc_ready) begin
        descriptor_counter_image = descriptor_counter_image + 1;
        descriptors_accepted = descriptors_accepted + 1;
        if (enable_off && cycle > enable_off_cycle + ENABLE_GRACE)
          fail($sformatf("descriptor accepted %0d cycles after CONTROL.enable was cleared", cycle - enable_off_cycle));
      end
      if (req_valid && req_ready) begin
        tile_counter_image = tile_counter_image + 1;
      end
      if (fill_valid && fill_ready) begin
        fill_beats = fill_beats + 1;
        if (fill_beats % 8 == 0)
          fill_tiles = fill_tiles + 1;
      end
      if (pix_valid && pix_ready)
        check_beat();
    end

    if (hold_pixels && !pause_traffic)
      pix_hold_total = pix_hold_total + 1;
    pix_ready <= !hold_pixels && !chance(pix_stall_percent);
  end

  // DESCRIPTOR SOURCE
  // After a core reset the stream may restart at a plain descriptor, whose frame_start is dropped.
  int plain_start = -1;

  function automatic bit starts_frame(int index);
    return program_descriptor[index][120] && index != plain_start;
  endfunction

  function automatic bit can_offer(int index);
    int frame;
    if (index >= program_length || pause_traffic)
      return 0;
    if (!starts_frame(index))
      return 1;
    frame = program_frame[index];
    if (registers_lost || frame_start_blocked || reg_frame != frame)
      return 0;

    // A new seed may reach the reader only once every tile of the old frame has been served,
    // which is certain once every earlier pixel has left the block.
    if (frame_seed[frame] != reader_seed && (check_index != index || reader_tiles_in_flight))
      return 0;
    return 1;
  endfunction

  function automatic logic [127:0] decorate(int index);
    logic [127:0] value;
    value = program_descriptor[index];
    if (index == plain_start)
      value[120] = 1'b0;
    if (stress != 0)
      value[127:121] = next_random() & 7'h7F;
    return value;
  endfunction

  always @(posedge clk) begin
    if (rst_n && desc_valid && desc_ready) begin
      send_index = send_index + 1;
      offering = 1'b0;
      desc_valid <= 1'b0;
    end
    if (!offering && can_offer(send_index) && !(rst_n && chance(desc_gap_percent))) begin
      if (starts_frame(send_index)) begin
        last_frame_start_offered = send_index;
        old_frame = new_frame;
        new_frame = program_frame[send_index];
        reader_seed = frame_seed[new_frame];
      end
      offering = 1'b1;
      desc_valid <= 1'b1;
      desc_data <= decorate(send_index);
    end
    if (!window_open())
      old_frame = new_frame;
  end

  // AXI4-LITE MASTER
  int axi_high_edges = 0;
  bit axi_in_reset = 1'b1;
  bit axi_reset_acted = 1'b0;
  bit axi_reset_acted_before = 1'b0;
  bit axi_reset_reported = 1'b0;
  bit b_pending = 1'b0;
  bit r_pending = 1'b0;
  logic [33:0] r_held = '0;

  always @(posedge axi_clk) begin
    if (!axi_rst_n)
      axi_high_edges = 0;
    else if (axi_high_edges < 8)
      axi_high_edges = axi_high_edges + 1;
    axi_in_reset = test_mode ? (axi_high_edges == 0) : (axi_high_edges <= 2);
    axi_reset_acted_before = axi_reset_acted;
    axi_reset_acted = axi_reset_acted || !axi_rst_n;

    if (axi_in_reset) begin
      if (axi_reset_acted_before && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
          && !axi_reset_reported) begin
        fail($sformatf("register port in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
        axi_reset_reported = 1'b1;
      end
      b_pending = 1'b0;
      r_pending = 1'b0;
    end else begin
      axi_reset_reported = 1'b0;
      if (b_pending && !s_axi_bvalid)
        fail("bvalid dropped before bready");
      if (r_pending && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != r_held))
        fail($sformatf("rvalid or rdata changed before rready (%09h then %b %09h)", r_held, s_axi_rvalid, {s_axi_rresp, s_axi_rdata}));
      if (s_axi_bvalid && s_axi_bresp != 2'b00)
        fail($sformatf("write response %0d, not OKAY", s_axi_bresp));
      if (s_axi_rvalid && s_axi_rresp != 2'b00)
        fail($sformatf("read response %0d, not OKAY", s_axi_rresp));
      b_pending = s_axi_bvalid && !s_axi_bready;
      r_pending = s_axi_rvalid && !s_axi_rready;
      r_held = {s_axi_rresp, s_axi_rdata};
    end
  end

  // The master follows the AXI rule for reset: valids fall with the reset and rise again no
  // earlier than the first axi_clk edge after it. Every task starts right after an axi_clk edge,
  // samples at the edges and drives a quarter cycle later, to stay clear of the edge in Verilator's
  // scheduling of coroutines against clocked blocks.
  always @(negedge axi_rst_n) begin
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  end

  task automatic axi_drive_delay();
    #(period_ns / 2.0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes, output bit done);
    bit address_done;
    bit data_done;
    int address_delay;
    int data_delay;
    bit response;
    logic [31:0] mask;
    logic [31:0] field;
    done = 0;
    if (!axi_rst_n)
      return;
    address_done = 0;
    data_done = 0;
    address_delay = chance(axi_stall_percent) ? pick(1, 3) : 0;
    data_delay = chance(axi_stall_percent) ? pick(1, 3) : 0;
    axi_drive_delay();
    if (!axi_rst_n)
      return;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_awvalid = (address_delay == 0);
    s_axi_wvalid = (data_delay == 0);
    s_axi_bready = !chance(axi_stall_percent);
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n)
        return;
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1;
      response = s_axi_bvalid && s_axi_bready;
      if (response && (!address_done || !data_done))
        fail("write response before address and data were taken");
      axi_drive_delay();
      if (!axi_rst_n)
        return;
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      if (response) begin
        s_axi_bready = 1'b0;
        break;
      end
      if (address_delay > 0) begin
        address_delay = address_delay - 1;
        if (address_delay == 0) begin
          s_axi_awaddr = address;
          s_axi_awvalid = 1'b1;
        end
      end
      if (data_delay > 0) begin
        data_delay = data_delay - 1;
        if (data_delay == 0) begin
          s_axi_wdata = data;
          s_axi_wstrb = strobes;
          s_axi_wvalid = 1'b1;
        end
      end
      s_axi_bready = !chance(axi_stall_percent);
    end
    done = 1;

    // register image
    if (address[11:2] <= 10'd3) begin
      mask = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
      field = (address[11:2] == 0) ? 32'h1 : (address[11:2] == 1) ? 32'hF : 32'hFFF;
      register_image[address[3:2]] = ((register_image[address[3:2]] & ~mask) | (data & mask)) & field;
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output bit done);
    bit address_taken;
    bit response;
    done = 0;
    data = '0;
    if (!axi_rst_n)
      return;
    axi_drive_delay();
    if (!axi_rst_n)
      return;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = !chance(axi_stall_percent);
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n)
        return;
      address_taken = s_axi_arvalid && s_axi_arready;
      response = s_axi_rvalid && s_axi_rready;
      if (response)
        data = s_axi_rdata;
      axi_drive_delay();
      if (!axi_rst_n)
        return;
      if (address_taken)
        s_axi_arvalid = 1'b0;
      if (response) begin
        s_axi_rready = 1'b0;
        break;
      end
      s_axi_rready = !chance(axi_stall_percent);
    end
    done = 1;
  endtask

  // IDLE PAYLOADS
  // AXI lets a master drive any payload while a channel's valid is low. With idle_payload set, each
  // idle channel takes a new payload a quarter cycle after every axi_clk edge, from a generator of
  // its own, so the run's other draws stay as they are. While test_mode is set, the idle write
  // channels carry a write of new data to each configuration register and one of 0 to CONTROL, in
  // random order, and then hold the CONTROL write, so a register that loads from the idle bus changes.
  logic [31:0] idle_state = 32'h1;
  int          idle_test_cycles = 0;       // idle payloads driven since test_mode rose
  int          idle_order [4];

  function automatic logic [31:0] idle_random();
    idle_state = xorshift(idle_state);
    return idle_state;
  endfunction

  // mostly a mapped register, else any offset
  function automatic logic [11:0] idle_address();
    logic [31:0] value;
    value = idle_random();
    return (value[7:5] == 3'd0) ? value[19:8] : {7'd0, value[2:0], 2'b00};
  endfunction

  // index 0 clears CONTROL.enable; 1 to 3 give LEVEL, WIDTH or HEIGHT a value other than its own
  function automatic void idle_config_write(input int index, output logic [11:0] address, output logic [31:0] data);
    logic [31:0] upper;
    logic [31:0] offset;
    upper = idle_random();
    offset = idle_random();
    address = 12'(4 * index);
    if (index == 0)
      data = 32'd0;
    else if (index == 1)
      data = {upper[31:4], 4'((int'(register_image[1][3:0]) + 1 + int'(offset % 13)) % 15)};
    else
      data = {upper[31:12], register_image[index][11:0] ^ 12'(1 + offset % 4095)};
  endfunction

  function automatic void drive_idle_payload();
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] strobes;
    int index;
    int swap;
    int other;
    if (test_mode) begin
      if (idle_test_cycles == 0) begin
        for (index = 0; index < 4; index++)
          idle_order[index] = index;
        for (index = 3; index > 0; index--) begin
          other = int'(idle_random() % 32'(index + 1));
          swap = idle_order[index];
          idle_order[index] = idle_order[other];
          idle_order[other] = swap;
        end
      end
      idle_config_write((idle_test_cycles < 4) ? idle_order[idle_test_cycles] : 0, address, data);
      strobes = 32'hF;
      idle_test_cycles = idle_test_cycles + 1;
    end else begin
      idle_test_cycles = 0;
      address = idle_address();
      data = idle_random();
      strobes = idle_random();
    end
    if (!s_axi_awvalid)
      s_axi_awaddr = address;
    if (!s_axi_wvalid) begin
      s_axi_wdata = data;
      s_axi_wstrb = strobes[3:0];
    end
    if (!s_axi_arvalid)
      s_axi_araddr = idle_address();
  endfunction

  initial begin : idle_payload_process
    forever begin
      @(posedge axi_clk);
      axi_drive_delay();
      if (idle_payload != 0)
        drive_idle_payload();
    end
  end

  task automatic acquire_bus();
    do
      @(posedge axi_clk);
    while (bus_busy || !axi_rst_n);
    bus_busy = 1'b1;
  endtask

  task automatic release_bus();
    bus_busy = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit done;
    axi_read(address, data, done);
    if (done && data !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
    if (!done)
      fail($sformatf("%s: read of register %03h cut by a reset", what, address));
    @(posedge axi_clk);
  endtask

  task automatic check_register_image(input string what);
    expect_register(ADDRESS_CONTROL, register_image[0], what);
    expect_register(ADDRESS_LEVEL, register_image[1], what);
    expect_register(ADDRESS_WIDTH, register_image[2], what);
    expect_register(ADDRESS_HEIGHT, register_image[3], what);
  endtask

  task automatic check_counters(input string what);
    expect_register(ADDRESS_PIXEL_COUNT, pixel_counter_image, what);
    expect_register(ADDRESS_DESCRIPTOR_COUNT, descriptor_counter_image, what);
    expect_register(ADDRESS_TILE_COUNT, tile_counter_image, what);
  endtask

  // REGISTER PROGRAMMING
  task automatic write_frame_registers(input int frame, output bit done);
    bit step;
    done = 0;
    axi_write(ADDRESS_LEVEL, 32'(frame_level[frame]), 4'hF, step);
    if (!step)
      return;
    @(posedge axi_clk);
    axi_write(ADDRESS_WIDTH, 32'(frame_width[frame]), 4'hF, step);
    if (!step)
      return;
    @(posedge axi_clk);
    axi_write(ADDRESS_HEIGHT, 32'(frame_height[frame]), 4'hF, step);
    if (!step)
      return;
    @(posedge axi_clk);
    enable_off = 1'b0;
    axi_write(ADDRESS_CONTROL, 32'd1, 4'hF, step);
    if (!step)
      return;
    done = 1;
  endtask

  int midframe_frame = -1;
  bit registers_lost_during_write = 1'b0;
  int midframe_wait = 0;

  // Other values go into LEVEL, WIDTH and HEIGHT in mid-frame and are put back before the next frame
  // start; the pixels show that the shadow ignored them, and STATUS.config_pending shows that they landed.
  task automatic midframe_register_writes();
    bit done;
    logic [31:0] status;
    int frame;
    frame = reg_frame;
    $display("register writes in mid-frame at cycle %0d, frame %0d", cycle, frame);
    axi_write(ADDRESS_LEVEL, 32'(frame_level[frame] ^ 4'h5), 4'hF, done);
    @(posedge axi_clk);
    axi_write(ADDRESS_WIDTH, 32'hFFFF_F0A5, 4'b0001, done);
    @(posedge axi_clk);
    axi_write(ADDRESS_HEIGHT, 32'(frame_height[frame] >> 1), 4'hF, done);
    @(posedge axi_clk);
    axi_write(ADDRESS_UNMAPPED, 32'hDEAD_BEEF, 4'hF, done);
    repeat (2) @(posedge axi_clk);
    check_register_image("after writes in mid-frame");
    expect_register(ADDRESS_UNMAPPED, 32'd0, "unmapped offset");
    axi_read(ADDRESS_STATUS, status, done);
    if (done && !status[1])
      fail($sformatf("STATUS %08h: config_pending is 0 while LEVEL differs from the shadow", status));
    @(posedge axi_clk);
    write_frame_registers(frame, done);
    repeat (3) @(posedge axi_clk);
    if (frame == new_frame) begin
      axi_read(ADDRESS_STATUS, status, done);
      if (done && status[1])
        fail($sformatf("STATUS %08h: config_pending is 1 with the frame's own values written back", status));
      @(posedge axi_clk);
    end

    // enable cleared for a while
    axi_write(ADDRESS_CONTROL, 32'd0, 4'hF, done);
    enable_off_cycle = cycle;
    enable_off = 1'b1;
    repeat (pick(20, 60)) @(posedge axi_clk);
    expect_register(ADDRESS_CONTROL, 32'd0, "enable cleared");
    enable_off = 1'b0;
    axi_write(ADDRESS_CONTROL, 32'd1, 4'hF, done);
  endtask

  initial begin : register_process
    bit done;
    int frame;
    default_register_image();
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n || hold_register_process || bus_busy)
        continue;
      if (target_frame + 1 < frame_total && check_index > frame_first[target_frame])
        target_frame = target_frame + 1;
      if (registers_lost || reg_frame != target_frame) begin
        bus_busy = 1'b1;
        frame = target_frame;
        reg_frame = -1;
        write_frame_registers(frame, done);
        if (done && !registers_lost_during_write) begin
          reg_frame = frame;
          registers_lost = 1'b0;
        end
        registers_lost_during_write = 1'b0;
        bus_busy = 1'b0;
      end else if (register_writes != 0 && midframe_frame != reg_frame && !window_open() && !frame_start_blocked) begin
        if (midframe_wait > 0) begin
          midframe_wait = midframe_wait - 1;
        end else begin
          frame_start_blocked = 1'b1;
          bus_busy = 1'b1;
          midframe_register_writes();
          midframe_frame = reg_frame;
          midframe_wait = pick(10, 200);
          bus_busy = 1'b0;
          frame_start_blocked = 1'b0;
        end
      end
    end
  end

  // RESETS
  // The stream restarts at the start of the frame being output, and the register process
  // writes that frame's values again if the registers hold another frame.
  function automatic void mark_core_reset();
    int frame;
    frame = (check_index < program_length) ? program_frame[check_index] : program_frame[program_length - 1];
    target_frame = frame;
    plain_start = -1;

    // The reset shadow holds LEVEL 0 and 1920 x 1080, so a frame with those values can go on from
    // the oldest unchecked pixel without a frame start.
    if (plain_replay != 0 && check_index < program_length && frame_matches_defaults(frame)) begin
      plain_start = check_index;
      plain_replays = plain_replays + 1;
    end else begin
      check_index = frame_first[frame];
    end
    send_index = check_index;
    offering = 1'b0;
    desc_valid = 1'b0;
    last_frame_start_offered = -1;
    old_frame = frame;
    new_frame = frame;
    reader_seed = frame_seed[frame];
    pixel_counter_image = '0;
    descriptor_counter_image = '0;
    tile_counter_image = '0;
    figures_valid = 1'b0;
    last_progress_cycle = cycle;
  endfunction

  function automatic void mark_axi_reset();
    registers_lost = 1'b1;
    registers_lost_during_write = 1'b1;
    reg_frame = -1;
    default_register_image();
    if (!enable_off) begin
      enable_off = 1'b1;
      enable_off_cycle = cycle;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endfunction

  // Each reset is held for exactly its minimum length of 8 clk cycles. skew delays the register reset
  // against the core reset (negative: the core reset comes later), in whole clk cycles.
  task automatic apply_resets(input bit core, input bit registers, input int skew);
    real core_low;
    real axi_low;
    real now;
    real next;
    bit core_done;
    bit axi_done;
    core_low = (core && skew < 0) ? -skew : 0;
    axi_low = (registers && skew > 0) ? skew : 0;
    core_done = !core;
    axi_done = !registers;
    now = 0;
    while (!core_done || !axi_done) begin
      next = 1.0e9;
      if (core && rst_n && !core_done && core_low < next)
        next = core_low;
      if (core && !rst_n && core_low + 8 < next)
        next = core_low + 8;
      if (registers && axi_rst_n && !axi_done && axi_low < next)
        next = axi_low;
      if (registers && !axi_rst_n && axi_low + 8 < next)
        next = axi_low + 8;
      if (next > now)
        #(period_ns * (next - now));
      now = next;
      if (core && !core_done && rst_n && now == core_low) begin
        rst_n = 1'b0;
        mark_core_reset();
      end else if (core && !rst_n && now == core_low + 8) begin
        rst_n = 1'b1;
        core_done = 1;
      end
      if (registers && !axi_done && axi_rst_n && now == axi_low) begin
        axi_rst_n = 1'b0;
        mark_axi_reset();
      end else if (registers && !axi_rst_n && now == axi_low + 8) begin
        axi_rst_n = 1'b1;
        axi_done = 1;
      end
    end
  endtask

  // A scenario hands its resets to this process so that they run alongside its register transfer.
  bit  reset_request = 1'b0;
  real reset_delay = 0.0;
  bit  reset_core = 1'b0;
  bit  reset_registers = 1'b0;
  int  reset_skew = 0;

  initial begin : reset_process
    forever begin
      wait (reset_request);
      #(reset_delay);
      apply_resets(reset_core, reset_registers, reset_skew);
      reset_request = 1'b0;
    end
  end

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Odd-numbered resets come a few cycles after the last beat of a tile, while that tile is
  // broadcast. With test_mode_resets, the third and fourth of each four run in test mode.
  task automatic core_reset_scenario(input int number);
    int waited;
    int tiles;
    bit after_tile;
    bit in_test_mode;
    string moment;
    string mode;
    string restart;
    after_tile = (number % 2) == 1;
    in_test_mode = test_mode_resets != 0 && (number % 4) >= 2;
    wait_clk(pick(300, 1500));
    waited = 0;
    if (after_tile) begin
      tiles = fill_tiles;
      while (fill_tiles == tiles && waited < 4000) begin
        @(posedge clk);
        waited = waited + 1;
      end
      wait_clk(pick(1, 8));
    end else begin
      while (!reader_tile_partly_sent && waited < 4000) begin
        @(posedge clk);
        waited = waited + 1;
      end
    end
    if (check_index >= program_length)
      return;
    if (in_test_mode)
      acquire_bus();
    @(posedge clk);
    #(period_ns * 0.3);
    moment = after_tile ? "after the last beat of a tile" : (reader_tile_partly_sent ? "with a partly sent tile" : "with no tile in flight");
    mode = in_test_mode ? "in test mode " : "";
    $display("core reset %sat cycle %0d %s, next pixel %s", mode, cycle, moment, stream_place(check_index));
    core_resets = core_resets + 1;

    // Every clock gate is open in test mode, so test_mode is held only while the pin is low and
    // falls a cycle before the release. The synchronizer then releases the core as usual.
    if (in_test_mode) begin
      test_mode = 1'b1;
      fork
        apply_resets(1, 0, 0);
        begin
          #(period_ns * 7);
          test_mode = 1'b0;
        end
      join
      test_mode_resets_done = test_mode_resets_done + 1;
    end else begin
      apply_resets(1, 0, 0);
    end
    restart = (plain_start >= 0) ? " without a frame start" : "";
    $display("core stream restarts at %s%s", stream_place(check_index), restart);
    #(period_ns * pick(0, 4));

    // registers kept
    if (!in_test_mode)
      acquire_bus();
    check_register_image("after a core reset alone");
    release_bus();
  endtask

  // CORE RESETS IN TEST MODE AROUND REGISTER ACCESSES
  // rst_n falls between clk edges and stays low for 20 cycles; test_mode is set from the second cycle
  // of it to one cycle before the release, and axi_rst_n stays high. The register port stays live,
  // so CONTROL, LEVEL, WIDTH and HEIGHT change only by a write that executes, and a read response
  // holds until it is taken. Each reset comes just after a frame start, so little is replayed.
  localparam int TEST_WINDOW_CYCLES = 20;
  localparam int SPLIT_WRITE_GAP = 11;         // axi_clk cycles from the AW transfer to the W transfer
  localparam int ACCESS_TIMEOUT = 32;          // axi_clk cycles for one channel
  localparam logic [31:0] SPLIT_WRITE_WIDTH = 32'd500;
  int test_mode_accesses_done = 0;
  bit test_window_done = 1'b0;

  task automatic test_mode_window();
    rst_n = 1'b0;
    mark_core_reset();
    core_resets = core_resets + 1;
    #(period_ns * 2);
    test_mode = 1'b1;
    #(period_ns * (TEST_WINDOW_CYCLES - 3));
    test_mode = 1'b0;
    #(period_ns);
    rst_n = 1'b1;
    test_mode_resets_done = test_mode_resets_done + 1;
    test_window_done = 1'b1;
  endtask

  function automatic bit near_frame_start();
    int first;
    if (check_index >= program_length)
      return 0;
    first = frame_first[program_frame[check_index]];
    return check_index > first && check_index <= first + 32;
  endfunction

  // AW is offered as test_mode rises and W is offered so that it transfers SPLIT_WRITE_GAP axi_clk
  // cycles after the address, after the release of rst_n.
  task automatic split_write(output bit done);
    int waited;
    bit address_taken;
    bit data_taken;
    done = 0;
    wait (test_mode);
    s_axi_awaddr = ADDRESS_WIDTH;
    s_axi_awvalid = 1'b1;
    s_axi_bready = 1'b0;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited = waited + 1;
      address_taken = s_axi_awvalid && s_axi_awready;
    end while (!address_taken && waited < ACCESS_TIMEOUT);
    axi_drive_delay();
    s_axi_awvalid = 1'b0;
    if (!address_taken) begin
      fail("split write: WIDTH address not taken in test mode");
      return;
    end
    if (waited != 1)
      fail($sformatf("split write: WIDTH address taken %0d axi_clk edges after test_mode rose, not at the first", waited));
    repeat (SPLIT_WRITE_GAP - 1) begin
      @(posedge axi_clk);
      if (s_axi_bvalid)
        fail("split write: bvalid before the data was offered");
    end
    axi_drive_delay();
    s_axi_wdata = SPLIT_WRITE_WIDTH;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited = waited + 1;
      data_taken = s_axi_wvalid && s_axi_wready;
    end while (!data_taken && waited < ACCESS_TIMEOUT);
    axi_drive_delay();
    s_axi_wvalid = 1'b0;
    if (!data_taken || waited != 1 || !rst_n)
      fail($sformatf("split write: data taken %b after %0d axi_clk edges, rst_n %b", data_taken, waited, rst_n));
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited = waited + 1;
      done = s_axi_bvalid && s_axi_bready;
    end while (!done && waited < ACCESS_TIMEOUT);
    axi_drive_delay();
    s_axi_bready = 1'b0;
    if (!done)
      fail("split write: no write response");
  endtask

  // kind 0: no transfer in the window; 1: the split write of WIDTH; 2: a WIDTH read whose response
  // waits with rready low through the window
  task automatic test_mode_access_scenario(input int kind);
    logic [31:0] saved_width;
    logic [31:0] held;
    logic [31:0] data;
    int errors_before;
    int waited;
    bit done;
    bit seen;
    real phase;
    string access;
    wait_clk(pick(100, 300));
    while (check_index < program_length && (!near_frame_start() || frame_start_blocked))
      @(posedge clk);
    if (check_index >= program_length)
      return;
    frame_start_blocked = 1'b1;
    acquire_bus();
    hold_register_process = 1'b1;
    if (register_image[0] != 32'd1) begin
      enable_off = 1'b0;
      axi_write(ADDRESS_CONTROL, 32'd1, 4'hF, done);
      @(posedge axi_clk);
    end
    check_register_image("before a core reset in test mode");
    saved_width = register_image[2];
    access = (kind == 0) ? "with no transfer" : (kind == 1) ? "during a split WIDTH write" : "with a WIDTH read response held";
    errors_before = errors;

    // The fall comes 0.3 or 1.3 clk cycles after an axi_clk edge.
    phase = real'(pick(0, 1)) + 0.3;
    test_window_done = 1'b0;
    if (kind == 2) begin
      axi_drive_delay();
      s_axi_araddr = ADDRESS_WIDTH;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b0;
      waited = 0;
      do begin
        @(posedge axi_clk);
        waited = waited + 1;
        done = s_axi_arvalid && s_axi_arready;
      end while (!done && waited < ACCESS_TIMEOUT);
      axi_drive_delay();
      s_axi_arvalid = 1'b0;
      waited = 0;
      do begin
        @(posedge axi_clk);
        waited = waited + 1;
      end while (!s_axi_rvalid && waited < ACCESS_TIMEOUT);
      held = s_axi_rdata;
      if (!s_axi_rvalid)
        fail("held read: no read response before the core reset");
      else if (held != register_image[2])
        fail($sformatf("held read: WIDTH response %08h before the core reset, expected %08h", held, register_image[2]));
    end
    $display("core reset in test mode for %0d cycles at cycle %0d %s, next pixel %s", TEST_WINDOW_CYCLES, cycle, access,
             stream_place(check_index));
    fork
      begin
        #(period_ns * phase);
        test_mode_window();
      end
      if (kind == 1)
        split_write(done);
      if (kind == 2) begin
        seen = 0;
        waited = 0;
        while (!test_window_done || waited < 4) begin
          @(posedge axi_clk);
          if (test_window_done)
            waited = waited + 1;
          if (!seen && (!s_axi_rvalid || s_axi_rdata != held)) begin
            fail($sformatf("held read: rvalid %b rdata %08h with rready low, held %08h, test_mode %b rst_n %b",
                           s_axi_rvalid, s_axi_rdata, held, test_mode, rst_n));
            seen = 1;
          end
        end
      end
    join
    if (kind == 1 && done)
      register_image[2] = SPLIT_WRITE_WIDTH;
    if (kind == 2) begin
      axi_drive_delay();
      s_axi_rready = 1'b1;
      @(posedge axi_clk);
      done = s_axi_rvalid && s_axi_rready;
      data = s_axi_rdata;
      axi_drive_delay();
      s_axi_rready = 1'b0;
      if (!done || data != register_image[2])
        fail($sformatf("held read: WIDTH taken %b as %08h after the core reset in test mode, expected %08h",
                       done, data, register_image[2]));
    end
    $display("core stream restarts at %s", stream_place(check_index));

    // enable kept
    while (!rst_n || core_in_reset)
      @(posedge clk);
    seen = 0;
    repeat (8) begin
      @(posedge clk);
      seen = seen || desc_ready;
    end
    if (!seen && register_image[0] == 32'd1)
      fail($sformatf("desc_ready stays 0 for 8 clk cycles after a core reset in test mode %s, with CONTROL.enable 1", access));
    check_register_image($sformatf("after a core reset in test mode %s", access));

    // registers back
    if (errors != errors_before || register_image[2] != saved_width) begin
      register_image[2] = saved_width;
      for (int index = 0; index < 4; index++) begin
        axi_write(12'(4 * index), register_image[index], 4'hF, done);
        @(posedge axi_clk);
      end
    end
    test_mode_accesses_done = test_mode_accesses_done + 1;
    hold_register_process = 1'b0;
    release_bus();
    frame_start_blocked = 1'b0;
  endtask

  task automatic axi_reset_scenario(input int number);
    logic [31:0] data;
    logic [31:0] status;
    bit done;
    int frame;
    bit in_test_mode;
    bit pending;
    string mode;
    in_test_mode = test_mode_resets != 0 && (number % 2) == 1;
    wait_clk(pick(300, 1500));
    while ((window_open() || frame_start_blocked) && check_index < program_length)
      @(posedge clk);
    if (check_index >= program_length)
      return;
    frame_start_blocked = 1'b1;
    acquire_bus();
    hold_register_process = 1'b1;
    frame = new_frame;
    axi_resets = axi_resets + 1;
    mode = in_test_mode ? "in test mode, with the core reset, " : "";
    $display("register reset %sat cycle %0d during a read, shadow holds frame %0d", mode, cycle, frame);
    reset_delay = period_ns * (pick(0, 5) + 0.3);
    reset_registers = 1;
    reset_core = in_test_mode;
    reset_skew = 0;
    reset_request = 1;

    // The core runs with every clock gate open in test mode, so it is reset in the same window.
    // test_mode spans clock phases 0.4 to 6.9, clear of both edges, so that no clock gate sees
    // its test enable change on the edge it passes.
    if (in_test_mode)
      fork
        begin
          wait (!axi_rst_n);
          #(period_ns * 0.1);
          test_mode = 1'b1;
          #(period_ns * 6.5);
          test_mode = 1'b0;
        end
      join_none
    axi_read(ADDRESS_STATUS, data, done);
    while (reset_request || !axi_rst_n)
      @(posedge clk);

    // first cycle after the reset
    do
      @(posedge axi_clk);
    while (!axi_rst_n);
    check_register_image("after a register reset alone");
    if (in_test_mode) begin
      test_mode_resets_done = test_mode_resets_done + 1;
      core_resets = core_resets + 1;
    end

    // The shadow keeps its frame through a register reset alone.
    pending = !in_test_mode && !frame_matches_defaults(frame);
    axi_read(ADDRESS_STATUS, status, done);
    if (done && status[1] != pending)
      fail($sformatf("STATUS %08h after a register reset: config_pending must be %0d (shadow of frame %0d, core reset %0d)",
                     status, pending, frame, in_test_mode));
    repeat (pick(20, 40)) @(posedge axi_clk);
    hold_register_process = 1'b0;
    release_bus();
    frame_start_blocked = 1'b0;
  endtask

  // kind 0: random moment in traffic; 1: during a CONTROL write; 2: during a PIXEL_COUNT read
  task automatic joint_reset_scenario(input int kind, input int offset, input int skew);
    logic [31:0] data;
    bit done;
    wait_clk(pick(150, 400));
    if (check_index >= program_length)
      return;
    acquire_bus();
    hold_register_process = 1'b1;
    joint_resets = joint_resets + 1;
    $display("joint reset at cycle %0d, kind %0d, offset %0d, skew %0d, next pixel %s", cycle, kind, offset, skew, stream_place(check_index));
    if (check_index < program_length)
      joint_resets_in_traffic = joint_resets_in_traffic + 1;
    reset_delay = period_ns * (offset + 0.3);
    reset_registers = 1;
    reset_core = 1;
    reset_skew = skew;
    reset_request = 1;
    if (kind == 1)
      axi_write(ADDRESS_CONTROL, 32'd1, 4'hF, done);
    else if (kind == 2)
      axi_read(ADDRESS_PIXEL_COUNT, data, done);
    while (reset_request || !axi_rst_n || !rst_n)
      @(posedge clk);

    // first cycle after the reset
    do
      @(posedge axi_clk);
    while (!axi_rst_n);
    check_register_image("after both resets");
    while (!rst_n)
      @(posedge axi_clk);
    repeat (2) @(posedge axi_clk);
    expect_register(ADDRESS_STATUS, 32'd0, "after both resets");
    check_counters("after both resets");
    hold_register_process = 1'b0;
    release_bus();
  endtask

  // RESETS BETWEEN EDGES
  // One reset alone falls just ahead of the clock edge that its access depends on: for a write, the
  // edge that raises bvalid after address and data are taken, or for rst_n during a counter write,
  // the edge that ends the counter strobe; for a STATUS read, the clk edge whose value the read
  // returns. Traffic is paused, so a counter holds still across the write.
  localparam real EDGE_MARGIN_NS = 0.2;      // inside the setup window of that edge
  int edge_resets_done = 0;

  // kind 0: DESCRIPTOR_COUNT write; 1: CONTROL write; 2: STATUS read
  task automatic edge_reset_scenario(input int kind, input bit core);
    logic [31:0] data;
    logic [31:0] written;
    logic [31:0] previous;
    bit done;
    string access;
    string reset;
    wait_clk(pick(100, 300));
    while ((window_open() || frame_start_blocked) && check_index < program_length)
      @(posedge clk);
    if (check_index >= program_length)
      return;
    frame_start_blocked = 1'b1;
    pause_all();
    acquire_bus();
    hold_register_process = 1'b1;
    edge_resets_done = edge_resets_done + 1;
    if (core)
      core_resets = core_resets + 1;
    else
      axi_resets = axi_resets + 1;
    access = (kind == 0) ? "a DESCRIPTOR_COUNT write" : (kind == 1) ? "a CONTROL write" : "a STATUS read";
    reset = core ? "core reset" : "register reset";
    previous = descriptor_counter_image;
    written = ~descriptor_counter_image;
    done = 0;
    fork
      begin
        if (kind == 0)
          axi_write(ADDRESS_DESCRIPTOR_COUNT, written, 4'hF, done);
        else if (kind == 1)
          axi_write(ADDRESS_CONTROL, 32'd1, 4'hF, done);
        else
          axi_read(ADDRESS_STATUS, data, done);
      end
      begin
        bit address_taken;
        bit data_taken;
        address_taken = 0;
        data_taken = 0;
        if (kind == 2) begin
          wait (s_axi_arvalid);
          #(period_ns / 2.0 - EDGE_MARGIN_NS);
        end else begin
          do begin
            @(posedge axi_clk);
            address_taken = address_taken || (s_axi_awvalid && s_axi_awready);
            data_taken = data_taken || (s_axi_wvalid && s_axi_wready);
          end while (!address_taken || !data_taken);
          #(period_ns * ((core && kind == 0) ? 4.0 : 2.0) - EDGE_MARGIN_NS);
          if (s_axi_bvalid != (core && kind == 0))
            fail($sformatf("%s with a %s: bvalid %b when the reset falls", access, reset, s_axi_bvalid));
        end
        $display("%s between clock edges at %0.3f ns, cycle %0d, during %s", reset, $realtime, cycle, access);
        apply_resets(core, !core, 0);
      end
    join

    // first cycle after the reset
    do
      @(posedge axi_clk);
    while (!axi_rst_n || !rst_n || core_in_reset);
    check_register_image($sformatf("after a %s during %s", reset, access));
    if (kind == 0 && !core) begin
      axi_read(ADDRESS_DESCRIPTOR_COUNT, data, done);
      if (done && data != previous && data != written)
        fail($sformatf("DESCRIPTOR_COUNT reads %08h after a register reset cut its write: neither %08h from before nor %08h written",
                       data, previous, written));
      else if (done)
        descriptor_counter_image = data;
      @(posedge axi_clk);
    end
    if (kind == 2 && done && data[31:2] != 0)
      fail($sformatf("STATUS reads %08h during a %s: reserved bits set", data, reset));
    check_counters($sformatf("after a %s during %s", reset, access));
    hold_register_process = 1'b0;
    release_bus();
    resume_all();
    frame_start_blocked = 1'b0;
  endtask

  // COUNTERS
  task automatic pause_all();
    pause_traffic = 1'b1;
    while (offering)
      @(posedge clk);
    hold_pixels = 1'b1;
    hold_requests = 1'b1;
    wait_clk(8);
  endtask

  task automatic resume_all();
    hold_pixels = 1'b0;
    hold_requests = 1'b0;
    pause_traffic = 1'b0;
  endtask

  // WRITE ORDERING
  // The address, data and response channels run as three processes. Data can then lead its
  // address by several beats, and a second beat is offered while the slave still holds the first.
  localparam int ORDER_WRITES = 7;
  localparam int ORDER_TIMEOUT = 200;        // axi_clk cycles for one burst

  logic [11:0] order_address [ORDER_WRITES];
  logic [31:0] order_data [ORDER_WRITES];
  int          order_address_count = 0;
  int          order_data_count = 0;
  int          order_response_count = 0;
  int          order_cycles = 0;

  function automatic int order_gap(input int pattern, input bit data_channel, input int index);
    if (pattern == 0)
      return (data_channel || index != 0) ? 0 : 6;
    if (pattern == 1)
      return (!data_channel || index != 0) ? 0 : 6;
    if (pattern == 2)
      return 0;
    return chance(50) ? pick(1, 4) : 0;
  endfunction

  task automatic order_address_channel(input int pattern);
    for (int index = 0; index < ORDER_WRITES; index++) begin
      repeat (order_gap(pattern, 0, index)) @(posedge axi_clk);
      axi_drive_delay();
      s_axi_awaddr = order_address[index];
      s_axi_awvalid = 1'b1;
      do
        @(posedge axi_clk);
      while (!s_axi_awready && order_cycles < ORDER_TIMEOUT);
      order_address_count = order_address_count + (s_axi_awready ? 1 : 0);
      axi_drive_delay();
      s_axi_awvalid = 1'b0;
    end
  endtask

  task automatic order_data_channel(input int pattern);
    for (int index = 0; index < ORDER_WRITES; index++) begin
      repeat (order_gap(pattern, 1, index)) @(posedge axi_clk);
      axi_drive_delay();
      s_axi_wdata = order_data[index];
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
      do
        @(posedge axi_clk);
      while (!s_axi_wready && order_cycles < ORDER_TIMEOUT);
      order_data_count = order_data_count + (s_axi_wready ? 1 : 0);
      axi_drive_delay();
      s_axi_wvalid = 1'b0;
    end
  endtask

  // bready stays low for the first cycles of a burst, so later writes queue behind a response.
  task automatic order_response_channel(input int pattern);
    int held;
    held = (pattern == 3) ? 0 : 12;
    axi_drive_delay();
    s_axi_bready = 1'b0;
    while (order_response_count < ORDER_WRITES && order_cycles < ORDER_TIMEOUT) begin
      @(posedge axi_clk);
      order_cycles = order_cycles + 1;
      if (s_axi_bvalid && s_axi_bready)
        order_response_count = order_response_count + 1;
      axi_drive_delay();
      s_axi_bready = (order_cycles > held) && !chance(40);
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic write_order_check(input int pattern);
    logic [11:0] addresses [ORDER_WRITES];
    logic [31:0] expected;
    logic [31:0] field;
    logic [31:0] saved [4];
    bit done;
    addresses = '{ADDRESS_LEVEL, ADDRESS_PIXEL_COUNT, ADDRESS_WIDTH, ADDRESS_UNMAPPED, ADDRESS_DESCRIPTOR_COUNT,
                   ADDRESS_HEIGHT, ADDRESS_TILE_COUNT};
    for (int index = 0; index < ORDER_WRITES; index++) begin
      order_address[index] = addresses[(index + pattern) % ORDER_WRITES];
      order_data[index] = next_random();

      // a written 15 would be stored as 14
      if (order_address[index] == ADDRESS_LEVEL && order_data[index][3:0] == 4'hF)
        order_data[index][3:0] = 4'h7;
    end
    saved = register_image;
    order_address_count = 0;
    order_data_count = 0;
    order_response_count = 0;
    order_cycles = 0;
    fork
      order_address_channel(pattern);
      order_data_channel(pattern);
      order_response_channel(pattern);
    join
    repeat (4) @(posedge axi_clk);
    if (order_address_count != ORDER_WRITES || order_data_count != ORDER_WRITES || order_response_count != ORDER_WRITES || s_axi_bvalid)
      fail($sformatf("write ordering %0d: %0d addresses, %0d data beats and %0d responses taken for %0d writes, bvalid %b afterwards",
                     pattern, order_address_count, order_data_count, order_response_count, ORDER_WRITES, s_axi_bvalid));

    // every write at its own address
    for (int index = 0; index < ORDER_WRITES; index++) begin
      field = (order_address[index] == ADDRESS_LEVEL) ? 32'hF :
              (order_address[index] == ADDRESS_WIDTH || order_address[index] == ADDRESS_HEIGHT) ? 32'hFFF :
              (order_address[index] == ADDRESS_UNMAPPED) ? 32'h0 : 32'hFFFF_FFFF;
      expected = order_data[index] & field;
      expect_register(order_address[index], expected, $sformatf("write ordering %0d, write %0d of %0d", pattern, index, ORDER_WRITES));
      if (order_address[index] == ADDRESS_PIXEL_COUNT)
        pixel_counter_image = expected;
      if (order_address[index] == ADDRESS_DESCRIPTOR_COUNT)
        descriptor_counter_image = expected;
      if (order_address[index] == ADDRESS_TILE_COUNT)
        tile_counter_image = expected;
    end

    // frame registers back
    axi_write(ADDRESS_LEVEL, saved[1], 4'hF, done);
    @(posedge axi_clk);
    axi_write(ADDRESS_WIDTH, saved[2], 4'hF, done);
    @(posedge axi_clk);
    axi_write(ADDRESS_HEIGHT, saved[3], 4'hF, done);
    @(posedge axi_clk);
  endtask

  task automatic counter_scenario();
    bit done;
    logic [31:0] pixels;
    logic [31:0] descriptors;
    logic [31:0] tiles;
    wait_clk(pick(500, 2500));
    if (check_index >= program_length)
      return;

    // A frame start waiting for the drain would load the shadow in the middle of the ordering checks.
    if (write_order != 0) begin
      do begin
        while (window_open() && check_index < program_length)
          @(posedge clk);
        frame_start_blocked = 1'b1;
        @(posedge clk);
        if (window_open())
          frame_start_blocked = 1'b0;
      end while (!frame_start_blocked);
    end
    pause_all();
    acquire_bus();
    check_counters("paused traffic");
    if (write_order != 0) begin
      for (int pattern = 0; pattern < 4; pattern++)
        write_order_check(pattern);
      check_register_image("after the write ordering checks");
      check_counters("after the write ordering checks");
    end
    pixels = 32'hFFFF_FF00 + 32'(2 * pick(0, 60));
    descriptors = 32'hFFFF_FF80 + 32'(pick(0, 100));
    tiles = 32'hFFFF_FFC0 + 32'(pick(0, 50));
    axi_write(ADDRESS_PIXEL_COUNT, pixels, 4'hF, done);
    @(posedge axi_clk);
    axi_write(ADDRESS_DESCRIPTOR_COUNT, descriptors, 4'hF, done);
    @(posedge axi_clk);
    axi_write(ADDRESS_TILE_COUNT, tiles, 4'hF, done);
    wait_clk(4);
    pixel_counter_image = pixels;
    descriptor_counter_image = descriptors;
    tile_counter_image = tiles;
    check_counters("counters loaded near the wrap");
    release_bus();
    $display("counters loaded at cycle %0d: %08h %08h %08h", cycle, pixels, descriptors, tiles);
    if (write_order != 0)
      frame_start_blocked = 1'b0;
    resume_all();
  endtask

  // SCENARIO SEQUENCES
  task automatic core_reset_sequence();
    for (int index = 0; index < core_reset_count; index++)
      core_reset_scenario(index);
    if (test_mode_access == 0)
      return;
    for (int kind = 0; kind < 3; kind++)
      test_mode_access_scenario(kind);
    if (test_mode_accesses_done < 3)
      fail($sformatf("only %0d of 3 core resets in test mode around register accesses met traffic", test_mode_accesses_done));
  endtask

  task automatic axi_reset_sequence();
    for (int index = 0; index < axi_reset_count; index++)
      axi_reset_scenario(index);
  endtask

  task automatic joint_reset_sequence();
    if (joint_reset == 0)
      return;
    for (int offset = 0; offset < 12; offset++)
      joint_reset_scenario(1, offset, pick(-3, 3));
    for (int offset = 0; offset < 12; offset++)
      joint_reset_scenario(2, offset, pick(-3, 3));
    for (int index = 0; index < 4; index++)
      joint_reset_scenario(0, pick(0, 20), pick(-8, 8));
    if (joint_resets_in_traffic < 28)
      fail($sformatf("only %0d of 28 joint resets met traffic; the case is too short for the sweep", joint_resets_in_traffic));
  endtask

  task automatic edge_reset_sequence();
    for (int round = 0; round < edge_reset_count; round++)
      for (int kind = 0; kind < 3; kind++) begin
        edge_reset_scenario(kind, 0);
        edge_reset_scenario(kind, 1);
      end
    if (edge_resets_done < 6 * edge_reset_count)
      fail($sformatf("only %0d of %0d resets between edges met traffic", edge_resets_done, 6 * edge_reset_count));
  endtask

  task automatic counter_sequence();
    for (int index = 0; index < counter_checks; index++)
      counter_scenario();
  endtask

  // pix_ready held low in mid-frame
  task automatic pixel_hold_sequence();
    if (pix_hold_cycles == 0)
      return;
    while (check_index < program_length / 2)
      @(posedge clk);
    hold_pixels = 1'b1;
    wait_clk(pix_hold_cycles);
    hold_pixels = 1'b0;
  endtask

  // Long stretches of pix_ready low fill every output queue, so each scheduler holds with
  // descriptors still in its box pipeline.
  task automatic pixel_pulse_sequence();
    for (int index = 0; index < pix_pulses; index++) begin
      wait_clk(pick(60, 400));
      if (check_index >= program_length)
        return;
      hold_pixels = 1'b1;
      wait_clk(pick(30, 250));
      hold_pixels = 1'b0;
    end
  endtask

  // Scenario sequences run as processes of their own once traffic has started.
  bit traffic_started = 1'b0;
  int scenarios_done = 0;

  initial begin
    wait (traffic_started);
    core_reset_sequence();
    scenarios_done = scenarios_done + 1;
  end

  initial begin
    wait (traffic_started);
    axi_reset_sequence();
    scenarios_done = scenarios_done + 1;
  end

  // The resets between edges run ahead of the joint resets, so that the two never overlap.
  initial begin
    wait (traffic_started);
    edge_reset_sequence();
    joint_reset_sequence();
    scenarios_done = scenarios_done + 1;
  end

  initial begin
    wait (traffic_started);
    counter_sequence();
    scenarios_done = scenarios_done + 1;
  end

  initial begin
    wait (traffic_started);
    pixel_hold_sequence();
    scenarios_done = scenarios_done + 1;
  end

  initial begin
    wait (traffic_started);
    pixel_pulse_sequence();
    scenarios_done = scenarios_done + 1;
  end

  // WATCHDOG
  longint cycle_limit = 0;

  always @(posedge clk) begin
    if (!pause_traffic && !hold_pixels && check_index < program_length && cycle > last_progress_cycle + PROGRESS_LIMIT) begin
      fail($sformatf("no pixel for %0d cycles, %0d of %0d checked, next is %s", PROGRESS_LIMIT, check_index, program_length,
                     stream_place(check_index)));
      $display("ports: desc %b/%b (next %0d), req %b/%b, fill %b/%b, pix %b/%b, reader holds %0d requests, %0d requests taken, STATUS unread",
               desc_valid, desc_ready, send_index, req_valid, req_ready, fill_valid, fill_ready, pix_valid, pix_ready,
               reader.queue_word.size(), reader_request_count);
      finish_run();
    end
    if (cycle_limit > 0 && cycle > cycle_limit) begin
      fail($sformatf("run longer than %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // REPORT
  bit finishing = 1'b0;

  function automatic string rate_text(longint pixels, longint cycles);
    if (cycles <= 0)
      return "0";
    return $sformatf("%0.1f", 1000.0 * real'(pixels) / real'(cycles));
  endfunction

  function automatic string figure_name(string name);
    if (name == "workload_two")
      return "pixels_per_kcycle";
    if (name == "workload_four")
      return "pixels_per_kcycle_four";
    if (name == "copy_one")
      return "pixels_per_kcycle_copy";
    if (name == "rotate")
      return "pixels_per_kcycle_rotate";
    if (name == "zoom_out_tri")
      return "pixels_per_kcycle_zoom_out";
    if (name == "rotate_four_degrees")
      return "pixels_per_kcycle_rotate_four_degrees";
    if (name == "rotate_one_degree_both_levels")
      return "pixels_per_kcycle_rotate_one_degree";
    if (name == "rotate_three_quarter_degree_both_levels")
      return "pixels_per_kcycle_rotate_three_quarter_degree";
    if (name inside {"rotate_four_degrees_offset", "rotate_four_degrees_back", "rotate_three_quarter_degree_offset",
                     "rotate_three_quarter_degree_back"})
      return {"pixels_per_kcycle_", name};
    if (name inside {"move_fast_phase_one", "move_fast_phase_two", "move_fast_phase_three", "move_fast_phase_four",
                     "move_fast_phase_five"})
      return {"pixels_per_kcycle_", name};
    return "";
  endfunction

  function automatic int figure_floor(string name);
    if (name == "workload_two")
      return 930;
    if (name == "workload_four")
      return 465;

    // The rotations of the fill envelope: 4 degrees at scale 1 (level L alone), and workload_two's
    // axes (1.1, 0) and (0, 1.04) turned by 0.75 degree (both levels), each at three phases of
    // the row and in both turn directions. The 1 degree turn lies beyond the envelope and is
    // reported only.
    if (name inside {"rotate_four_degrees", "rotate_four_degrees_offset", "rotate_four_degrees_back",
                     "rotate_three_quarter_degree_both_levels", "rotate_three_quarter_degree_offset",
                     "rotate_three_quarter_degree_back"})
      return 930;

    // Horizontal move of the envelope at scale 1.9 (level L alone)
    if (name inside {"move_fast_phase_one", "move_fast_phase_two", "move_fast_phase_three", "move_fast_phase_four",
                     "move_fast_phase_five"})
      return 930;
    return 0;
  endfunction

  task automatic report_rates();
    for (int segment = 0; segment < segment_total; segment++) begin
      longint cycles;
      longint pixels;
      real rate;
      int required;
      if (segment_first_cycle[segment] < 0 || segment_last_cycle[segment] < 0)
        continue;
      pixels = segment_last[segment] - segment_first[segment] - 2;
      cycles = segment_last_cycle[segment] - segment_first_cycle[segment];
      if (segment == 0)
        cycles = cycles - pix_hold_total;
      rate = (cycles > 0) ? 1000.0 * real'(pixels) / real'(cycles) : 0.0;
      $display("rate %s: %0d pixels in %0d cycles from first to last beat, %s pixels per 1000 cycles",
               segment_name[segment], pixels + 2, cycles, rate_text(pixels, cycles));
      required = (min_rate > 0) ? min_rate : figure_floor(segment_name[segment]);
      if (figures_valid && figure_name(segment_name[segment]) != "")
        $display("FIGURE %s %0.1f", figure_name(segment_name[segment]), rate);
      if ((figures_valid || min_rate > 0) && required > 0 && rate < real'(required))
        fail($sformatf("%s: %0.1f pixels per 1000 cycles, below %0d", segment_name[segment], rate, required));
    end

    // partition rate from the hit-only repeats
    if (stretch_first >= 0 && figures_valid) begin
      longint spacing;
      spacing = stretch_beat_cycle[STRETCH_LENGTH / 2 - 8] - stretch_beat_cycle[16];
      $display("hit-only repeats at %0d probes: %0d cycles for %0d beats (%0d expected at 2N cycles a pixel in each of 4 partitions)",
               stretch_probes, spacing, STRETCH_LENGTH / 2 - 24, (STRETCH_LENGTH / 2 - 24) * stretch_probes);
      if (spacing > longint'((STRETCH_LENGTH / 2 - 24) * stretch_probes + 2))
        fail($sformatf("hit-only repeats: %0d cycles for %0d beats, slower than 2N cycles a pixel per partition",
                       spacing, STRETCH_LENGTH / 2 - 24));
    end
  endtask

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    errors = errors + reader_errors;
    $display("BENCH SUMMARY %s: %0d pixels checked in %0d beats, %0d descriptors accepted, %0d tile requests since the last core reset, %0d core, %0d register and %0d joint resets (%0d in test mode, %0d core resets replayed without a frame start), %0d errors; the fill bound (staging read to bank write within 6 cycles) and the equality of the four scoreboards are internal and not checked here",
             test_list, pixels_checked, beats, descriptors_accepted, reader_request_count, core_resets, axi_resets, joint_resets, test_mode_resets_done, plain_replays, errors);
    if (errors == 0 && check_index >= program_length)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // MAIN SEQUENCE
  initial begin : main
    string names [$];
    string name;
    int start;
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stress=%d", stress));
    if (stress != 0) begin
      desc_gap_percent = 20;
      pix_stall_percent = 30;
      axi_stall_percent = 30;
    end
    void'($value$plusargs("desc_gap=%d", desc_gap_percent));
    void'($value$plusargs("pix_stall=%d", pix_stall_percent));
    void'($value$plusargs("axi_stall=%d", axi_stall_percent));
    void'($value$plusargs("core_reset=%d", core_reset_count));
    void'($value$plusargs("axi_reset=%d", axi_reset_count));
    void'($value$plusargs("joint_reset=%d", joint_reset));
    void'($value$plusargs("regwrites=%d", register_writes));
    void'($value$plusargs("counters=%d", counter_checks));
    void'($value$plusargs("pix_hold=%d", pix_hold_cycles));
    void'($value$plusargs("pix_pulses=%d", pix_pulses));
    void'($value$plusargs("test_mode_resets=%d", test_mode_resets));
    void'($value$plusargs("plain_replay=%d", plain_replay));
    void'($value$plusargs("write_order=%d", write_order));
    void'($value$plusargs("min_rate=%d", min_rate));
    void'($value$plusargs("edge_resets=%d", edge_reset_count));
    void'($value$plusargs("idle_payload=%d", idle_payload));
    void'($value$plusargs("test_mode_access=%d", test_mode_access));
    random_state = 32'h1234_5679 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    idle_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (idle_state == 0)
      idle_state = 1;
`ifdef JERBOA_REORDER_DEPTH
    $display("built with REORDER_DEPTH %0d", `JERBOA_REORDER_DEPTH);
`endif

    // cases
    start = 0;
    for (int index = 0; index <= test_list.len(); index++) begin
      if (index == test_list.len() || test_list[index] == ",") begin
        names.push_back(test_list.substr(start, index - 1));
        start = index + 1;
      end
    end
    foreach (names[index])
      if (!load_case(names[index]))
        finish_run();
    figures_valid = (stress == 0 && desc_gap_percent == 0 && pix_stall_percent == 0 && core_reset_count == 0 &&
                     axi_reset_count == 0 && joint_reset == 0 && register_writes == 0 && counter_checks == 0 &&
                     pix_hold_cycles == 0 && pix_pulses == 0 && write_order == 0 && edge_reset_count == 0 &&
                     test_mode_access == 0);
    if (figures_valid && names.size() == 1 && (names[0] == "workload_two" || names[0] == "workload_four"))
      append_stretch();
    cycle_limit = 400 * longint'(program_length) + 200000;
    reader_seed = frame_seed[0];
    default_register_image();

    // power-on reset, both domains
    #(period_ns * 10.3);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    last_progress_cycle = cycle;

    traffic_started = 1'b1;
    while (scenarios_done != 6)
      @(posedge clk);

    while (check_index < program_length)
      @(posedge clk);

    // idle block
    // Prefetched tiles can still be at the reader after the last pixel, so busy may take a
    // reader latency or two to fall.
    wait_clk(40);
    acquire_bus();
    begin
      logic [31:0] status;
      bit          done;
      int          polls;
      polls = 0;
      axi_read(ADDRESS_STATUS, status, done);
      while (status[0] && polls < 100) begin
        wait_clk(20);
        axi_read(ADDRESS_STATUS, status, done);
        polls = polls + 1;
      end
    end
    expect_register(ADDRESS_STATUS, 32'd0, "idle at the end");
    check_counters("end of run");
    check_register_image("end of run");
    release_bus();
    report_rates();
    finish_run();
  end

endmodule
