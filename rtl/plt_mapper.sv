// Stage C mapper

module plt_mapper #(
  parameter int MAP_WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             start,
  input  logic             half,
  output logic             done,

  input  logic [1:0]       cu_size,
  input  logic [5:0]       cu_qp,
  input  logic [11:0]      cu_lambda,
  input  logic [5:0]       cu_palette_size,
  input  logic [31*30-1:0] cu_palette,

  output logic             smp_ce,
  output logic             smp_we,
  output logic [7:0]       smp_addr,
  output logic [127:0]     smp_wdata,
  input  logic [127:0]     smp_rdata,

  output logic             map_h_ce,
  output logic             map_h_we,
  output logic [7:0]       map_h_addr,
  output logic [127:0]     map_h_wdata,

  output logic             map_v_ce,
  output logic             map_v_we,
  output logic [7:0]       map_v_addr,
  output logic [127:0]     map_v_wdata
);

  localparam int COLUMNS = (MAP_WIDTH > 31) ? 31 : MAP_WIDTH;
  localparam bit TWO_PASS = MAP_WIDTH < 31;
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = (COLUMNS + GROUP_SIZE - 1) / GROUP_SIZE;

  logic             gated_clk;
  logic             record_clk;
  logic             line_clk;
  logic             write_h_clk;
  logic             write_v_clk;
  logic             active;
  logic [1:0]       size_code;
  logic [31*30-1:0] palette;
  logic [5:0]       palette_size;
  logic             split;
  logic             map_levels;
  logic [9:0]       last_position;

  logic [7:0]       read_word;
  logic             reading;
  logic             sample_read;
  logic             feeding;
  logic [2:0]       slot;
  logic [2:0]       issue_slot;
  logic [2:0]       last_slot;
  logic [1:0]       feed_column;
  logic             feed_pass;
  logic [29:0]      held_samples [3];

  logic [29:0]      source_sample;
  logic [29:0]      broadcast [GROUPS];
  logic [29:0]      escape_sample;
  logic             broadcast_pass [GROUPS];
  logic             broadcast_valid;
  logic             broadcast_final;
  logic [1:0]       column_pass;
  logic [COLUMNS*12-1:0] distances;
  logic [4:0]       nearest_index;
  logic [11:0]      nearest_distance;
  logic [29:0]      levels;
  logic [12:0]      escape_cost;
  logic [4:0]       result_valid;

  logic [9:0]       level_position;
  logic [7:0]       level_row_number;
  logic [29:0]      level_row [4];
  logic             level_row_done;
  logic             level_write;
  logic             level_store;

  logic [9:0]       position;
  logic             arrival;
  logic [5:0]       tile;
  logic [1:0]       row;
  logic [1:0]       column;
  logic [4:0]       tile_index [16];
  logic [11:0]      tile_distance [16];
  logic [12:0]      tile_cost [16];
  logic [1:0]       tile_flags_h [16];
  logic [1:0]       tile_flags_v [16];
  logic [4:0]       line_index [32];
  logic [4:0]       above_h;
  logic [4:0]       above_v;
  logic             has_above_h;
  logic             has_above_v;
  logic [1:0]       flags_h;
  logic [1:0]       flags_v;
  logic [31:0]      row_position [4];
  logic [31:0]      column_position [4];
  logic             row_write;
  logic             column_write;
  logic             finishing;

  // Gate the clock while idle
  plt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | start | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (done) begin
      active <= 1'b0;
    end
  end

  // Copy the record next to the columns
  // The top selects the record by half, and that selection is too far from
  // the columns to share their cycle. The record is stable from start to
  // done, so the copy is clocked only at start and in reset.
  plt_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (start | rst),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    size_code <= cu_size;
    palette <= cu_palette;
    palette_size <= cu_palette_size;
  end

