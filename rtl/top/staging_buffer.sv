// Staging of the fill stream in two ping-pong macro pairs and the broadcast read sequencer.
module staging_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             fill_valid,
  output logic             fill_ready,
  input  logic [127:0]     fill_data,

  input  logic [3:0]       cfg_level,

  input  logic             tile_push,
  input  logic [5:0]       tile_slot,          // slot of the row that the tile writes (the first row of a pair)
  input  logic             tile_pair,
  input  logic             tile_upper,         // single row that is the tile's second row
  output logic             credit_available,

  output logic [5:0]       query_slot,
  output logic             query_pair,
  input  logic             query_clear,
  input  logic [8:0]       query_row_high,
  input  logic [5:0]       query_column_high,

  output logic             promote_valid,
  output logic [5:0]       promote_slot,
  output logic             promote_pair,

  output logic             read_valid,
  output logic             read_pair,
  output logic [2:0]       read_quad,
  output logic [3:0]       read_level,
  output logic [11:0]      read_first_row,
  output logic [7:0]       read_column,
  output logic             read_write_even,
  output logic             read_write_odd,
  output logic [3:0][63:0] macro_data,

  output logic             empty
);

  // STREAM INPUT
  // The ready output is formed from registers only, so a single register stage meets the port
  // budget without a spill entry. It stays low from reset until the first clock after release.
  logic         stream_valid;
  logic         stream_accept;
  logic         stream_load;
  logic [127:0] stream_data;
  logic         stream_clk;
  logic         running;

  assign fill_ready = running & (!stream_valid | stream_accept);
  assign stream_load = fill_valid & fill_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      stream_valid <= 1'b0;
    end else begin
      running <= 1'b1;
      stream_valid <= stream_load | (stream_valid & !stream_accept);
    end
  end

  clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (stream_load),
    .test_enable (test_enable),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    stream_data <= fill_data;
  end

  // STREAM WRITE POSITION
  logic [5:0] write_tile;
  logic [2:0] write_beat;
  logic       tile_complete;

  assign tile_complete = stream_accept && write_beat == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_tile <= 6'd0;
      write_beat <= 3'd0;
    end else if (stream_accept) begin
      write_beat <= write_beat + 1'b1;
      if (write_beat == 3'd7) begin
        write_tile <= write_tile + 1'b1;
      end
    end
  end

  // TILE RECORDS
  // A record is written one cycle after its request, which keeps the generator's search off
  // the 64 record enables. The tile itself arrives many cycles later.
  logic [63:0][7:0] record;
  logic [5:0]       request_tile;
  logic [5:0]       head_tile;
  logic [7:0]       head_record;
  logic             push_delayed;
  logic [7:0]       push_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_delayed <= 1'b0;
      request_tile <= 6'd0;
    end else begin
      push_delayed <= tile_push;
      if (push_delayed) begin
        request_tile <= request_tile + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    push_record <= {tile_upper, tile_pair, tile_slot};
  end

  for (genvar row = 0; row < 64; row++) begin : g_record
    logic       row_clk;
    logic [7:0] value;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (push_delayed && request_tile == 6'(row)),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= push_record;
    end

    assign record[row] = value;
  end

  // The head record is read into a register. It lags head_tile by one cycle, which is never
  // seen, because the next broadcast cannot start within 8 cycles of the last one and a record
  // is written long before its tile has arrived.
  always_ff @(posedge clk) begin
    head_record <= record[head_tile];
  end

  assign query_slot = head_record[5:0];
  assign query_pair = head_record[6];

  // Request fields of the head tile, read from the directory tag one cycle behind the head
  // record. The tag was written at the reservation and holds until this tile is broadcast.
  // The first row is formed after the tag's register, so that the directory's tag multiplexer
  // ends at a register; the head record it takes has held for many cycles when a broadcast
  // starts.
  logic [11:0] written_row;
  logic [3:0]  head_level;
  logic [8:0]  head_row_high;
  logic [11:0] head_first_row;
  logic [7:0]  head_column;

  // The clear flag is registered too. A slot with a tile pending can only lose holders of its
  // current tile, so a flag that was set one cycle ago still holds.
  logic head_clear;

  always_ff @(posedge clk) begin
    head_clear <= query_clear;
    head_level <= query_slot[5] == cfg_level[0] ? cfg_level : cfg_level + 1'b1;
    head_row_high <= query_row_high;
    head_column <= {query_column_high, query_slot[1:0]};
  end

  assign written_row = {head_row_high, query_slot[4:2]};
  assign head_first_row = head_record[7] ? written_row - 1'b1 : written_row;

  // BROADCAST SEQUENCER
  logic        active;
  logic [5:0]  read_tile;
  logic [2:0]  quad;
  logic        start;
  logic        finish;
  logic [6:0]  staged_count;                    // complete tiles not yet started
  logic [6:0]  used_count;                      // requested tiles not yet read out
  logic [5:0]  tile_slot_active;
  logic        tile_pair_active;
  logic        tile_clk;

  assign finish = active && quad == 3'd7;
  // The broadcast may start in the cycle that writes the tile's last beat, because its first
  // read reaches the macro one cycle later and needs only the first beat of the second row.
  assign start = (!active || quad == 3'd7) && (staged_count != 7'd0 || tile_complete) && head_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      quad <= 3'd0;
      read_tile <= 6'd0;
      head_tile <= 6'd0;
      staged_count <= 7'd0;
      used_count <= 7'd0;
    end else begin
      if (start) begin
        active <= 1'b1;
        quad <= 3'd0;
        read_tile <= head_tile;
        head_tile <= head_tile + 1'b1;
      end else if (active) begin
        quad <= quad + 1'b1;
        if (quad == 3'd7) begin
          active <= 1'b0;
        end
      end
      staged_count <= staged_count + 7'(tile_complete) - 7'(start);
      used_count <= used_count + 7'(tile_push) - 7'(finish);
    end
  end

  clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_slot_active <= query_slot;
    tile_pair_active <= query_pair;
    read_level <= head_level;
    read_first_row <= head_first_row;
    read_column <= head_column;
    read_write_even <= query_pair | !query_slot[2];
    read_write_odd <= query_pair | query_slot[2];
  end

  assign credit_available = used_count != 7'd64;
  assign empty = used_count == 7'd0 && !active;

  // PROMOTION AT THE FIRST QUAD
  assign promote_valid = active && quad == 3'd0;
  assign promote_slot = tile_slot_active;
  assign promote_pair = tile_pair_active;

  assign read_valid = active;
  assign read_pair = read_tile[0];
  assign read_quad = quad;

  // MACRO ACCESS
  // A broadcast read of a pair takes the macros for that cycle and the stream beat waits.
  logic        stream_row;
  logic [63:0] stream_word_low;
  logic [63:0] stream_word_high;

  assign stream_accept = stream_valid && !(active && read_tile[0] == write_tile[0]);
  assign stream_row = write_beat[2];
  assign stream_word_low = stream_row ? stream_data[127:64] : stream_data[63:0];
  assign stream_word_high = stream_row ? stream_data[63:0] : stream_data[127:64];

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic read_here;
    logic write_here;

    assign read_here = active && read_tile[0] == 1'(pair);
    assign write_here = stream_accept && write_tile[0] == 1'(pair);

    for (genvar half = 0; half < 2; half++) begin : g_macro
      localparam int INDEX = 2 * pair + half;

      logic [7:0]  address;
      logic [63:0] read_data;

      assign address = read_here ? {read_tile[5:1], quad} : {write_tile[5:1], write_beat[1:0], stream_row ^ 1'(half)};
      assign macro_data[INDEX] = read_data;

      staging_memory u_memory (
        .clk          (clk),
        .enable       (read_here | write_here),
        .write_enable (write_here),
        .address      (address),
        .write_data   (half == 0 ? stream_word_low : stream_word_high),
        .read_data    (read_data)
      );
    end
  end

endmodule
