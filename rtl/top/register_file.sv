// AXI4-Lite register file with the status counters kept in the core clock domain.
module register_file (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        core_reset_n,
  input  logic        axi_reset_n,
  input  logic        test_enable,
  input  logic        scan_enable,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        control_enable,
  output logic [3:0]  level,
  output logic [11:0] width,
  output logic [11:0] height,

  input  logic [3:0]  shadow_level,
  input  logic [11:0] shadow_width,
  input  logic [11:0] shadow_height,
  input  logic        busy,
  input  logic        pixel_event,
  input  logic        descriptor_event,
  input  logic        tile_event
);

  localparam logic [9:0] ADDRESS_CONTROL = 10'h000;
  localparam logic [9:0] ADDRESS_LEVEL = 10'h001;
  localparam logic [9:0] ADDRESS_WIDTH = 10'h002;
  localparam logic [9:0] ADDRESS_HEIGHT = 10'h003;
  localparam logic [9:0] ADDRESS_STATUS = 10'h004;
  localparam logic [9:0] ADDRESS_PIXEL_COUNT = 10'h005;
  localparam logic [9:0] ADDRESS_DESCRIPTOR_COUNT = 10'h006;
  localparam logic [9:0] ADDRESS_TILE_COUNT = 10'h007;

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // TIMED RESETS
  // Registers read across the clock domains take a synchronous reset from these flops, so that
  // their reset is a timed path like any other transfer between the two domains.
  logic axi_reset_timed_n;
  logic core_reset_timed_n;

  always_ff @(posedge axi_clk) begin
    axi_reset_timed_n <= axi_reset_n;
  end

  always_ff @(posedge clk) begin
    core_reset_timed_n <= core_reset_n;
  end

  // WRITE CHANNEL
  // The handshake state takes the timed reset, so that the write strobes formed from it change
  // only at axi_clk edges. The ready and response outputs follow it and clear at once.
  logic        address_held;
  logic [9:0]  write_address;
  logic        data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [3:0]  write_byte_ones;              // written byte k is all ones
  logic        write_low_ones;               // written bits 7:1 are all ones
  logic        response_held;
  logic        address_take;
  logic        data_take;
  logic        write_execute;
  logic        address_held_next;
  logic        data_held_next;
  logic        response_held_next;

  assign address_take = s_axi_awvalid & !address_held;
  assign data_take = s_axi_wvalid & !data_held;
  assign write_execute = address_held & data_held & !response_held;
  assign address_held_next = axi_reset_timed_n & (address_take | (address_held & !write_execute));
  assign data_held_next = axi_reset_timed_n & (data_take | (data_held & !write_execute));
  assign response_held_next = axi_reset_timed_n & (write_execute | (response_held & !s_axi_bready));

  always_ff @(posedge axi_clk) begin
    address_held <= address_held_next;
    data_held <= data_held_next;
    response_held <= response_held_next;
  end

  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      s_axi_awready <= !address_held_next;
      s_axi_wready <= !data_held_next;
      s_axi_bvalid <= response_held_next;
    end
  end

  // The address and data registers load in every cycle in which their channel holds nothing,
  // so no gate enable depends on a valid that falls with the master's reset. The register
  // domain keeps running while test_mode holds the core in reset, so its gates open for scan
  // shift only.
  logic address_clk;
  logic data_clk;

  clock_gate u_address_gate (
    .clk         (axi_clk),
    .enable      (!address_held),
    .test_enable (scan_enable),
    .gated_clk   (address_clk)
  );

  clock_gate u_data_gate (
    .clk         (axi_clk),
    .enable      (!data_held),
    .test_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge address_clk) begin
    write_address <= s_axi_awaddr[11:2];
  end

  // The counters' carry flags after a write need to know which written bytes
  // are all ones; that compare is registered here with the word, so it does
  // not run in the core clock's cycle behind the write data.
  always_ff @(posedge data_clk) begin
    write_data <= s_axi_wdata;
    write_strobe <= s_axi_wstrb;
    for (int lane = 0; lane < 4; lane++) begin
      write_byte_ones[lane] <= &s_axi_wdata[8*lane +: 8];
    end
    write_low_ones <= &s_axi_wdata[7:1];
  end

  // CONFIGURATION REGISTERS
  // LEVEL stores 15 as 14, so that the window's upper level L+1 still fits four bits.
  logic config_load;
  logic config_clk;

  assign config_load = write_execute | !axi_reset_timed_n;

  clock_gate u_config_gate (
    .clk         (axi_clk),
    .enable      (config_load),
    .test_enable (scan_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!axi_reset_timed_n) begin
      control_enable <= 1'b0;
      level <= 4'd0;
      width <= 12'd1920;
      height <= 12'd1080;
    end else begin
      if (write_address == ADDRESS_CONTROL && write_strobe[0]) begin
        control_enable <= write_data[0];
      end
      if (write_address == ADDRESS_LEVEL && write_strobe[0]) begin
        level <= write_data[3:0] == 4'd15 ? 4'd14 : write_data[3:0];
      end
      if (write_address == ADDRESS_WIDTH) begin
        if (write_strobe[0]) begin
          width[7:0] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          width[11:8] <= write_data[11:8];
        end
      end
      if (write_address == ADDRESS_HEIGHT) begin
        if (write_strobe[0]) begin
          height[7:0] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          height[11:8] <= write_data[11:8];
        end
      end
    end
  end

  // COUNTER WRITE STROBES
  // A counter write is held for one axi_clk cycle, which spans two clk cycles. The core side
  // loads on the first clk edge that sees it and ignores the second.
  logic [2:0] counter_write;

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_timed_n) begin
      counter_write <= 3'b000;
    end else begin
      counter_write[0] <= write_execute && write_address == ADDRESS_PIXEL_COUNT;
      counter_write[1] <= write_execute && write_address == ADDRESS_DESCRIPTOR_COUNT;
      counter_write[2] <= write_execute && write_address == ADDRESS_TILE_COUNT;
    end
  end

  // CORE COUNTERS
  logic [2:0]        counter_write_seen;
  logic [2:0]        counter_load;
  logic [2:0]        counter_step;
  logic [2:0][31:0]  counter_value;
  logic [2:0]        counter_update;
  logic [2:0]        counter_clk;

  // The seen flags and the steps have no reset, so that the counters' load, step and gate
  // enable change only at clk edges. The count handshakes clear at once with the core reset,
  // so each is counted from its own flop one clk edge after it happens.
  always_ff @(posedge clk) begin
    counter_write_seen <= counter_write;
    counter_step <= {tile_event, descriptor_event, pixel_event};
  end

  assign counter_load = counter_write & ~counter_write_seen;

  // Each counter is split into four bytes. A step carries into byte k when bits STEP_SHIFT to
  // 8k-1 are all ones; that flag is registered with the count, from a compare on the present
  // value, so no carry runs across more than one byte. The counter's values, cycle by cycle,
  // are those of a plain 32-bit count.
  for (genvar index = 0; index < 3; index++) begin : g_counter
    localparam int STEP_SHIFT = index == 0 ? 1 : 0;  // the pixel counter counts 2 per beat

    logic [31:0] merged;
    logic [31:0] value;
    logic [3:1]  carry_in;                   // the next step carries into byte k
    logic [3:1]  carry_in_next;
    logic [2:0]  merged_ones;                // byte k of the merged word is all ones (byte 0 from bit STEP_SHIFT)

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign merged[8*lane +: 8] = write_strobe[lane] ? write_data[8*lane +: 8] : value[8*lane +: 8];
    end

    for (genvar lane = 0; lane < 3; lane++) begin : g_ones
      logic value_ones;
      logic data_ones;
      if (lane == 0) begin : g_low
        assign value_ones = &value[7:STEP_SHIFT];
        assign data_ones = STEP_SHIFT == 1 ? write_low_ones : write_byte_ones[0];
      end else begin : g_byte
        assign value_ones = &value[8*lane +: 8];
        assign data_ones = write_byte_ones[lane];
      end
      assign merged_ones[lane] = write_strobe[lane] ? data_ones : value_ones;
    end

    // After a step, bits STEP_SHIFT to 8k-1 are all ones exactly when they now read all ones
    // but the lowest; after a write, when the written value has them all ones, that is when
    // every merged byte below k is all ones.
    for (genvar lane = 1; lane < 4; lane++) begin : g_carry
      assign carry_in_next[lane] = counter_load[index] ? &merged_ones[lane-1:0]
                                                       : !value[STEP_SHIFT] && &value[8*lane-1:STEP_SHIFT+1];
    end

    assign counter_update[index] = counter_load[index] | counter_step[index] | !core_reset_timed_n;

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (counter_update[index]),
      .test_enable (test_enable),
      .gated_clk   (counter_clk[index])
    );

    // A write wins over a step in the same cycle
    logic [31:0] value_stepped;

    assign value_stepped[7:0] = value[7:0] + 8'(1 << STEP_SHIFT);

    for (genvar lane = 1; lane < 4; lane++) begin : g_step
      assign value_stepped[8*lane +: 8] = carry_in[lane] ? value[8*lane +: 8] + 8'd1 : value[8*lane +: 8];
    end

    always_ff @(posedge counter_clk[index]) begin
      if (!core_reset_timed_n) begin
        value <= 32'd0;
        carry_in <= 3'b000;
      end else if (counter_load[index]) begin
        value <= merged;
        carry_in <= carry_in_next;
      end else if (counter_step[index]) begin
        value <= value_stepped;
        carry_in <= carry_in_next;
      end
    end

    assign counter_value[index] = value;
  end

  // STATUS SOURCES
  // busy and the shadow clear at once with the core reset, so they pass a flop of their own
  // before the timed registers that a read returns.
  logic busy_sampled;
  logic pending_sampled;
  logic status_busy;
  logic status_pending;

  always_ff @(posedge clk) begin
    busy_sampled <= busy;
    pending_sampled <= level != shadow_level || width != shadow_width || height != shadow_height;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_timed_n) begin
      status_busy <= 1'b0;
      status_pending <= 1'b0;
    end else begin
      status_busy <= busy_sampled;
      status_pending <= pending_sampled;
    end
  end

  // READ CHANNEL
  logic        read_held;
  logic        read_take;
  logic        read_valid_next;
  logic [31:0] read_value;

  assign read_take = s_axi_arvalid & !read_held;
  assign read_valid_next = axi_reset_timed_n & (read_take | (read_held & !s_axi_rready));

  always_comb begin
    case (s_axi_araddr[11:2])
      ADDRESS_CONTROL: read_value = {31'd0, control_enable};
      ADDRESS_LEVEL: read_value = {28'd0, level};
      ADDRESS_WIDTH: read_value = {20'd0, width};
      ADDRESS_HEIGHT: read_value = {20'd0, height};
      ADDRESS_STATUS: read_value = {30'd0, status_pending, status_busy};
      ADDRESS_PIXEL_COUNT: read_value = counter_value[0];
      ADDRESS_DESCRIPTOR_COUNT: read_value = counter_value[1];
      ADDRESS_TILE_COUNT: read_value = counter_value[2];
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    read_held <= read_valid_next;
  end

  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_rvalid <= read_valid_next;
      s_axi_arready <= !read_valid_next;
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (axi_clk),
    .enable      (read_take),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    s_axi_rdata <= read_value;
  end

  // CLOCK EDGE CHECKS
`ifndef SYNTHESIS
  // A term that a flop or clock gate of the other domain samples must change only at its own
  // clock's rising edge, even when a reset falls between edges. The checks start once both
  // resets have been seen, since the state before them is arbitrary.
  logic       checks_armed;
  logic       core_reset_seen = 1'b0;
  logic       axi_reset_seen = 1'b0;
  realtime    clk_edge_time = 0.0;
  realtime    axi_edge_time = 0.0;
  logic [2:0] counter_write_next;
  logic [1:0] status_next;

  always @(posedge clk) begin
    clk_edge_time = $realtime;
    if (!core_reset_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  always @(posedge axi_clk) begin
    axi_edge_time = $realtime;
    if (!axi_reset_n) begin
      axi_reset_seen <= 1'b1;
    end
  end

  assign checks_armed = core_reset_seen & axi_reset_seen;
  assign counter_write_next = axi_reset_timed_n ? {write_execute && write_address == ADDRESS_TILE_COUNT,
                                                   write_execute && write_address == ADDRESS_DESCRIPTOR_COUNT,
                                                   write_execute && write_address == ADDRESS_PIXEL_COUNT} : 3'b000;
  assign status_next = core_reset_timed_n ? {pending_sampled, busy_sampled} : 2'b00;

  always @(counter_write_next) begin
    if (checks_armed && $realtime != axi_edge_time) begin
      $error("register_file: counter write strobe changed to %b at %0.3f ns, between axi_clk edges", counter_write_next, $realtime);
    end
  end

  always @(config_load) begin
    if (checks_armed && $realtime != axi_edge_time) begin
      $error("register_file: configuration gate enable changed to %b at %0.3f ns, between axi_clk edges", config_load, $realtime);
    end
  end

  always @(counter_load) begin
    if (checks_armed && $realtime != clk_edge_time) begin
      $error("register_file: counter load changed to %b at %0.3f ns, between clk edges", counter_load, $realtime);
    end
  end

  always @(status_next) begin
    if (checks_armed && $realtime != clk_edge_time) begin
      $error("register_file: STATUS source input changed to %b at %0.3f ns, between clk edges", status_next, $realtime);
    end
  end

  always @(counter_update) begin
    if (checks_armed && $realtime != clk_edge_time) begin
      $error("register_file: counter gate enable changed to %b at %0.3f ns, between clk edges", counter_update, $realtime);
    end
  end

  always @(counter_step) begin
    if (checks_armed && $realtime != clk_edge_time) begin
      $error("register_file: counter step changed to %b at %0.3f ns, between clk edges", counter_step, $realtime);
    end
  end
`endif

endmodule