`ifndef SYNTHESIS
  // Stop the simulation if the record changes under an active mapping
  always_ff @(posedge gated_clk) begin
    if (!rst && active && !start && {cu_size, cu_palette_size, cu_palette} != {size_code, palette_size, palette}) begin
      $fatal(1, "plt_mapper: the record changed while the mapping was active");
    end
  end
`endif

  // Decode the CU size and the number of passes
  // CUs up to 16x16 store their escape levels in the horizontal half, and
  // 32x32 CUs over their own samples.
  assign map_levels = size_code != 2'd2;

  always_comb begin
    case (size_code)
      2'd0:    last_position = 10'd63;
      2'd1:    last_position = 10'd255;
      default: last_position = 10'd1023;
    endcase
  end

  if (TWO_PASS) begin : g_split
    assign split = palette_size > 6'(MAP_WIDTH);
  end else begin : g_single
    assign split = 1'b0;
  end

  assign issue_slot = split ? 3'd6 : 3'd2;
  assign last_slot = split ? 3'd7 : 3'd3;

  // Read one tile row every four samples
  // The read is issued in the last slot of the previous row, so its data
  // arrives in the first slot of the next.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sample_read <= 1'b0;
      reading <= 1'b0;
    end else if (start) begin
      sample_read <= 1'b1;
      reading <= 1'b1;
    end else if (feeding && slot == issue_slot && reading) begin
      sample_read <= 1'b1;
      reading <= read_word != last_position[9:2];
    end else begin
      sample_read <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      smp_addr <= '0;
      read_word <= 8'd1;
    end else if (feeding && slot == issue_slot && reading) begin
      smp_addr <= raster_word(size_code, read_word[7:2], read_word[1:0]);
      read_word <= read_word + 8'd1;
    end else if (level_row_done) begin
      smp_addr <= raster_word(size_code, level_position[9:4], level_position[3:2]);
    end
  end

  assign smp_ce = sample_read || level_store;
  assign smp_we = level_store;
  assign smp_wdata = {8'd0, level_row[3], level_row[2], level_row[1], level_row[0]};

  // Count the slots of the row being fed
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      feeding <= 1'b0;
    end else if (sample_read) begin
      feeding <= 1'b1;
    end else if (slot == last_slot) begin
      feeding <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sample_read) begin
      slot <= '0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  assign feed_column = split ? slot[2:1] : slot[1:0];
  assign feed_pass = split & slot[0];

  // Take one sample a cycle, or one every two cycles in two passes
  always_ff @(posedge gated_clk) begin
    if (feeding && slot == 3'd0) begin
      held_samples[0] <= smp_rdata[59:30];
      held_samples[1] <= smp_rdata[89:60];
      held_samples[2] <= smp_rdata[119:90];
    end
  end

  assign source_sample = (feed_column == 2'd0) ? smp_rdata[29:0] : held_samples[feed_column - 2'd1];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      broadcast_valid <= 1'b0;
    end else begin
      broadcast_valid <= feeding;
    end
  end

  // Broadcast the sample to each group of columns and to the escape unit
  // Each copy is kept so that synthesis does not merge the replicas.
  for (genvar group = 0; group < GROUPS; group++) begin : g_broadcast
    logic [29:0] copy;
    logic        copy_pass;

    (* keep *)
    always_ff @(posedge gated_clk) begin
      if (feeding && !feed_pass) begin
        copy <= source_sample;
      end
      copy_pass <= feed_pass;
    end

    assign broadcast[group] = copy;
    assign broadcast_pass[group] = copy_pass;
  end

  (* keep *)
  always_ff @(posedge gated_clk) begin
    if (feeding && !feed_pass) begin
      escape_sample <= source_sample;
    end
  end

  // Compare the sample with every palette entry
  for (genvar entry_number = 0; entry_number < COLUMNS; entry_number++) begin : g_column
    localparam int GROUP = entry_number / GROUP_SIZE;
    logic [29:0] entry;
    logic        entry_valid;

    if (TWO_PASS && entry_number + MAP_WIDTH < 31) begin : g_two_entries
      assign entry = broadcast_pass[GROUP] ? palette[30*(entry_number + MAP_WIDTH) +: 30] : palette[30*entry_number +: 30];
      assign entry_valid = broadcast_pass[GROUP] ? 6'(entry_number + MAP_WIDTH) < palette_size : 6'(entry_number) < palette_size;
    end else if (TWO_PASS) begin : g_first_entry
      assign entry = palette[30*entry_number +: 30];
      assign entry_valid = !broadcast_pass[GROUP] && 6'(entry_number) < palette_size;
    end else begin : g_one_entry
      assign entry = palette[30*entry_number +: 30];
      assign entry_valid = 6'(entry_number) < palette_size;
    end

    plt_map_column u_column (
      .clk         (gated_clk),
      .sample      (broadcast[GROUP]),
      .entry       (entry),
      .entry_valid (entry_valid),
      .distance    (distances[12*entry_number +: 12])
    );
  end

  always_ff @(posedge gated_clk) begin
    column_pass <= {column_pass[0], broadcast_pass[0]};
  end

  plt_map_tree #(
    .MAP_WIDTH (MAP_WIDTH)
  ) u_tree (
    .clk       (gated_clk),
    .pass      (column_pass[1]),
    .distances (distances),
    .index     (nearest_index),
    .distance  (nearest_distance)
  );

  // Price the escape of the sample
  plt_escape u_escape (
    .clk    (gated_clk),
    .qp     (cu_qp),
    .lambda (cu_lambda),
    .sample (escape_sample),
    .levels (levels),
    .cost   (escape_cost)
  );

  // Follow the last pass of each sample down the pipeline
  // Bit 0 marks the cycle of the sample's levels, bit 4 that of its results.
  assign broadcast_final = broadcast_valid && (broadcast_pass[0] || !split);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      result_valid <= '0;
    end else begin
      result_valid <= {result_valid[3:0], broadcast_final};
    end
  end

  // Collect the levels of each tile row
  always_ff @(posedge gated_clk) begin
    if (start) begin
      level_position <= '0;
    end else if (result_valid[0]) begin
      level_position <= level_position + 10'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (result_valid[0]) begin
      level_row[level_position[1:0]] <= levels;
    end
  end

  assign level_row_done = result_valid[0] && level_position[1:0] == 2'd3;

  // Write a row's levels in the cycle after its last sample's
  // The position has then moved on to the next row.
  assign level_write = result_valid[1] && level_position[1:0] == 2'd0 && map_levels;
  assign level_row_number = level_position[9:2] - 8'd1;

  // Write a 32x32 row's levels over its samples
  // The write falls in slot 2 of the next row, the one cycle in which the
  // level registers hold the whole row, and reads are issued only in a row's
  // last slot. Each word is read once, before its levels exist, so no read
  // follows their write.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      level_store <= 1'b0;
    end else begin
      level_store <= level_row_done && !map_levels;
    end
  end

