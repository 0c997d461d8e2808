// Side information and context records

module plt_side (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            init_done,

  input  logic            side_valid,
  output logic            side_ready,
  input  logic [63:0]     side_data,

  output logic            header_taken,
  output logic            header_valid,
  output logic [1:0]      header_size,
  input  logic            header_accept,

  input  logic [1:0]      record_free,
  output logic [1:0]      record_loaded,
  output logic [1:0]      side_done,

  output logic            pred_write_enable,
  output logic [5:0]      pred_write_address,
  output logic [63:0]     pred_write_data,

  output logic            table_ce,
  output logic [6:0]      table_addr,
  input  logic [63:0]     table_rdata,
  output logic            table_busy,
  output logic            cost_loading,

  input  logic            record_write_half,
  input  logic            palette_write_enable,
  input  logic [4:0]      palette_write_address,
  input  logic [29:0]     palette_write_data,
  input  logic            summary_write_enable,
  input  logic [5:0]      summary_palette_size,
  input  logic [62:0]     summary_reuse,
  input  logic [5:0]      summary_updated_size,

  output logic [1:0]      record0_size,
  output logic [5:0]      record0_qp,
  output logic [11:0]     record0_lambda,
  output logic [5:0]      record0_predictor_size,
  output logic [5:0]      record0_palette_size,
  output logic [31*30-1:0] record0_palette,
  output logic [12*16-1:0] record0_bin_cost,
  output logic [62:0]     record0_reuse,
  output logic [5:0]      record0_updated_size,

  output logic [1:0]      record1_size,
  output logic [5:0]      record1_qp,
  output logic [11:0]     record1_lambda,
  output logic [5:0]      record1_predictor_size,
  output logic [5:0]      record1_palette_size,
  output logic [31*30-1:0] record1_palette,
  output logic [12*16-1:0] record1_bin_cost,
  output logic [62:0]     record1_reuse,
  output logic [5:0]      record1_updated_size
);

  logic        active;
  logic        gated_clk;

  logic [5:0]  take_index;
  logic        take_half;
  logic [5:0]  take_index_after;
  logic        take_half_after;
  logic        word_taken;
  logic        ready_held;
  logic        ready_taken;

  logic        word_valid;
  logic [5:0]  word_index;
  logic        word_half;
  logic [63:0] word_data;
  logic        word_header;
  logic        word_predictor;
  logic        word_first_predictor;
  logic        word_probability_low;
  logic        word_probability_high;

  logic [5:0]  header_qp;
  logic [11:0] header_lambda;
  logic [5:0]  header_predictor_size;

  logic [6:0]  probability [6];
  logic        cost_busy;
  logic        cost_half;
  logic [3:0]  cost_step;
  logic        cost_finish;
  logic        cost_busy_next;
  logic [11:0] lambda_single;
  logic [13:0] lambda_triple;
  logic [31:0] cost_word;
  logic [15:0] operand;

  logic        product_valid;
  logic [3:0]  product_index;
  logic [15:0] nibble_product [4];
  logic        sum_valid;
  logic [3:0]  sum_index;
  logic [11:0] sum_low;
  logic [19:0] low_pair;
  logic [19:0] sum_high;
  logic [19:0] product_top;

  logic [1:0]   record_size [2];
  logic [5:0]   record_qp [2];
  logic [11:0]  record_lambda [2];
  logic [5:0]   record_predictor_size [2];
  logic [5:0]   record_palette_size [2];
  logic [929:0] record_palette [2];
  logic [191:0] record_bin_cost [2];
  logic [62:0]  record_reuse [2];
  logic [5:0]   record_updated_size [2];

  // Gate the clock while idle
  assign active = side_valid | word_valid | cost_busy | product_valid | sum_valid | header_taken | header_accept | (side_done != 2'd0) | (ready_held != side_ready);

  plt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Count the words of the packet
  assign word_taken = side_valid & side_ready;
  assign take_index_after = take_index == 6'd34 ? 6'd0 : take_index + 6'd1;
  assign take_half_after = take_index == 6'd34 ? !take_half : take_half;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      take_index <= '0;
      take_half <= 1'b0;
    end else if (word_taken) begin
      take_index <= take_index_after;
      take_half <= take_half_after;
    end
  end

  // Offer the next word only where it can be stored
  assign cost_finish = cost_busy && cost_step == 4'd15;
  assign cost_busy_next = (cost_busy && !cost_finish) || word_probability_high;

  function automatic logic storable(input logic [5:0] index, input logic half, input logic header_free, input logic [1:0] record_open, input logic cost_open);
    if (index == 6'd0) begin
      storable = header_free;
    end else if (index <= 6'd32) begin
      storable = record_open[half];
    end else begin
      storable = cost_open;
    end
  endfunction

  assign ready_held = init_done && storable(take_index, take_half, !(header_valid && !header_accept), record_free, !cost_busy_next);
  assign ready_taken = init_done && storable(take_index_after, take_half_after, !(header_valid && !header_accept), record_free, !cost_busy_next);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      side_ready <= 1'b0;
    end else begin
      side_ready <= word_taken ? ready_taken : ready_held;
    end
  end

  // Register each word taken
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_taken;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (side_ready) begin
      word_data <= side_data;
      word_index <= take_index;
      word_half <= take_half;
    end
  end

  assign word_header = word_valid && word_index == 6'd0;
  assign word_predictor = word_valid && word_index != 6'd0 && word_index <= 6'd32;
  assign word_first_predictor = word_valid && word_index == 6'd1;
  assign word_probability_low = word_valid && word_index == 6'd33;
  assign word_probability_high = word_valid && word_index == 6'd34;

  // Hold the header for stage A, with size code 3 taken as 32x32
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      header_valid <= 1'b0;
    end else if (word_header) begin
      header_valid <= 1'b1;
    end else if (header_accept) begin
      header_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      header_taken <= 1'b0;
    end else begin
      header_taken <= word_header;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (word_header) begin
      header_size <= {word_data[1], word_data[0] & !word_data[1]};
      header_qp <= word_data[7:2];
      header_lambda <= word_data[19:8];
      header_predictor_size <= word_data[25:20];
    end
  end

  // Write the predictor words into the record's half
  assign pred_write_enable = word_predictor;
  assign pred_write_address = {word_half, word_index[4:0] - 5'd1};
  assign pred_write_data = word_data;

  // Keep the table addresses of the six contexts
  always_ff @(posedge gated_clk) begin
    if (word_probability_low) begin
      probability[0] <= word_data[14:8];
      probability[1] <= word_data[30:24];
      probability[2] <= word_data[46:40];
      probability[3] <= word_data[62:56];
    end
    if (word_probability_high) begin
      probability[4] <= word_data[14:8];
      probability[5] <= word_data[30:24];
    end
  end

  // Read a table word every other step
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cost_busy <= 1'b0;
    end else begin
      cost_busy <= cost_busy_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (word_probability_high) begin
      cost_step <= '0;
      cost_half <= word_half;
      lambda_single <= header_lambda;
      lambda_triple <= {2'd0, header_lambda} + {1'b0, header_lambda, 1'b0};
    end else if (cost_busy) begin
      cost_step <= cost_step + 4'd1;
    end
  end

  // Clamp the context index, which passes 5 only in steps without a read
  assign table_ce = cost_busy && !cost_step[0] && cost_step <= 4'd10;
  assign table_addr = probability[cost_step[3:1] > 3'd5 ? 3'd5 : cost_step[3:1]];
  assign table_busy = table_ce;
  // From the load's first table read (step 0) to its last (step 10)
  assign cost_loading = cost_busy && cost_step <= 4'd10;

  always_ff @(posedge gated_clk) begin
    if (cost_busy && cost_step[0] && cost_step <= 4'd11) begin
      cost_word <= table_rdata[31:0];
    end
  end

  // Multiply lambda by the cost of 1, then by the cost of 0
  assign operand = cost_step[0] ? cost_word[31:16] : cost_word[15:0];

  function automatic logic [13:0] multiple(input logic [1:0] digit, input logic [11:0] single, input logic [13:0] triple);
    case (digit)
      2'd0: multiple = 14'd0;
      2'd1: multiple = {2'd0, single};
      2'd2: multiple = {1'b0, single, 1'b0};
      default: multiple = triple;
    endcase
  endfunction

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      product_valid <= cost_busy && cost_step >= 4'd2 && cost_step <= 4'd13;
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    product_index <= (cost_step ^ 4'd1) - 4'd2;
    for (int n = 0; n < 4; n++) begin
      nibble_product[n] <= {2'd0, multiple(operand[4*n +: 2], lambda_single, lambda_triple)} + {multiple(operand[4*n+2 +: 2], lambda_single, lambda_triple), 2'd0};
    end
  end

  // Add the nibble products in pairs
  assign low_pair = {4'd0, nibble_product[0]} + {nibble_product[1], 4'd0};

  always_ff @(posedge gated_clk) begin
    sum_index <= product_index;
    sum_low <= low_pair[19:8];
    sum_high <= {4'd0, nibble_product[2]} + {nibble_product[3], 4'd0};
  end

  // Bits 7:0 of the product need no adder and carry nothing into bits 27:12
  assign product_top = {8'd0, sum_low} + sum_high;

  // Report the loaded record
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      side_done <= '0;
    end else begin
      side_done <= {cost_finish && cost_half, cost_finish && !cost_half};
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (rst) begin
        record_loaded[h] <= 1'b0;
      end else if (word_first_predictor && word_half == h) begin
        record_loaded[h] <= 1'b0;
      end else if (cost_finish && cost_half == h) begin
        record_loaded[h] <= 1'b1;
      end
    end
  end

  // Each record field group has its own clock gate, so that the record flops need no hold multiplexer
  for (genvar h = 0; h < 2; h++) begin : g_record
    logic         header_write;
    logic         summary_write;
    logic         header_clk;
    logic         summary_clk;
    logic [1:0]   size;
    logic [5:0]   qp;
    logic [11:0]  lambda;
    logic [5:0]   predictor_size;
    logic [5:0]   palette_size;
    logic [62:0]  reuse;
    logic [5:0]   updated_size;

    assign header_write = word_first_predictor && word_half == h;
    assign summary_write = summary_write_enable && record_write_half == h;

    plt_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_write | rst),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    // Move the header in
    always_ff @(posedge header_clk) begin
      size <= header_size;
      qp <= header_qp;
      lambda <= header_lambda;
      predictor_size <= header_predictor_size;
    end

    assign record_size[h] = size;
    assign record_qp[h] = qp;
    assign record_lambda[h] = lambda;
    assign record_predictor_size[h] = predictor_size;

    // Store the weighted bin costs
    for (genvar c = 0; c < 12; c++) begin : g_cost
      logic        cost_write;
      logic        cost_clk;
      logic [15:0] cost;

      assign cost_write = sum_valid && cost_half == h && sum_index == c;

      plt_clock_gate u_cost_gate (
        .clk         (clk),
        .enable      (cost_write | rst),
        .test_enable (scan_en),
        .gated_clk   (cost_clk)
      );

      always_ff @(posedge cost_clk) begin
        cost <= product_top[19:4];
      end

      assign record_bin_cost[h][16*c +: 16] = cost;
    end

    // Store the results of stage B
    for (genvar k = 0; k < 31; k++) begin : g_palette
      logic        palette_write;
      logic        palette_clk;
      logic [29:0] color;

      assign palette_write = palette_write_enable && record_write_half == h && palette_write_address == k;

      plt_clock_gate u_palette_gate (
        .clk         (clk),
        .enable      (palette_write | rst),
        .test_enable (scan_en),
        .gated_clk   (palette_clk)
      );

      always_ff @(posedge palette_clk) begin
        color <= palette_write_data;
      end

      assign record_palette[h][30*k +: 30] = color;
    end

    plt_clock_gate u_summary_gate (
      .clk         (clk),
      .enable      (summary_write | rst),
      .test_enable (scan_en),
      .gated_clk   (summary_clk)
    );

    always_ff @(posedge summary_clk) begin
      palette_size <= summary_palette_size;
      reuse <= summary_reuse;
      updated_size <= summary_updated_size;
    end

    assign record_palette_size[h] = palette_size;
    assign record_reuse[h] = reuse;
    assign record_updated_size[h] = updated_size;
  end

  assign record0_size = record_size[0];
  assign record0_qp = record_qp[0];
  assign record0_lambda = record_lambda[0];
  assign record0_predictor_size = record_predictor_size[0];
  assign record0_palette_size = record_palette_size[0];
  assign record0_palette = record_palette[0];
  assign record0_bin_cost = record_bin_cost[0];
  assign record0_reuse = record_reuse[0];
  assign record0_updated_size = record_updated_size[0];

  assign record1_size = record_size[1];
  assign record1_qp = record_qp[1];
  assign record1_lambda = record_lambda[1];
  assign record1_predictor_size = record_predictor_size[1];
  assign record1_palette_size = record_palette_size[1];
  assign record1_palette = record_palette[1];
  assign record1_bin_cost = record_bin_cost[1];
  assign record1_reuse = record_reuse[1];
  assign record1_updated_size = record_updated_size[1];

endmodule
