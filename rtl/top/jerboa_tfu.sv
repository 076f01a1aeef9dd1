// Jerboa-TFU top level: dealer, window directory, staging, fill broadcast, reorder and registers around four filter partitions.
`ifndef JERBOA_REORDER_DEPTH
`define JERBOA_REORDER_DEPTH 2
`endif

module jerboa_tfu #(
  parameter int REORDER_DEPTH = `JERBOA_REORDER_DEPTH
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [31:0]  req_data,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [63:0]  pix_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // RESETS AND TEST
  logic core_reset_n;
  logic axi_reset_n;
  logic test_enable;

  assign test_enable = test_mode | scan_en;

  reset_synchronizer u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  reset_synchronizer u_axi_reset (
    .clk         (axi_clk),
    .reset_n_in  (axi_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (axi_reset_n)
  );

  // One flop per partition re-times the core reset next to the partition's rst_n pin, which
  // feeds the partition's own synchronizer. In test mode the pin follows rst_n directly.
  logic [3:0] partition_reset_q;
  logic [3:0] partition_reset_n;

  // The keep holds the four flops apart in synthesis, which would otherwise merge them.
  for (genvar part = 0; part < 4; part++) begin : g_partition_reset
    (* keep *) always_ff @(posedge clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        partition_reset_q[part] <= 1'b0;
      end else begin
        partition_reset_q[part] <= 1'b1;
      end
    end

    assign partition_reset_n[part] = test_mode ? core_reset_n : partition_reset_q[part];
  end

  // The top's own chains are stitched by the flow
  assign scan_out[19:16] = 4'b0000;

  // REGISTERS
  logic        control_enable;
  logic [3:0]  register_level;
  logic [11:0] register_width;
  logic [11:0] register_height;
  logic [3:0]  cfg_level;
  logic [11:0] cfg_width;
  logic [11:0] cfg_height;
  logic        busy;

  register_file u_register_file (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .core_reset_n     (core_reset_n),
    .axi_reset_n      (axi_reset_n),
    .test_enable      (test_enable),
    .scan_enable      (scan_en),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .control_enable   (control_enable),
    .level            (register_level),
    .width            (register_width),
    .height           (register_height),
    .shadow_level     (cfg_level),
    .shadow_width     (cfg_width),
    .shadow_height    (cfg_height),
    .busy             (busy),
    .pixel_event      (pix_valid & pix_ready),
    .descriptor_event (desc_valid & desc_ready),
    .tile_event       (req_valid & req_ready)
  );

  // DEALER
  logic                 flush;
  logic [1:0][7:0]      head_row_in;
  logic [1:0][7:0]      head_row_extra;
  logic [1:0][7:0][8:0] head_row_tag;
  logic [1:0][3:0]      head_column_in;
  logic [1:0][3:0]      head_column_extra;
  logic [1:0][3:0][5:0] head_column_tag;
  logic [1:0][11:0]     head_row_base;
  logic [1:0][7:0]      head_column_base;
  logic                 deal;
  logic                 head_valid;
  logic [1:0][7:0]      next_row_in;
  logic [1:0][7:0][8:0] next_row_tag;
  logic [1:0][3:0]      next_column_in;
  logic [1:0][3:0][5:0] next_column_tag;
  logic                 slot_conflict;
  logic                 record_room;
  logic                 release_valid;
  logic [1:0][7:0]      release_row_in;
  logic [1:0][3:0]      release_column_in;
  logic [3:0]           part_desc_valid;
  logic [3:0]           part_desc_ready;
  logic [3:0][63:0]     part_desc_data;
  logic [3:0]           fetch_done;
  logic                 directory_idle;
  logic                 staging_empty;

  descriptor_dealer u_dealer (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .test_enable       (test_enable),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .control_enable    (control_enable),
    .register_level    (register_level),
    .register_width    (register_width),
    .register_height   (register_height),
    .cfg_level         (cfg_level),
    .cfg_width         (cfg_width),
    .cfg_height        (cfg_height),
    .flush             (flush),
    .head_row_in       (head_row_in),
    .head_row_extra    (head_row_extra),
    .head_row_tag      (head_row_tag),
    .head_column_in    (head_column_in),
    .head_column_extra (head_column_extra),
    .head_column_tag   (head_column_tag),
    .head_row_base     (head_row_base),
    .head_column_base  (head_column_base),
    .head_valid        (head_valid),
    .next_row_in       (next_row_in),
    .next_row_tag      (next_row_tag),
    .next_column_in    (next_column_in),
    .next_column_tag   (next_column_tag),
    .deal              (deal),
    .slot_conflict     (slot_conflict),
    .record_room       (record_room),
    .release_valid     (release_valid),
    .release_row_in    (release_row_in),
    .release_column_in (release_column_in),
    .part_desc_valid   (part_desc_valid),
    .part_desc_ready   (part_desc_ready),
    .part_desc_data    (part_desc_data),
    .fetch_done        (fetch_done),
    .directory_idle    (directory_idle),
    .staging_empty     (staging_empty),
    .busy              (busy)
  );

  // WINDOW DIRECTORY
  logic       promote_valid;
  logic [5:0] promote_slot;
  logic       promote_pair;
  logic [5:0] query_slot;
  logic       query_pair;
  logic       query_clear;
  logic [8:0] query_row_high;
  logic [5:0] query_column_high;
  logic       tile_push;
  logic [5:0] tile_slot;
  logic       tile_pair;
  logic       tile_upper;
  logic       credit_available;

  window_directory u_directory (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .test_enable       (test_enable),
    .flush             (flush),
    .cfg_level         (cfg_level),
    .cfg_height        (cfg_height),
    .head_row_in       (head_row_in),
    .head_row_extra    (head_row_extra),
    .head_row_tag      (head_row_tag),
    .head_column_in    (head_column_in),
    .head_column_extra (head_column_extra),
    .head_column_tag   (head_column_tag),
    .head_row_base     (head_row_base),
    .head_column_base  (head_column_base),
    .head_valid        (head_valid),
    .next_row_in       (next_row_in),
    .next_row_tag      (next_row_tag),
    .next_column_in    (next_column_in),
    .next_column_tag   (next_column_tag),
    .deal              (deal),
    .slot_conflict     (slot_conflict),
    .record_room       (record_room),
    .release_valid     (release_valid),
    .release_row_in    (release_row_in),
    .release_column_in (release_column_in),
    .promote_valid     (promote_valid),
    .promote_slot      (promote_slot),
    .promote_pair      (promote_pair),
    .query_slot        (query_slot),
    .query_pair        (query_pair),
    .query_clear       (query_clear),
    .query_row_high    (query_row_high),
    .query_column_high (query_column_high),
    .tile_push         (tile_push),
    .tile_slot         (tile_slot),
    .tile_pair         (tile_pair),
    .tile_upper        (tile_upper),
    .credit_available  (credit_available),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_data          (req_data),
    .idle              (directory_idle)
  );

  // STAGING
  logic             read_valid;
  logic             read_pair;
  logic [2:0]       read_quad;
  logic [3:0]       read_level;
  logic [11:0]      read_first_row;
  logic [7:0]       read_column;
  logic             read_write_even;
  logic             read_write_odd;
  logic [3:0][63:0] macro_data;

  staging_buffer u_staging (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .test_enable       (test_enable),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_data         (fill_data),
    .cfg_level         (cfg_level),
    .tile_push         (tile_push),
    .tile_slot         (tile_slot),
    .tile_pair         (tile_pair),
    .tile_upper        (tile_upper),
    .credit_available  (credit_available),
    .query_slot        (query_slot),
    .query_pair        (query_pair),
    .query_clear       (query_clear),
    .query_row_high    (query_row_high),
    .query_column_high (query_column_high),
    .promote_valid     (promote_valid),
    .promote_slot      (promote_slot),
    .promote_pair      (promote_pair),
    .read_valid        (read_valid),
    .read_pair         (read_pair),
    .read_quad         (read_quad),
    .read_level        (read_level),
    .read_first_row    (read_first_row),
    .read_column       (read_column),
    .read_write_even   (read_write_even),
    .read_write_odd    (read_write_odd),
    .macro_data        (macro_data),
    .empty             (staging_empty)
  );

  // FILL BROADCAST
  logic         bcast_valid;
  logic [127:0] bcast_data;
  logic [7:0]   bcast_addr_even;
  logic [7:0]   bcast_addr_odd;
  logic         bcast_write_even;
  logic         bcast_write_odd;
  logic [3:0]   bcast_tag_level;
  logic [11:0]  bcast_tag_row;
  logic [7:0]   bcast_tag_column;
  logic         bcast_last;
  logic         bcast_flush;

  fill_broadcast u_broadcast (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .test_enable      (test_enable),
    .read_valid       (read_valid),
    .read_pair        (read_pair),
    .read_quad        (read_quad),
    .read_level       (read_level),
    .read_first_row   (read_first_row),
    .read_column      (read_column),
    .read_write_even  (read_write_even),
    .read_write_odd   (read_write_odd),
    .flush            (flush),
    .macro_data       (macro_data),
    .bcast_valid      (bcast_valid),
    .bcast_data       (bcast_data),
    .bcast_addr_even  (bcast_addr_even),
    .bcast_addr_odd   (bcast_addr_odd),
    .bcast_write_even (bcast_write_even),
    .bcast_write_odd  (bcast_write_odd),
    .bcast_tag_level  (bcast_tag_level),
    .bcast_tag_row    (bcast_tag_row),
    .bcast_tag_column (bcast_tag_column),
    .bcast_last       (bcast_last),
    .bcast_flush      (bcast_flush)
  );

  // PARTITIONS
  logic [3:0]       res_valid;
  logic [3:0]       res_ready;
  logic [3:0][29:0] res_data;

  filter_partition u_partition_nw (
    .clk              (clk),
    .rst_n            (partition_reset_n[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .desc_valid       (part_desc_valid[0]),
    .desc_ready       (part_desc_ready[0]),
    .desc_data        (part_desc_data[0]),
    .res_valid        (res_valid[0]),
    .res_ready        (res_ready[0]),
    .res_data         (res_data[0]),
    .fetch_done       (fetch_done[0]),
    .bcast_valid      (bcast_valid),
    .bcast_data       (bcast_data),
    .bcast_addr_even  (bcast_addr_even),
    .bcast_addr_odd   (bcast_addr_odd),
    .bcast_write_even (bcast_write_even),
    .bcast_write_odd  (bcast_write_odd),
    .bcast_tag_level  (bcast_tag_level),
    .bcast_tag_row    (bcast_tag_row),
    .bcast_tag_column (bcast_tag_column),
    .bcast_last       (bcast_last),
    .bcast_flush      (bcast_flush),
    .cfg_level        (cfg_level),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height)
  );

  filter_partition u_partition_ne (
    .clk              (clk),
    .rst_n            (partition_reset_n[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .desc_valid       (part_desc_valid[1]),
    .desc_ready       (part_desc_ready[1]),
    .desc_data        (part_desc_data[1]),
    .res_valid        (res_valid[1]),
    .res_ready        (res_ready[1]),
    .res_data         (res_data[1]),
    .fetch_done       (fetch_done[1]),
    .bcast_valid      (bcast_valid),
    .bcast_data       (bcast_data),
    .bcast_addr_even  (bcast_addr_even),
    .bcast_addr_odd   (bcast_addr_odd),
    .bcast_write_even (bcast_write_even),
    .bcast_write_odd  (bcast_write_odd),
    .bcast_tag_level  (bcast_tag_level),
    .bcast_tag_row    (bcast_tag_row),
    .bcast_tag_column (bcast_tag_column),
    .bcast_last       (bcast_last),
    .bcast_flush      (bcast_flush),
    .cfg_level        (cfg_level),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height)
  );

  filter_partition u_partition_sw (
    .clk              (clk),
    .rst_n            (partition_reset_n[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .desc_valid       (part_desc_valid[2]),
    .desc_ready       (part_desc_ready[2]),
    .desc_data        (part_desc_data[2]),
    .res_valid        (res_valid[2]),
    .res_ready        (res_ready[2]),
    .res_data         (res_data[2]),
    .fetch_done       (fetch_done[2]),
    .bcast_valid      (bcast_valid),
    .bcast_data       (bcast_data),
    .bcast_addr_even  (bcast_addr_even),
    .bcast_addr_odd   (bcast_addr_odd),
    .bcast_write_even (bcast_write_even),
    .bcast_write_odd  (bcast_write_odd),
    .bcast_tag_level  (bcast_tag_level),
    .bcast_tag_row    (bcast_tag_row),
    .bcast_tag_column (bcast_tag_column),
    .bcast_last       (bcast_last),
    .bcast_flush      (bcast_flush),
    .cfg_level        (cfg_level),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height)
  );

  filter_partition u_partition_se (
    .clk              (clk),
    .rst_n            (partition_reset_n[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .desc_valid       (part_desc_valid[3]),
    .desc_ready       (part_desc_ready[3]),
    .desc_data        (part_desc_data[3]),
    .res_valid        (res_valid[3]),
    .res_ready        (res_ready[3]),
    .res_data         (res_data[3]),
    .fetch_done       (fetch_done[3]),
    .bcast_valid      (bcast_valid),
    .bcast_data       (bcast_data),
    .bcast_addr_even  (bcast_addr_even),
    .bcast_addr_odd   (bcast_addr_odd),
    .bcast_write_even (bcast_write_even),
    .bcast_write_odd  (bcast_write_odd),
    .bcast_tag_level  (bcast_tag_level),
    .bcast_tag_row    (bcast_tag_row),
    .bcast_tag_column (bcast_tag_column),
    .bcast_last       (bcast_last),
    .bcast_flush      (bcast_flush),
    .cfg_level        (cfg_level),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height)
  );

  // REORDER
  reorder_buffer #(
    .REORDER_DEPTH (REORDER_DEPTH)
  ) u_reorder (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .test_enable (test_enable),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data)
  );

endmodule
