// Stages E and F traceback and result

module plt_traceback (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic           start,
  input  logic           half,
  output logic           done_traceback,
  output logic           done_emit,
  output logic           winner_vertical,

  input  logic [24:0]    final_cost_h,
  input  logic [1:0]     final_state_h,
  input  logic [24:0]    final_cost_v,
  input  logic [1:0]     final_state_v,

  input  logic [1:0]     cu_size,
  input  logic [5:0]     cu_predictor_size,
  input  logic [5:0]     cu_palette_size,
  input  logic [31*30-1:0] cu_palette,
  input  logic [62:0]    cu_reuse,
  input  logic [5:0]     cu_updated_size,

  output logic           bp_h_ce,
  output logic [7:0]     bp_h_addr,
  input  logic [31:0]    bp_h_rdata,

  output logic           bp_v_ce,
  output logic [7:0]     bp_v_addr,
  input  logic [31:0]    bp_v_rdata,

  output logic           map_h_ce,
  output logic           map_h_we,
  output logic [7:0]     map_h_addr,
  output logic [127:0]   map_h_wdata,
  input  logic [127:0]   map_h_rdata,

  output logic           map_v_ce,
  output logic           map_v_we,
  output logic [7:0]     map_v_addr,
  output logic [127:0]   map_v_wdata,
  input  logic [127:0]   map_v_rdata,

  output logic           smp_ce,
  output logic [7:0]     smp_addr,
  input  logic [127:0]   smp_rdata,

  output logic           pred_read_enable,
  output logic [5:0]     pred_read_address,
  input  logic [63:0]    pred_read_data,

  output logic           res_valid,
  input  logic           res_ready,
  output logic           res_last,
  output logic [63:0]    res_data
);

  localparam int OUT_DEPTH = 4;
  localparam int ENTRY_DEPTH = 16;
  localparam int RUN_DEPTH = 4;

  typedef enum logic [2:0] {
    HEADER,
    REUSE,
    PALETTE,
    UPDATED,
    RUNS,
    LEVELS,
    FINISHED
  } part_t;

  logic gated_clk;
  logic active;
  logic emitting;

  // CU
  logic [1:0]   size;
  logic [3:0]   line_bits;
  logic [2:0]   group_mask;
  logic [7:0]   last_word;
  logic [6:0]   last_run_word;
  logic [5:0]   palette_size;
  logic [5:0]   predictor_size;
  logic [5:0]   updated_size;
  logic [24:0]  cost_h;
  logic [24:0]  cost_v;
  logic [1:0]   end_state_h;
  logic [1:0]   end_state_v;
  logic         choosing;
  logic [10:0]  escape_count;

  // Back-pointer read
  logic         trace_read;
  logic [7:0]   trace_address;
  logic         trace_return;
  logic         trace_return_last;
  logic [7:0]   trace_return_word;
  logic         trace_valid;
  logic         trace_last;
  logic [7:0]   trace_word;
  logic [31:0]  pointer_word;
  logic [1:0]   trace_state;
  logic [1:0]   state [4];

  // Traced state write and escape flags
  logic         flag_valid;
  logic         flag_last;
  logic [4:0]   flag_line;
  logic [2:0]   flag_group;
  logic [3:0]   flag_escape;
  logic [2:0]   flag_add;
  logic [31:0]  row_enable;
  logic [31:0]  column_enable;
  logic         flag_write;
  logic [31:0]  escape_flag [32];
  logic         trace_end;

  // Packet words
  part_t        part;
  logic [8:0]   part_index;
  logic [10:0]  entries_left;
  logic         first_from_queue;
  logic         second_from_queue;
  logic [1:0]   entries_needed;
  logic [4:0]   pair_index;
  logic [6:0]   run_word_index;
  logic [2:0]   out_reserved;
  logic         issue;
  logic         issue_last;
  logic         pop_entries;
  logic         pop_run;
  logic         w1_valid;
  part_t        w1_part;
  logic [4:0]   w1_index;
  logic [63:0]  w1_data;
  logic         w1_last;
  logic         w2_valid;
  logic [63:0]  w2_data;
  logic         w2_last;
  logic [64:0]  out_word [OUT_DEPTH];
  logic [2:0]   out_count;
  logic         out_pop;
  logic [63:0]  port_word;
  logic         port_last;
  logic         port_valid;
  logic [64:0]  spare_word;
  logic         spare_valid;

  // Entry queue of predictor entries and escape levels
  logic [29:0]  entry [ENTRY_DEPTH];
  logic [3:0]   entry_head;
  logic [4:0]   entry_count;
  logic [4:0]   entry_reserved;
  logic [2:0]   entry_claim;
  logic [1:0]   entry_pop;
  logic [3:0]   push_valid;
  logic [29:0]  push_value [4];
  logic [2:0]   push_rank [4];
  logic [2:0]   push_count;

  // Fetch of the predictor entries that were not reused
  logic         fetching;
  logic [4:0]   fetch_index;
  logic [5:0]   fetch_claimed;
  logic         fetch_last;
  logic         predictor_claim;
  logic [1:0]   predictor_valid;
  logic [1:0]   predictor_capped;
  logic [2:0]   predictor_count;
  logic         half_held;
  logic [1:0]   predictor_read_valid;
  logic         predictor_return;
  logic [1:0]   predictor_return_valid;
  logic [959:0] palette_padded;
  logic [63:0]  reuse_left;

  // Run fetch
  logic         run_fetching;
  logic [6:0]   run_fetch_word;
  logic         run_fetch_half;
  logic         run_issue;
  logic         run_read;
  logic         run_read_half;
  logic         run_return;
  logic         run_return_half;
  logic         run_pick_valid;
  logic         run_pick_half;
  logic [4:0]   run_index [4];
  logic [1:0]   run_state [4];
  logic [31:0]  run_low;
  logic [31:0]  run_bytes;
  logic [63:0]  run_queue [RUN_DEPTH];
  logic [1:0]   run_head;
  logic [2:0]   run_count;
  logic [2:0]   run_reserved;

  // Escape level fetch
  logic         level_scanning;
  logic [7:0]   level_group;
  logic         level_next_valid;
  logic [7:0]   level_next_group;
  logic [3:0]   level_next_flags;
  logic [2:0]   level_next_count;
  logic         level_advance;
  logic         level_read;
  logic [7:0]   level_read_group;
  logic [3:0]   level_lookup;
  logic         level_pending;
  logic [10:0]  level_left;
  logic         level_last_claim;
  logic         level_reading;
  logic [3:0]   level_read_flags;
  logic         level_return;
  logic [3:0]   level_return_flags;

  plt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | start | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Decode the size
  always_comb begin
    case (size)
      2'd0: begin
        line_bits = 4'd3;
        group_mask = 3'd1;
        last_word = 8'd15;
        last_run_word = 7'd7;
      end
      2'd1: begin
        line_bits = 4'd4;
        group_mask = 3'd3;
        last_word = 8'd63;
        last_run_word = 7'd31;
      end
      default: begin
        line_bits = 4'd5;
        group_mask = 3'd7;
        last_word = 8'd255;
        last_run_word = 7'd127;
      end
    endcase
  end

  // Track the unit
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      active <= 1'b0;
      emitting <= 1'b0;
      done_traceback <= 1'b0;
      done_emit <= 1'b0;
    end else begin
      done_traceback <= trace_end;
      done_emit <= res_valid & res_ready & res_last;
      if (start) begin
        active <= 1'b1;
      end else if (done_emit) begin
        active <= 1'b0;
      end
      if (trace_end) begin
        emitting <= 1'b1;
      end else if (done_emit) begin
        emitting <= 1'b0;
      end
    end
  end

  // Hold the lane results and the CU's sizes
  always_ff @(posedge gated_clk) begin
    if (start) begin
      cost_h <= final_cost_h;
      cost_v <= final_cost_v;
      end_state_h <= final_state_h;
      end_state_v <= final_state_v;
      size <= cu_size;
      palette_size <= cu_palette_size;
      predictor_size <= cu_predictor_size;
      updated_size <= cu_updated_size;
    end
  end

  // Take the winning scan, the vertical one only if cheaper
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      choosing <= 1'b0;
    end else begin
      choosing <= start;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (choosing) begin
      winner_vertical <= cost_v < cost_h;
    end
  end

  // Read the winner's back-pointers from the last word down
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      trace_read <= 1'b0;
      bp_h_ce <= 1'b0;
      bp_v_ce <= 1'b0;
    end else if (choosing) begin
      trace_read <= 1'b1;
      bp_h_ce <= !(cost_v < cost_h);
      bp_v_ce <= cost_v < cost_h;
    end else if (trace_address == 8'd0) begin
      trace_read <= 1'b0;
      bp_h_ce <= 1'b0;
      bp_v_ce <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (choosing) begin
      trace_address <= last_word;
    end else begin
      trace_address <= trace_address - 8'd1;
    end
  end

  assign bp_h_addr = trace_address;
  assign bp_v_addr = trace_address;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      trace_return <= 1'b0;
      trace_valid <= 1'b0;
    end else begin
      trace_return <= trace_read;
      trace_valid <= trace_return;
    end
  end

  always_ff @(posedge gated_clk) begin
    trace_return_last <= trace_address == 8'd0;
    trace_return_word <= trace_address;
    trace_last <= trace_return_last;
    trace_word <= trace_return_word;
    pointer_word <= winner_vertical ? bp_v_rdata : bp_h_rdata;
  end

  // Follow the pointers through the four positions of the word
  always_comb begin
    state[3] = trace_state;
    state[2] = pointer_word[24 + 2*state[3] +: 2];
    state[1] = pointer_word[16 + 2*state[2] +: 2];
    state[0] = pointer_word[8 + 2*state[1] +: 2];
  end

  always_ff @(posedge gated_clk) begin
    if (choosing) begin
      trace_state <= (cost_v < cost_h) ? end_state_v : end_state_h;
    end else if (trace_valid) begin
      trace_state <= pointer_word[2*state[0] +: 2];
    end
  end

  // Place the escapes of a word by line and group of four along the line
  logic [4:0] word_line;
  logic [2:0] word_group;
  logic       word_reversed;

  assign word_line = 5'({trace_word, 2'b0} >> line_bits);
  assign word_reversed = word_line[0];
  assign word_group = word_reversed ? ((group_mask - trace_word[2:0]) & group_mask) : (trace_word[2:0] & group_mask);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      flag_valid <= 1'b0;
    end else begin
      flag_valid <= trace_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    flag_last <= trace_valid & trace_last;
    flag_line <= word_line;
    flag_group <= word_group;
    for (int offset = 0; offset < 4; offset++) begin
      flag_escape[offset] <= word_reversed ? state[3 - offset][0] : state[offset][0];
    end
    flag_add <= 3'(state[0][0]) + 3'(state[1][0]) + 3'(state[2][0]) + 3'(state[3][0]);
  end

  // Write the traced states into the losing scan's map
  logic [127:0] traced_word;

  always_comb begin
    traced_word = '0;
    for (int offset = 0; offset < 4; offset++) begin
      traced_word[32*offset +: 2] = state[offset];
    end
  end

  // Select the rows and columns that a word's escapes hit
  logic [31:0] line_hot;
  logic [31:0] group_hot;

  always_comb begin
    line_hot = 32'd1 << flag_line;
    for (int along = 0; along < 32; along++) begin
      group_hot[along] = (flag_group == 3'(along / 4)) & flag_escape[along % 4];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      flag_write <= 1'b0;
      trace_end <= 1'b0;
    end else begin
      flag_write <= flag_valid;
      trace_end <= flag_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    row_enable <= winner_vertical ? group_hot : line_hot;
    column_enable <= winner_vertical ? line_hot : group_hot;
    if (start) begin
      escape_count <= '0;
    end else if (flag_valid) begin
      escape_count <= escape_count + 11'(flag_add);
    end
  end

  // Set the escape flags in raster rows and columns
  // Each row is clocked only when it is cleared or written, and in reset.
  for (genvar row = 0; row < 32; row++) begin : g_flag_row
    logic        row_clk;
    logic [31:0] flags;

    plt_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (start | rst | (flag_write & row_enable[row])),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (start) begin
        flags <= '0;
      end else if (flag_write & row_enable[row]) begin
        flags <= flags | column_enable;
      end
    end

    assign escape_flag[row] = flags;
  end

  // Drive the map ports from the traced state writes and the emit reads
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      map_h_ce <= 1'b0;
      map_h_we <= 1'b0;
      map_v_ce <= 1'b0;
      map_v_we <= 1'b0;
      smp_ce <= 1'b0;
    end else begin
      map_h_ce <= (trace_valid & winner_vertical) | run_issue | (level_read & !size[1]);
      map_h_we <= trace_valid & winner_vertical;
      map_v_ce <= (trace_valid & !winner_vertical) | run_issue;
      map_v_we <= trace_valid & !winner_vertical;
      smp_ce <= level_read & size[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (trace_valid) begin
      map_h_addr <= trace_word;
    end else if (run_issue) begin
      map_h_addr <= {run_fetch_word, run_fetch_half};
    end else begin
      map_h_addr <= {1'b1, level_read_group[6:0]};
    end
    map_v_addr <= trace_valid ? trace_word : {run_fetch_word, run_fetch_half};
    map_h_wdata <= traced_word;
    map_v_wdata <= traced_word;
    smp_addr <= level_read_group;
  end

  // Order the packet words
  assign pair_index = part_index[4:0];
  assign run_word_index = part_index[6:0];

  always_comb begin
    if (part == UPDATED) begin
      first_from_queue = ({pair_index, 1'b0} >= palette_size) & ({pair_index, 1'b0} < updated_size);
      second_from_queue = ({pair_index, 1'b1} >= palette_size) & ({pair_index, 1'b1} < updated_size);
    end else if (part == LEVELS) begin
      first_from_queue = entries_left != 11'd0;
      second_from_queue = entries_left > 11'd1;
    end else begin
      first_from_queue = 1'b0;
      second_from_queue = 1'b0;
    end
    entries_needed = 2'(first_from_queue) + 2'(second_from_queue);
    case (part)
      HEADER, REUSE, PALETTE: begin
        issue = emitting & (out_reserved != 3'(OUT_DEPTH));
      end
      UPDATED, LEVELS: begin
        issue = emitting & (out_reserved != 3'(OUT_DEPTH)) & (entry_count >= 5'(entries_needed));
      end
      RUNS: begin
        issue = emitting & (out_reserved != 3'(OUT_DEPTH)) & (run_count != 3'd0);
      end
      default: begin
        issue = 1'b0;
      end
    endcase
    pop_entries = issue & ((part == UPDATED) | (part == LEVELS));
    pop_run = issue & (part == RUNS);
    entry_pop = pop_entries ? entries_needed : 2'd0;
    issue_last = ((part == RUNS) & (run_word_index == last_run_word) & (escape_count == 11'd0)) | ((part == LEVELS) & (entries_left <= 11'd2));
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      part <= FINISHED;
    end else if (trace_end) begin
      part <= HEADER;
    end else if (issue) begin
      if (part == HEADER) begin
        part <= REUSE;
      end else if (part == REUSE) begin
        part <= PALETTE;
      end else if (part == PALETTE & pair_index == 5'd15) begin
        part <= UPDATED;
      end else if (part == UPDATED & pair_index == 5'd31) begin
        part <= RUNS;
      end else if (issue_last) begin
        part <= FINISHED;
      end else if (part == RUNS & run_word_index == last_run_word) begin
        part <= LEVELS;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (trace_end) begin
      part_index <= '0;
    end else if (issue) begin
      if ((part == HEADER) | (part == REUSE) | (part == PALETTE & part_index[3:0] == 4'd15) | (part == UPDATED & part_index[4:0] == 5'd31)) begin
        part_index <= '0;
      end else begin
        part_index <= part_index + 9'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (part == RUNS) begin
      entries_left <= escape_count;
    end else if (pop_entries) begin
      entries_left <= entries_left - 11'(entries_needed);
    end
  end

  // Take each word's content
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else begin
      w1_valid <= issue;
      w2_valid <= w1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    w1_part <= part;
    w1_index <= part_index[4:0];
    w1_last <= issue_last;
    case (part)
      HEADER: w1_data <= {14'd0, updated_size, escape_count, winner_vertical ? cost_v : cost_h, size, palette_size[4:0], winner_vertical};
      REUSE: w1_data <= {1'b0, cu_reuse};
      RUNS: w1_data <= run_queue[run_head];
      default: begin
        w1_data[31:0] <= first_from_queue ? {2'b0, entry[entry_head]} : 32'd0;
        w1_data[63:32] <= !second_from_queue ? 32'd0 : first_from_queue ? {2'b0, entry[entry_head + 4'd1]} : {2'b0, entry[entry_head]};
      end
    endcase
  end

  // Mask the reuse flags and the palette
  logic [62:0] reuse_mask;
  logic [59:0] palette_pair;

  assign palette_padded = {30'd0, cu_palette};
  assign palette_pair = palette_padded[60*w1_index[3:0] +: 60];

  always_comb begin
    for (int entry_index = 0; entry_index < 63; entry_index++) begin
      reuse_mask[entry_index] = 6'(entry_index) < predictor_size;
    end
  end

  always_ff @(posedge gated_clk) begin
    w2_last <= w1_last;
    case (w1_part)
      REUSE: begin
        w2_data <= {1'b0, w1_data[62:0] & reuse_mask};
      end
      PALETTE, UPDATED: begin
        w2_data[31:0] <= ({w1_index, 1'b0} < palette_size) ? {2'b0, palette_pair[29:0]} : w1_data[31:0];
        w2_data[63:32] <= ({w1_index, 1'b1} < palette_size) ? {2'b0, palette_pair[59:30]} : w1_data[63:32];
      end
      LEVELS: begin
        w2_data <= w1_data;
      end
      default: begin
        w2_data <= w1_data;
      end
    endcase
  end

  // Queue the result words, the head always in the first slot
  // The head moves on to the output whenever the spare word is free.
  assign out_pop = (out_count != 3'd0) & !spare_valid;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      out_count <= '0;
      out_reserved <= '0;
    end else begin
      out_count <= out_count + 3'(w2_valid) - 3'(out_pop);
      out_reserved <= out_reserved + 3'(issue) - 3'(out_pop);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int slot = 0; slot < OUT_DEPTH; slot++) begin
      if (out_pop) begin
        if (w2_valid & (3'(slot) == out_count - 3'd1)) begin
          out_word[slot] <= {w2_last, w2_data};
        end else if (slot < OUT_DEPTH - 1) begin
          out_word[slot] <= out_word[slot + 1];
        end
      end else if (w2_valid & (3'(slot) == out_count)) begin
        out_word[slot] <= {w2_last, w2_data};
      end
    end
  end

  // Drive the port from its own word, with a spare behind it
  // The input delay of res_ready leaves room only for an enable, so it
  // reaches just the port word, the last flag and the two valid flags. A word
  // that arrives while the port word waits goes to the spare, and the queue
  // stops until the spare has moved on. The last flag is reset and set only
  // with a word, so that res_last is 0 after reset and whenever res_valid is
  // low, and still comes straight from a flop.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_last <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      port_valid <= spare_valid | out_pop | (port_valid & !res_ready);
      spare_valid <= port_valid & !res_ready & (spare_valid | out_pop);
      if (res_ready | !port_valid) begin
        port_last <= (spare_valid | out_pop) & (spare_valid ? spare_word[64] : out_word[0][64]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_pop) begin
      spare_word <= out_word[0];
    end
    if (res_ready | !port_valid) begin
      port_word <= spare_valid ? spare_word[63:0] : out_word[0][63:0];
    end
  end

  assign res_valid = port_valid;
  assign res_data = port_word;
  assign res_last = port_last;

  // Fetch the predictor entries that were not reused, up to Q entries after the palette
  always_ff @(posedge gated_clk) begin
    if (trace_end) begin
      reuse_left <= {1'b1, cu_reuse | ~reuse_mask};
    end else if (predictor_claim) begin
      reuse_left <= {2'b11, reuse_left[63:2]};
    end
  end

  assign predictor_valid = ~reuse_left[1:0];
  assign predictor_capped[0] = predictor_valid[0] & (fetch_claimed != updated_size);
  assign predictor_capped[1] = predictor_valid[1] & (fetch_claimed + 6'(predictor_capped[0]) != updated_size);
  assign predictor_count = 3'(predictor_capped[0]) + 3'(predictor_capped[1]);
  assign predictor_claim = fetching & (entry_reserved <= 5'(ENTRY_DEPTH - 2));
  assign fetch_last = ({fetch_index, 1'b0} + 6'd2 >= predictor_size) | (fetch_index == 5'd31) | (fetch_claimed + 6'(predictor_count) == updated_size);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fetching <= 1'b0;
    end else if (trace_end) begin
      fetching <= 1'b1;
    end else if (predictor_claim & fetch_last) begin
      fetching <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (trace_end) begin
      fetch_index <= '0;
      fetch_claimed <= palette_size;
    end else if (predictor_claim) begin
      fetch_index <= fetch_index + 5'd1;
      fetch_claimed <= fetch_claimed + 6'(predictor_count);
    end
  end

  // Emit has priority on the predictor's read port, so the read is never refused.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pred_read_enable <= 1'b0;
      predictor_return <= 1'b0;
    end else begin
      pred_read_enable <= predictor_claim & (predictor_capped != 2'b00);
      predictor_return <= pred_read_enable;
    end
  end

  always_ff @(posedge gated_clk) begin
    pred_read_address <= {half_held, fetch_index};
    predictor_read_valid <= predictor_capped;
    predictor_return_valid <= predictor_read_valid;
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      half_held <= half;
    end
  end

  // Fetch the traced states and index values, eight positions in two reads
  assign run_issue = run_fetching & (run_fetch_half | (run_reserved != 3'(RUN_DEPTH)));

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      run_fetching <= 1'b0;
    end else if (trace_end) begin
      run_fetching <= 1'b1;
    end else if (run_issue & run_fetch_half & (run_fetch_word == last_run_word)) begin
      run_fetching <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (trace_end) begin
      run_fetch_word <= '0;
      run_fetch_half <= 1'b0;
    end else if (run_issue) begin
      run_fetch_half <= !run_fetch_half;
      if (run_fetch_half) begin
        run_fetch_word <= run_fetch_word + 7'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      run_read <= 1'b0;
      run_return <= 1'b0;
      run_pick_valid <= 1'b0;
    end else begin
      run_read <= run_issue;
      run_return <= run_read;
      run_pick_valid <= run_return;
    end
  end

  always_ff @(posedge gated_clk) begin
    run_read_half <= run_fetch_half;
    run_return_half <= run_read_half;
    run_pick_half <= run_return_half;
    for (int offset = 0; offset < 4; offset++) begin
      run_index[offset] <= winner_vertical ? map_v_rdata[32*offset +: 5] : map_h_rdata[32*offset +: 5];
      run_state[offset] <= winner_vertical ? map_h_rdata[32*offset +: 2] : map_v_rdata[32*offset +: 2];
    end
  end

  for (genvar offset = 0; offset < 4; offset++) begin : g_run_byte
    assign run_bytes[8*offset +: 8] = {1'b0, run_state[offset][0] ? palette_size[4:0] : run_index[offset], run_state[offset]};
  end

  always_ff @(posedge gated_clk) begin
    if (run_pick_valid & !run_pick_half) begin
      run_low <= run_bytes;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      run_count <= '0;
      run_reserved <= '0;
      run_head <= 2'd0;
    end else begin
      run_count <= run_count + 3'(run_pick_valid & run_pick_half) - 3'(pop_run);
      run_reserved <= run_reserved + 3'(run_issue & !run_fetch_half) - 3'(pop_run);
      run_head <= run_head + 2'(pop_run);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (run_pick_valid & run_pick_half) begin
      run_queue[run_head + run_count[1:0]] <= {run_bytes, run_low};
    end
  end

  // Scan the escape flags in raster order, four samples a group
  assign level_lookup = escape_flag[5'({level_group, 2'b0} >> line_bits)][4*(level_group[2:0] & group_mask) +: 4];
  assign level_advance = level_next_valid & ((level_next_flags == 4'd0) | (entry_reserved + 5'(level_next_count) <= 5'(ENTRY_DEPTH)));
  assign level_read = level_advance & (level_next_flags != 4'd0);
  assign level_read_group = level_next_group;

  // Stop the scan at the last escape, so that none of it runs past the end of the packet.
  assign level_last_claim = level_read & (level_left == 11'(level_next_count));

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      level_pending <= 1'b0;
      level_scanning <= 1'b0;
      level_next_valid <= 1'b0;
    end else begin
      if (trace_end) begin
        level_pending <= 1'b1;
      end else if (level_pending & (part == RUNS) & !fetching & (size[1] | !run_fetching)) begin
        level_pending <= 1'b0;
        level_scanning <= escape_count != 11'd0;
      end else if (level_last_claim) begin
        level_scanning <= 1'b0;
      end else if (level_scanning & (!level_next_valid | level_advance) & (level_group == last_word)) begin
        level_scanning <= 1'b0;
      end
      if (level_last_claim) begin
        level_next_valid <= 1'b0;
      end else if (level_scanning & (!level_next_valid | level_advance)) begin
        level_next_valid <= 1'b1;
      end else if (level_advance) begin
        level_next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (level_pending) begin
      level_left <= escape_count;
    end else if (level_read) begin
      level_left <= level_left - 11'(level_next_count);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (trace_end) begin
      level_group <= '0;
    end else if (level_scanning & (!level_next_valid | level_advance)) begin
      level_group <= level_group + 8'd1;
      level_next_group <= level_group;
      level_next_flags <= level_lookup;
      level_next_count <= 3'(level_lookup[0]) + 3'(level_lookup[1]) + 3'(level_lookup[2]) + 3'(level_lookup[3]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      level_reading <= 1'b0;
      level_return <= 1'b0;
    end else begin
      level_reading <= level_read;
      level_return <= level_reading;
    end
  end

  always_ff @(posedge gated_clk) begin
    level_read_flags <= level_next_flags;
    level_return_flags <= level_read_flags;
  end

  // Load the entries to queue from the predictor or a level group
  assign entry_claim = predictor_claim ? predictor_count : level_read ? level_next_count : 3'd0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      push_valid <= '0;
    end else if (predictor_return) begin
      push_valid <= {2'b00, predictor_return_valid};
    end else if (level_return) begin
      push_valid <= level_return_flags;
    end else begin
      push_valid <= '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int offset = 0; offset < 4; offset++) begin
      if (predictor_return) begin
        push_value[offset] <= (offset < 2) ? pred_read_data[32*offset +: 30] : 30'd0;
      end else if (size[1]) begin
        push_value[offset] <= smp_rdata[30*offset +: 30];
      end else begin
        push_value[offset] <= map_h_rdata[32*offset +: 30];
      end
    end
  end

  // Write the valid entries in order behind the queue's tail
  assign push_rank[0] = 3'd0;
  assign push_rank[1] = 3'(push_valid[0]);
  assign push_rank[2] = 3'(push_valid[0]) + 3'(push_valid[1]);
  assign push_rank[3] = 3'(push_valid[0]) + 3'(push_valid[1]) + 3'(push_valid[2]);
  assign push_count = push_rank[3] + 3'(push_valid[3]);

  // Each entry is clocked only when a push writes it, and in reset.
  for (genvar slot = 0; slot < ENTRY_DEPTH; slot++) begin : g_entry
    logic [3:0]  writes;
    logic        entry_clk;
    logic [29:0] value;

    for (genvar offset = 0; offset < 4; offset++) begin : g_offset
      assign writes[offset] = push_valid[offset] & (4'(slot) == 4'(entry_head + 4'(entry_count) + 4'(push_rank[offset])));
    end

    plt_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((|writes) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      for (int offset = 0; offset < 4; offset++) begin
        if (writes[offset]) begin
          value <= push_value[offset];
        end
      end
    end

    assign entry[slot] = value;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      entry_head <= '0;
      entry_count <= '0;
      entry_reserved <= '0;
    end else begin
      entry_head <= entry_head + 4'(entry_pop);
      entry_count <= entry_count + 5'(push_count) - 5'(entry_pop);
      entry_reserved <= entry_reserved + 5'(entry_claim) - 5'(entry_pop);
    end
  end

endmodule