`ifndef SYNTHESIS
  // Stop the simulation if a level write ever meets a sample read
  always_ff @(posedge gated_clk) begin
    if (!rst && level_store && sample_read) begin
      $fatal(1, "plt_mapper: a level write meets a sample read at word %0d", smp_addr);
    end
  end
`endif

  // Locate each result in its tile
  assign arrival = result_valid[4];
  assign tile = position[9:4];
  assign row = position[3:2];
  assign column = position[1:0];

  always_ff @(posedge gated_clk) begin
    if (start) begin
      position <= '0;
    end else if (arrival) begin
      position <= position + 10'd1;
    end
  end

  // Compare the nearest index with the above sample of each scan
  // The vertical above sample of a tile's first column is the previous
  // tile's last column, which is overwritten only after it is read.
  assign above_h = (row != 2'd0) ? tile_index[{row - 2'd1, column}] : line_index[cu_column(size_code, tile, column)];
  assign above_v = (column != 2'd0) ? tile_index[{row, column - 2'd1}] : tile_index[{row, 2'd3}];
  assign has_above_h = row != 2'd0 || tile_y(size_code, tile) != 3'd0;
  assign has_above_v = column != 2'd0 || tile_x(size_code, tile) != 3'd0;
  assign flags_h = has_above_h ? {nearest_index > above_h, nearest_index == above_h} : 2'b00;
  assign flags_v = has_above_v ? {nearest_index > above_v, nearest_index == above_v} : 2'b00;

  // Store the result and pass the bottom row to the next tile row
  // A row word is written when the row's last result arrives and a column
  // word when the tile's bottom row does, so one tile of results is enough
  // and the mapping never waits for a write.
  // Each tile slot is clocked only when its result arrives, and in reset.
  for (genvar slot_number = 0; slot_number < 16; slot_number++) begin : g_tile_slot
    logic        slot_clk;
    logic [4:0]  slot_index;
    logic [11:0] slot_distance;
    logic [12:0] slot_cost;
    logic [1:0]  slot_flags_h;
    logic [1:0]  slot_flags_v;

    plt_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((arrival && position[3:0] == 4'(slot_number)) | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (arrival && position[3:0] == 4'(slot_number)) begin
        slot_index <= nearest_index;
        slot_distance <= nearest_distance;
        slot_cost <= escape_cost;
        slot_flags_h <= flags_h;
        slot_flags_v <= flags_v;
      end
    end

    assign tile_index[slot_number] = slot_index;
    assign tile_distance[slot_number] = slot_distance;
    assign tile_cost[slot_number] = slot_cost;
    assign tile_flags_h[slot_number] = slot_flags_h;
    assign tile_flags_v[slot_number] = slot_flags_v;
  end

  plt_clock_gate u_line_gate (
    .clk         (clk),
    .enable      ((arrival && row == 2'd3) | rst),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (arrival && row == 2'd3) begin
      line_index[cu_column(size_code, tile, column)] <= nearest_index;
    end
  end

  // Assemble the map words of the completed row and column
  // The incoming result completes both, so it is taken directly.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      row_position[k] = {tile_cost[{row, 2'(k)}], tile_distance[{row, 2'(k)}], tile_flags_h[{row, 2'(k)}], tile_index[{row, 2'(k)}]};
      column_position[k] = {tile_cost[{2'(k), column}], tile_distance[{2'(k), column}], tile_flags_v[{2'(k), column}], tile_index[{2'(k), column}]};
    end
    row_position[3] = {escape_cost, nearest_distance, flags_h, nearest_index};
    column_position[3] = {escape_cost, nearest_distance, flags_v, nearest_index};
  end

  assign row_write = arrival && column == 2'd3;
  assign column_write = arrival && row == 2'd3;

  // Write the horizontal map half
  // A row's level word leads its row word by three cycles, and words of each
  // kind are four or eight cycles apart, so the two never fall in the same
  // cycle.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      map_h_ce <= 1'b0;
    end else begin
      map_h_ce <= level_write || row_write;
    end
  end

  // Clock the write registers of each half only when they take a word
  plt_clock_gate u_write_h_gate (
    .clk         (clk),
    .enable      (level_write | row_write | rst),
    .test_enable (scan_en),
    .gated_clk   (write_h_clk)
  );

  plt_clock_gate u_write_v_gate (
    .clk         (clk),
    .enable      (column_write | rst),
    .test_enable (scan_en),
    .gated_clk   (write_v_clk)
  );

  always_ff @(posedge write_h_clk) begin
    if (level_write) begin
      map_h_addr <= 8'd128 | raster_word(size_code, level_row_number[7:2], level_row_number[1:0]);
      map_h_wdata <= {2'b00, level_row[3], 2'b00, level_row[2], 2'b00, level_row[1], 2'b00, level_row[0]};
    end else if (row_write) begin
      map_h_addr <= row_word(size_code, tile, row);
      if (row[0]) begin
        map_h_wdata <= {row_position[0], row_position[1], row_position[2], row_position[3]};
      end else begin
        map_h_wdata <= {row_position[3], row_position[2], row_position[1], row_position[0]};
      end
    end
  end

  assign map_h_we = map_h_ce;

  // Write the vertical map half
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      map_v_ce <= 1'b0;
    end else begin
      map_v_ce <= column_write;
    end
  end

  always_ff @(posedge write_v_clk) begin
    if (column_write) begin
      map_v_addr <= column_word(size_code, tile, column);
      if (column[0]) begin
        map_v_wdata <= {column_position[0], column_position[1], column_position[2], column_position[3]};
      end else begin
        map_v_wdata <= {column_position[3], column_position[2], column_position[1], column_position[0]};
      end
    end
  end

  assign map_v_we = map_v_ce;

  // Signal done once the last words are written
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      finishing <= 1'b0;
      done <= 1'b0;
    end else begin
      finishing <= arrival && position == last_position;
      done <= finishing;
    end
  end

  // Tile coordinates in the CU
  function automatic logic [2:0] tile_x(input logic [1:0] size, input logic [5:0] index);
    case (size)
      2'd0:    return {2'b00, index[0]};
      2'd1:    return {1'b0, index[1:0]};
      default: return index[2:0];
    endcase
  endfunction

  function automatic logic [2:0] tile_y(input logic [1:0] size, input logic [5:0] index);
    case (size)
      2'd0:    return {2'b00, index[1]};
      2'd1:    return {1'b0, index[3:2]};
      default: return index[5:3];
    endcase
  endfunction

  function automatic logic [4:0] cu_column(input logic [1:0] size, input logic [5:0] index, input logic [1:0] offset);
    return {tile_x(size, index), offset};
  endfunction

  // Word of a tile row in raster order
  function automatic logic [7:0] raster_word(input logic [1:0] size, input logic [5:0] index, input logic [1:0] offset);
    case (size)
      2'd0:    return {4'b0000, index[1], offset, index[0]};
      2'd1:    return {2'b00, index[3:2], offset, index[1:0]};
      default: return {index[5:3], offset, index[2:0]};
    endcase
  endfunction

  // Word of a tile row in the horizontal scan, reversed on odd rows
  function automatic logic [7:0] row_word(input logic [1:0] size, input logic [5:0] index, input logic [1:0] offset);
    logic [5:0] mirrored;
    mirrored = offset[0] ? ~index : index;
    case (size)
      2'd0:    return {4'b0000, index[1], offset, mirrored[0]};
      2'd1:    return {2'b00, index[3:2], offset, mirrored[1:0]};
      default: return {index[5:3], offset, mirrored[2:0]};
    endcase
  endfunction

  // Word of a tile column in the vertical scan, reversed on odd columns
  function automatic logic [7:0] column_word(input logic [1:0] size, input logic [5:0] index, input logic [1:0] offset);
    logic [5:0] mirrored;
    mirrored = offset[0] ? ~index : index;
    case (size)
      2'd0:    return {4'b0000, index[0], offset, mirrored[1]};
      2'd1:    return {2'b00, index[1:0], offset, mirrored[3:2]};
      default: return {index[2:0], offset, mirrored[5:3]};
    endcase
  endfunction

endmodule
