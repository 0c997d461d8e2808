// Stage D trellis lane

module plt_trellis (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,

  input  logic           start,
  input  logic           vertical,
  output logic           done,

  input  logic [1:0]     cu_size,
  input  logic [11:0]    cu_lambda,
  input  logic [5:0]     cu_palette_size,
  input  logic [12*16-1:0] cu_bin_cost,

  output logic           map_ce,
  output logic [7:0]     map_addr,
  input  logic [127:0]   map_rdata,

  output logic           bp_ce,
  output logic           bp_we,
  output logic [7:0]     bp_addr,
  output logic [31:0]    bp_wdata,

  output logic [24:0]    final_cost,
  output logic [1:0]     final_state
);

  logic gated_clk;
  logic active;
  logic constant_clk;
  logic word_clk;
  logic [1:0] settling;

  // Size
  logic [3:0] line_bits;
  logic [4:0] line_mask;
  logic [7:0] last_word;

  // Constants of the CU
  logic [15:0] first_cost [3];
  logic [16:0] new_cost [3];
  logic [16:0] copy_cost [3];
  logic [15:0] continue_cost [4];
  logic [15:0] copy_run_cost;
  logic [15:0] end_cost;
  logic [11:2] lambda;
  logic [13:3] lambda3;
  logic [14:4] lambda5;
  logic [10:0] bypass [7];
  logic [2:0]  index_length;
  logic [5:0]  index_limit;
  logic [2:0]  first_length;
  logic [5:0]  first_limit;
  logic        index_coded;
  logic [10:0] index_short;
  logic [10:0] index_long;
  logic [5:0]  short_limit;
  logic [10:0] first_short;
  logic [10:0] first_long;
  logic [5:0]  first_short_limit;
  logic [10:0] escape_bypass;
  logic [10:0] first_escape_bypass;
  logic [1:0]  palette_context;
  logic [15:0] palette_continue;
  logic [16:0] palette_copy;
  logic [15:0] palette_first;
  logic [16:0] palette_new;
  logic [17:0] copy_escape_cost;
  logic [5:0]  palette_size;

  // Fetch
  logic         read_valid;
  logic [127:0] word;
  logic         walk_valid;
  logic [9:0]   position;
  logic [9:0]   next_position;
  logic [4:0]   column;
  logic [4:0]   next_column;

  // Position stage
  logic         position_valid;
  logic [4:0]   index;
  logic [4:0]   previous_index;
  logic         equal_above;
  logic         greater_above;
  logic [11:0]  index_distortion;
  logic [12:0]  escape_cost;
  logic         position_zero;
  logic         first_line;
  logic [4:0]   position_column;
  logic [4:0]   position_next_column;
  logic         position_turn;
  logic         position_word_end;
  logic [7:0]   position_word;
  logic         position_last;

  // Run cost stage
  logic         run_valid;
  logic [17:0]  run_cost_00;
  logic [17:0]  run_cost_01;
  logic [16:0]  run_cost_0c;
  logic [17:0]  run_cost_10;
  logic [17:0]  run_cost_20_above_index;
  logic [17:0]  run_cost_20_above_escape;
  logic [11:0]  run_index_distortion;
  logic [12:0]  run_escape_cost;
  logic         run_zero;
  logic         run_first;
  logic         run_equal;
  logic [4:0]   run_column;
  logic [4:0]   run_next_column;
  logic         run_turn;
  logic         run_word_end;
  logic [7:0]   run_word;
  logic         run_last;

  // Branch cost stage
  logic         branch_valid;
  logic [13:0]  branch [4][4][2];
  logic         legal [4][4][2];
  logic [13:0]  index_after_index;
  logic [13:0]  escape_after_index;
  logic [13:0]  index_copy_0;
  logic [13:0]  escape_copy_0;
  logic [13:0]  index_after_escape;
  logic [13:0]  escape_after_escape;
  logic [13:0]  index_copy_1;
  logic [13:0]  escape_copy_1;
  logic [13:0]  index_after_copy_index;
  logic [13:0]  index_after_copy_escape;
  logic [13:0]  escape_after_copy;
  logic [13:0]  index_copy_2;
  logic [13:0]  escape_copy_2;
  logic         copy_index_legal;
  logic         copy_escape_legal;
  logic         new_index_legal;
  logic         after_p0_legal;
  logic         branch_zero;
  logic [31:0]  branch_next_column;
  logic         branch_turn;
  logic         branch_word_end;
  logic [7:0]   branch_word;
  logic         branch_last;

  // Add-compare-select loop
  logic [23:0]  path [4];
  logic         state_valid [4];
  logic [31:0]  escape_line [4];
  logic [31:0]  line_held [4];
  logic [4:0]   branch_column_index;
  logic [4:0]   loop_column_index;
  logic [31:0]  loop_column;
  logic         above_escape [4];
  logic [13:0]  step [4][4];
  logic         candidate [4][4];
  logic [23:0]  total [4][4];
  logic         not_above [4][4][4];
  logic         choose [4][4];
  logic         next_above [4];
  logic         source_above [4][2];
  logic [23:0]  path_next [4];
  logic         valid_next [4];
  logic         above_next [4];
  logic [1:0]   pointer_next [4];
  logic [7:0]   pointer;
  logic         loop_valid;
  logic         loop_word_end;
  logic [7:0]   loop_word;
  logic         loop_last;

  // Back-pointer write
  logic [23:0]  pointer_bytes;

  // End of the scan
  logic         end_valid;
  logic [23:0]  end_path;
  logic [1:0]   end_state;
  logic         end_below [4][4];
  logic         end_choose [4];

  plt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | start | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Decode the size
  always_comb begin
    case (cu_size)
      2'd0: begin
        line_bits = 4'd3;
        line_mask = 5'd7;
        last_word = 8'd15;
      end
      2'd1: begin
        line_bits = 4'd4;
        line_mask = 5'd15;
        last_word = 8'd63;
      end
      default: begin
        line_bits = 4'd5;
        line_mask = 5'd31;
        last_word = 8'd255;
      end
    endcase
  end

  // Clock the CU's constants only in the three cycles that form them
  // The record is stable from start to done, and the constants pass through
  // three register stages, so they settle by the third edge after start.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      settling <= '0;
    end else begin
      settling <= {settling[0], start};
    end
  end

  plt_clock_gate u_constant_gate (
    .clk         (clk),
    .enable      (start | (|settling) | rst),
    .test_enable (scan_en),
    .gated_clk   (constant_clk)
  );

  // Register the context costs of the CU
  always_ff @(posedge constant_clk) begin
    for (int context_index = 0; context_index < 3; context_index++) begin
      first_cost[context_index] <= cu_bin_cost[32*context_index +: 16];
      new_cost[context_index] <= {1'b0, cu_bin_cost[32*context_index +: 16]} + {1'b0, cu_bin_cost[128 +: 16]};
      copy_cost[context_index] <= {1'b0, cu_bin_cost[32*context_index +: 16]} + {1'b0, cu_bin_cost[144 +: 16]};
    end
    for (int context_index = 0; context_index < 4; context_index++) begin
      continue_cost[context_index] <= cu_bin_cost[32*context_index+16 +: 16];
    end
    copy_run_cost <= cu_bin_cost[96 +: 16];
    end_cost <= vertical ? cu_bin_cost[176 +: 16] : cu_bin_cost[160 +: 16];
    palette_size <= cu_palette_size;
  end

  // Form the bypass costs of 0 to 6 bits
  always_ff @(posedge constant_clk) begin
    lambda <= cu_lambda[11:2];
    lambda3 <= 11'(({2'b0, cu_lambda} + {1'b0, cu_lambda, 1'b0}) >> 3);
    lambda5 <= 11'(({3'b0, cu_lambda} + {1'b0, cu_lambda, 2'b0}) >> 4);
  end

`ifndef SYNTHESIS
  // Stop the simulation if the record changes under an active scan
  // The first stage of constants is taken at start, so each must still equal
  // what the record gives.
  always_ff @(posedge gated_clk) begin
    if (!rst && active && !start && (
        first_cost[0] != cu_bin_cost[0 +: 16] || first_cost[1] != cu_bin_cost[32 +: 16] ||
        first_cost[2] != cu_bin_cost[64 +: 16] ||
        continue_cost[0] != cu_bin_cost[16 +: 16] || continue_cost[1] != cu_bin_cost[48 +: 16] ||
        continue_cost[2] != cu_bin_cost[80 +: 16] || continue_cost[3] != cu_bin_cost[112 +: 16] ||
        new_cost[0] != {1'b0, cu_bin_cost[0 +: 16]} + {1'b0, cu_bin_cost[128 +: 16]} ||
        copy_cost[0] != {1'b0, cu_bin_cost[0 +: 16]} + {1'b0, cu_bin_cost[144 +: 16]} ||
        copy_run_cost != cu_bin_cost[96 +: 16] ||
        end_cost != (vertical ? cu_bin_cost[176 +: 16] : cu_bin_cost[160 +: 16]) ||
        palette_size != cu_palette_size || lambda != cu_lambda[11:2])) begin
      $fatal(1, "plt_trellis: the record changed while the scan was active");
    end
  end
`endif

  assign bypass[0] = 11'd0;
  assign bypass[1] = {3'b0, lambda[11:4]};
  assign bypass[2] = {2'b0, lambda[11:3]};
  assign bypass[3] = {1'b0, lambda3[13:4]};
  assign bypass[4] = {1'b0, lambda[11:2]};
  assign bypass[5] = lambda5[14:4];
  assign bypass[6] = lambda3[13:3];

  // Find the truncated binary code lengths for P and P + 1 symbols
  always_comb begin
    index_coded = palette_size > 6'd1;
    casez (palette_size)
      6'b?1????: index_length = 3'd4;
      6'b?01???: index_length = 3'd3;
      6'b?001??: index_length = 3'd2;
      6'b?0001?: index_length = 3'd1;
      default:   index_length = 3'd0;
    endcase
    index_limit = (6'd2 << index_length) - palette_size;
    casez (6'(palette_size + 6'd1))
      6'b1?????: first_length = 3'd5;
      6'b01????: first_length = 3'd4;
      6'b001???: first_length = 3'd3;
      6'b0001??: first_length = 3'd2;
      default:   first_length = 3'd1;
    endcase
    first_limit = 6'((7'd2 << first_length) - 7'(palette_size) - 7'd1);
  end

  // Select the bypass costs and the costs that follow from P
  always_ff @(posedge constant_clk) begin
    index_short <= index_coded ? bypass[index_length] : 11'd0;
    index_long <= index_coded ? bypass[index_length + 3'd1] : 11'd0;
    short_limit <= index_limit;
    first_short <= bypass[first_length];
    first_long <= bypass[first_length + 3'd1];
    first_short_limit <= first_limit;
    escape_bypass <= !index_coded ? 11'd0 : (palette_size - 6'd1 < index_limit) ? bypass[index_length] : bypass[index_length + 3'd1];
    first_escape_bypass <= (palette_size < first_limit) ? bypass[first_length] : bypass[first_length + 3'd1];
  end

  assign palette_context = (palette_size > 6'd2) ? 2'd2 : 2'd1;

  always_ff @(posedge constant_clk) begin
    palette_continue <= continue_cost[palette_context];
    palette_copy <= copy_cost[palette_context];
    palette_first <= first_cost[palette_context];
    palette_new <= new_cost[palette_context];
    copy_escape_cost <= {2'b0, cu_bin_cost[96 +: 16]} + 18'(escape_bypass);
  end

  // Track the unit
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (done) begin
      active <= 1'b0;
    end
  end

  // Read a map word every fourth cycle
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      map_ce <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      map_ce <= start | (walk_valid & (position[1:0] == 2'd1) & (position[9:2] != last_word));
      read_valid <= map_ce;
    end
  end

  always_ff @(posedge gated_clk) begin
    map_addr <= start ? 8'd0 : position[9:2] + 8'd1;
  end

  // Clock the map word only when a read returns
  plt_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (read_valid) begin
      word <= map_rdata;
    end
  end

  // Walk the positions one a cycle
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      walk_valid <= 1'b0;
    end else if (read_valid) begin
      walk_valid <= 1'b1;
    end else if (position == {last_word, 2'd3}) begin
      walk_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      position <= '0;
    end else if (walk_valid) begin
      position <= position + 10'd1;
    end
  end

  // Fold the serpentine line into the column
  assign next_position = position + 10'd1;
  assign column = (position[4:0] & line_mask) ^ (position[line_bits] ? line_mask : 5'd0);
  assign next_column = (next_position[4:0] & line_mask) ^ (next_position[line_bits] ? line_mask : 5'd0);

  // Unpack the position
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      position_valid <= 1'b0;
    end else begin
      position_valid <= walk_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    index <= word[32*position[1:0] +: 5];
    equal_above <= word[32*position[1:0] + 5];
    greater_above <= word[32*position[1:0] + 6];
    index_distortion <= word[32*position[1:0] + 7 +: 12];
    escape_cost <= word[32*position[1:0] + 19 +: 13];
    previous_index <= index;
    position_zero <= position == 10'd0;
    first_line <= (position >> line_bits) == 10'd0;
    position_column <= column;
    position_next_column <= next_column;
    position_turn <= (next_position[4:0] & line_mask) == 5'd0;
    position_word_end <= position[1:0] == 2'd3;
    position_word <= position[9:2];
    position_last <= position == {last_word, 2'd3};
  end

  // Price the run flags, the copy flag and the index code
  logic [1:0]  previous_context;
  logic        same_index;
  logic        above_previous;
  logic [10:0] index_bypass;
  logic [10:0] lower_bypass;
  logic [10:0] zero_bypass;
  logic [16:0] previous_new;
  logic [16:0] palette_run;

  always_comb begin
    if (previous_index == 5'd0) begin
      previous_context = 2'd0;
    end else if (previous_index < 5'd3) begin
      previous_context = 2'd1;
    end else begin
      previous_context = 2'd2;
    end
    same_index = index == previous_index;
    above_previous = index > previous_index;
    index_bypass = ({1'b0, index} < short_limit) ? index_short : index_long;
    lower_bypass = ({1'b0, index} - 6'd1 < short_limit) ? index_short : index_long;
    zero_bypass = ({1'b0, index} < first_short_limit) ? first_short : first_long;
    previous_new = first_line ? {1'b0, first_cost[previous_context]} : new_cost[previous_context];
    palette_run = first_line ? {1'b0, palette_first} : palette_new;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      run_valid <= 1'b0;
    end else begin
      run_valid <= position_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (position_zero) begin
      run_cost_00 <= 18'(zero_bypass);
    end else if (same_index) begin
      run_cost_00 <= 18'(continue_cost[previous_context]);
    end else begin
      run_cost_00 <= 18'(previous_new) + 18'(above_previous ? lower_bypass : index_bypass);
    end
    run_cost_01 <= position_zero ? 18'(first_escape_bypass) : 18'(previous_new) + 18'(escape_bypass);
    run_cost_0c <= copy_cost[previous_context];
    run_cost_10 <= 18'(palette_run) + 18'(index_bypass);
    run_cost_20_above_escape <= 18'(copy_run_cost) + 18'(index_bypass);
    run_cost_20_above_index <= 18'(copy_run_cost) + 18'(greater_above ? lower_bypass : index_bypass);
    run_index_distortion <= index_distortion;
    run_escape_cost <= escape_cost;
    run_zero <= position_zero;
    run_first <= first_line;
    run_equal <= equal_above;
    run_column <= position_column;
    run_next_column <= position_next_column;
    run_turn <= position_turn;
    run_word_end <= position_word_end;
    run_word <= position_word;
    run_last <= position_last;
  end

  // Add the distortion and saturate every branch
  function automatic logic [13:0] saturate(input logic [12:0] distortion, input logic [17:0] rate);
    logic [18:0] sum;
    sum = 19'(distortion) + 19'(rate);
    return (sum > 19'd16383) ? 14'd16383 : sum[13:0];
  endfunction

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      branch_valid <= 1'b0;
    end else begin
      branch_valid <= run_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    index_after_index <= saturate({1'b0, run_index_distortion}, run_cost_00);
    escape_after_index <= saturate(run_escape_cost, run_cost_01);
    index_copy_0 <= saturate({1'b0, run_index_distortion}, {1'b0, run_cost_0c});
    escape_copy_0 <= saturate(run_escape_cost, {1'b0, run_cost_0c});
    index_after_escape <= saturate({1'b0, run_index_distortion}, run_cost_10);
    escape_after_escape <= saturate(run_escape_cost, {2'b0, palette_continue});
    index_copy_1 <= saturate({1'b0, run_index_distortion}, {1'b0, palette_copy});
    escape_copy_1 <= saturate(run_escape_cost, {1'b0, palette_copy});
    index_after_copy_index <= saturate({1'b0, run_index_distortion}, run_cost_20_above_index);
    index_after_copy_escape <= saturate({1'b0, run_index_distortion}, run_cost_20_above_escape);
    escape_after_copy <= saturate(run_escape_cost, copy_escape_cost);
    index_copy_2 <= saturate({1'b0, run_index_distortion}, {2'b0, continue_cost[3]});
    escape_copy_2 <= saturate(run_escape_cost, {2'b0, continue_cost[3]});
  end

  // Register the legality of each branch kind
  always_ff @(posedge gated_clk) begin
    copy_index_legal <= !run_first & run_equal;
    copy_escape_legal <= !run_first;
    new_index_legal <= !run_zero & !run_equal;
    after_p0_legal <= !run_zero;
    branch_zero <= run_zero;
    branch_column_index <= run_column;
    branch_next_column <= 32'd1 << run_next_column;
    branch_turn <= run_turn;
    branch_word_end <= run_word_end;
    branch_word <= run_word;
    branch_last <= run_last;
  end

  // Lay out the branches by predecessor, state and above escape bit
  always_comb begin
    for (int above = 0; above < 2; above++) begin
      branch[0][0][above] = index_after_index;
      branch[0][1][above] = escape_after_index;
      branch[0][2][above] = index_copy_0;
      branch[0][3][above] = escape_copy_0;
      branch[1][0][above] = index_after_escape;
      branch[1][1][above] = escape_after_escape;
      branch[1][2][above] = index_copy_1;
      branch[1][3][above] = escape_copy_1;
      legal[0][0][above] = 1'b1;
      legal[0][1][above] = 1'b1;
      legal[1][0][above] = after_p0_legal;
      legal[1][1][above] = after_p0_legal;
    end
    for (int copy = 2; copy < 4; copy++) begin
      branch[copy][0][0] = index_after_copy_index;
      branch[copy][0][1] = index_after_copy_escape;
      branch[copy][1][0] = escape_after_copy;
      branch[copy][1][1] = escape_after_copy;
      branch[copy][2][0] = index_copy_2;
      branch[copy][2][1] = index_copy_2;
      branch[copy][3][0] = escape_copy_2;
      branch[copy][3][1] = escape_copy_2;
      legal[copy][0][0] = new_index_legal;
      legal[copy][0][1] = after_p0_legal;
      legal[copy][1][0] = after_p0_legal;
      legal[copy][1][1] = 1'b0;
    end
    for (int source = 0; source < 4; source++) begin
      legal[source][2][0] = copy_index_legal;
      legal[source][2][1] = 1'b0;
      legal[source][3][0] = 1'b0;
      legal[source][3][1] = copy_escape_legal;
    end
  end

  // Add each branch to its predecessor's path
  // Position 0 adds its branches to zero. State 0 is then the only
  // predecessor, so only its sum is masked, and the paths need no clearing
  // between CUs.
  always_comb begin
    for (int source = 0; source < 4; source++) begin
      for (int target = 0; target < 4; target++) begin
        step[source][target] = above_escape[source] ? branch[source][target][1] : branch[source][target][0];
        candidate[source][target] = state_valid[source] & (above_escape[source] ? legal[source][target][1] : legal[source][target][0]);
        total[source][target] = ((source == 0 && branch_zero) ? 24'd0 : path[source]) + 24'(step[source][target]);
      end
    end
  end

  // Compare every pair of candidates once, the lower state first among equals
  always_comb begin
    for (int target = 0; target < 4; target++) begin
      for (int source = 0; source < 4; source++) begin
        for (int other = 0; other < 4; other++) begin
          if (source < other) begin
            not_above[target][source][other] = sum_at_most(path[source], step[source][target], path[other], step[other][target]);
          end
        end
      end
      for (int source = 0; source < 4; source++) begin
        for (int other = 0; other < 4; other++) begin
          if (source > other) begin
            not_above[target][source][other] = !not_above[target][other][source];
          end else if (source == other) begin
            not_above[target][source][other] = 1'b1;
          end
        end
      end
    end
    for (int target = 0; target < 4; target++) begin
      for (int source = 0; source < 4; source++) begin
        choose[source][target] = candidate[source][target];
        for (int other = 0; other < 4; other++) begin
          choose[source][target] = choose[source][target] & (!candidate[other][target] | not_above[target][source][other]);
        end
      end
    end
  end

  // Compare two path sums by the sign of their difference
  // Two carry-save layers reduce the four terms to two, so only the sign's
  // carry chain follows them instead of an adder and a comparator. The ones
  // of the two negations enter at the free low bits of the carries. The
  // paths never exceed 1024 branches of 16383, so no sum wraps at 24 bits.
  function automatic logic sum_at_most(input logic [23:0] path_low, input logic [13:0] step_low, input logic [23:0] path_high, input logic [13:0] step_high);
    logic [25:0] high_path;
    logic [25:0] high_step;
    logic [25:0] inverted_path;
    logic [25:0] inverted_step;
    logic [25:0] first_sum;
    logic [25:0] first_carry;
    logic [25:0] second_sum;
    logic [25:0] second_carry;
    logic [25:0] difference;
    high_path = 26'(path_high);
    high_step = 26'(step_high);
    inverted_path = ~26'(path_low);
    inverted_step = ~26'(step_low);
    first_sum = high_path ^ high_step ^ inverted_path;
    first_carry = {(high_path[24:0] & high_step[24:0]) | (high_path[24:0] & inverted_path[24:0]) | (high_step[24:0] & inverted_path[24:0]), 1'b1};
    second_sum = first_sum ^ first_carry ^ inverted_step;
    second_carry = {(first_sum[24:0] & first_carry[24:0]) | (first_sum[24:0] & inverted_step[24:0]) | (first_carry[24:0] & inverted_step[24:0]), 1'b1};
    difference = second_sum + second_carry;
    return !difference[25];
  endfunction

  // Form the survivors' lines one position behind the loop
  // The loop selects each state's survivor by its cost and carries only the
  // survivor's above bit. Its line is formed in the next cycle from the
  // registered back-pointer, the lines held a position earlier and that
  // position's column, so the survivor select drives the costs and the above
  // bit alone. Odd states set their column and even states clear it. A state
  // without a survivor takes a cleared line, which no later position reads.
  // States 0 and 1 always have a survivor, since state 0 reaches both.
  assign loop_column = 32'd1 << loop_column_index;

  always_comb begin
    for (int target = 0; target < 4; target++) begin
      logic [31:0] held;
      held = line_held[pointer[2*target +: 2]];
      if (!state_valid[target]) begin
        escape_line[target] = '0;
      end else if (target % 2 == 1) begin
        escape_line[target] = held | loop_column;
      end else begin
        escape_line[target] = held & ~loop_column;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    loop_column_index <= branch_column_index;
    for (int target = 0; target < 4; target++) begin
      line_held[target] <= escape_line[target];
    end
  end

  // Prepare each predecessor's above bit for both kinds of state
  // A turn starts a line whose above bits are the state's own.
  always_comb begin
    for (int source = 0; source < 4; source++) begin
      next_above[source] = |(escape_line[source] & branch_next_column);
      source_above[source][0] = !branch_turn & next_above[source];
      source_above[source][1] = branch_turn | next_above[source];
    end
  end

  // Select the survivor of every state
  always_comb begin
    for (int target = 0; target < 4; target++) begin
      path_next[target] = '0;
      valid_next[target] = 1'b0;
      above_next[target] = 1'b0;
      pointer_next[target] = '0;
      for (int source = 0; source < 4; source++) begin
        path_next[target] = path_next[target] | (choose[source][target] ? total[source][target] : 24'd0);
        valid_next[target] = valid_next[target] | candidate[source][target];
        above_next[target] = above_next[target] | (choose[source][target] & source_above[source][target % 2]);
        pointer_next[target] = pointer_next[target] | (choose[source][target] ? 2'(source) : 2'd0);
      end
    end
  end

  // Register the survivors
  always_ff @(posedge gated_clk) begin
    for (int target = 0; target < 4; target++) begin
      path[target] <= path_next[target];
      above_escape[target] <= above_next[target];
      pointer[2*target +: 2] <= pointer_next[target];
    end
  end

  // States 0 and 1 are always valid. At p = 0 the legality flags leave state 0 as the only predecessor.
  assign state_valid[0] = 1'b1;
  assign state_valid[1] = 1'b1;

  always_ff @(posedge gated_clk) begin
    state_valid[2] <= valid_next[2];
    state_valid[3] <= valid_next[3];
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      loop_valid <= 1'b0;
    end else begin
      loop_valid <= branch_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    loop_word_end <= branch_word_end;
    loop_word <= branch_word;
    loop_last <= branch_valid & branch_last;
  end

  // Collect four back-pointer bytes a word
  always_ff @(posedge gated_clk) begin
    pointer_bytes <= {pointer, pointer_bytes[23:8]};
    bp_wdata <= {pointer, pointer_bytes};
    bp_addr <= loop_word;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      bp_ce <= 1'b0;
    end else begin
      bp_ce <= loop_valid & loop_word_end;
    end
  end

  assign bp_we = bp_ce;

  // Take the cheapest valid end state, the lower state first among equals
  always_comb begin
    for (int source = 0; source < 4; source++) begin
      for (int other = 0; other < 4; other++) begin
        if (other < source) begin
          end_below[source][other] = path[other] > path[source];
        end else begin
          end_below[source][other] = path[other] >= path[source];
        end
      end
    end
    for (int source = 0; source < 4; source++) begin
      end_choose[source] = state_valid[source];
      for (int other = 0; other < 4; other++) begin
        if (other != source) begin
          end_choose[source] = end_choose[source] & (!state_valid[other] | end_below[source][other]);
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (loop_last) begin
      end_path <= end_choose[0] ? path[0] : end_choose[1] ? path[1] : end_choose[2] ? path[2] : path[3];
      end_state <= end_choose[0] ? 2'd0 : end_choose[1] ? 2'd1 : end_choose[2] ? 2'd2 : 2'd3;
    end
    if (end_valid) begin
      final_cost <= {1'b0, end_path} + {9'b0, end_cost};
      final_state <= end_state;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      end_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      end_valid <= loop_last;
      done <= end_valid;
    end
  end

endmodule
