// Palette search engine top level

module plt_search #(
  parameter int MAP_WIDTH = 32
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [127:0] smp_data,

  input  logic         side_valid,
  output logic         side_ready,
  input  logic [63:0]  side_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic         res_last,
  output logic [63:0]  res_data,

  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         mbist_mode,
  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Resets and port gating
  logic core_reset;
  logic ring_reset;
  logic init_done;
  logic ports_closed;
  logic unit_smp_ready;
  logic unit_side_ready;
  logic unit_res_valid;
  logic result_done;

  // Scheduler
  logic       header_valid;
  logic [1:0] header_size;
  logic [1:0] record_free;
  logic [1:0] record_done;
  logic       in_flight;
  // Stage A and the record flags of the scheduler cover these
  /* verilator lint_off UNUSEDSIGNAL */
  logic       header_taken;
  logic [1:0] record_loaded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       ingest_start;
  logic       select_start;
  logic       mapper_start;
  logic       trellis_start;
  logic       traceback_start;
  logic       ingest_half;
  logic       select_half;
  logic       mapper_half;
  logic       trellis_half;
  logic       traceback_half;
  logic       ingest_done;
  logic       hist_done;
  logic       select_done;
  logic       mapper_done;
  logic       lane_h_done;
  logic       lane_v_done;
  logic       traceback_done;
  logic       emit_done;

  // Context records of both halves
  logic [1:0]     record_size [2];
  logic [5:0]     record_qp [2];
  logic [11:0]    record_lambda [2];
  logic [5:0]     record_predictor_size [2];
  logic [5:0]     record_palette_size [2];
  logic [929:0]   record_palette [2];
  logic [191:0]   record_bin_cost [2];
  logic [62:0]    record_reuse [2];
  logic [5:0]     record_updated_size [2];

  // Stage B record writes
  logic        record_write_half;
  logic        palette_write_enable;
  logic [4:0]  palette_write_address;
  logic [29:0] palette_write_data;
  logic        summary_write_enable;
  logic [5:0]  summary_palette_size;
  logic [62:0] summary_reuse;
  logic [5:0]  summary_updated_size;

  // Sample stream from ingest to histogram
  logic        sample_valid;
  logic [29:0] sample_color;
  logic        sample_last;

  // Trellis results
  logic [24:0] lane_h_final_cost;
  logic [1:0]  lane_h_final_state;
  logic [24:0] lane_v_final_cost;
  logic [1:0]  lane_v_final_state;
  // The top selects map halves by the traceback unit's own accesses
  /* verilator lint_off UNUSEDSIGNAL */
  logic        winner_vertical;
  /* verilator lint_on UNUSEDSIGNAL */

  // Unit memory ports
  logic         ingest_smp_ce;
  logic         ingest_smp_we;
  logic [7:0]   ingest_smp_addr;
  logic [127:0] ingest_smp_wdata;
  logic         hist_read_enable;
  logic [6:0]   hist_read_address;
  logic [63:0]  hist_read_data;
  logic         hist_write_enable;
  logic [6:0]   hist_write_address;
  logic [63:0]  hist_write_data;
  logic         select_hist_read_enable;
  logic [6:0]   select_hist_read_address;
  logic [63:0]  select_hist_read_data;
  logic         select_hist_write_enable;
  logic [6:0]   select_hist_write_address;
  logic [63:0]  select_hist_write_data;
  logic         select_pred_read_enable;
  logic [5:0]   select_pred_read_address;
  logic         select_pred_grant;
  logic         side_pred_write_enable;
  logic [5:0]   side_pred_write_address;
  logic [63:0]  side_pred_write_data;
  logic         side_table_ce;
  logic [6:0]   side_table_addr;
  logic         side_table_busy;
  logic         side_cost_loading;
  logic         mapper_smp_ce;
  logic         mapper_smp_we;
  logic [7:0]   mapper_smp_addr;
  logic [127:0] mapper_smp_wdata;
  logic [127:0] mapper_smp_rdata;
  logic         mapper_map_h_ce;
  logic         mapper_map_h_we;
  logic [7:0]   mapper_map_h_addr;
  logic [127:0] mapper_map_h_wdata;
  logic         mapper_map_v_ce;
  logic         mapper_map_v_we;
  logic [7:0]   mapper_map_v_addr;
  logic [127:0] mapper_map_v_wdata;
  logic         lane_h_map_ce;
  logic [7:0]   lane_h_map_addr;
  logic [127:0] lane_h_map_rdata;
  logic         lane_h_bp_ce;
  logic         lane_h_bp_we;
  logic [7:0]   lane_h_bp_addr;
  logic [31:0]  lane_h_bp_wdata;
  logic         lane_v_map_ce;
  logic [7:0]   lane_v_map_addr;
  logic [127:0] lane_v_map_rdata;
  logic         lane_v_bp_ce;
  logic         lane_v_bp_we;
  logic [7:0]   lane_v_bp_addr;
  logic [31:0]  lane_v_bp_wdata;
  logic         traceback_bp_h_ce;
  logic [7:0]   traceback_bp_h_addr;
  logic         traceback_bp_v_ce;
  logic [7:0]   traceback_bp_v_addr;
  logic         traceback_map_h_ce;
  logic         traceback_map_h_we;
  logic [7:0]   traceback_map_h_addr;
  logic [127:0] traceback_map_h_wdata;
  logic [127:0] traceback_map_h_rdata;
  logic         traceback_map_v_ce;
  logic         traceback_map_v_we;
  logic [7:0]   traceback_map_v_addr;
  logic [127:0] traceback_map_v_wdata;
  logic [127:0] traceback_map_v_rdata;
  logic         traceback_smp_ce;
  logic [7:0]   traceback_smp_addr;
  logic [127:0] traceback_smp_rdata;
  logic         traceback_pred_read_enable;
  logic [5:0]   traceback_pred_read_address;
  logic         regs_table_ce;
  logic         regs_table_we;
  logic [6:0]   regs_table_addr;
  logic [63:0]  regs_table_wdata;
  logic         regs_table_grant;

  // Macro functional ports
  logic [1:0]   smp_ce;
  logic [1:0]   smp_we;
  logic [7:0]   smp_addr [2];
  logic [127:0] smp_wdata [2];
  logic [127:0] smp_rdata [2];
  logic [1:0]   map_h_ce;
  logic [1:0]   map_h_we;
  logic [7:0]   map_h_addr [2];
  logic [127:0] map_h_wdata [2];
  logic [127:0] map_h_rdata [2];
  logic [1:0]   map_v_ce;
  logic [1:0]   map_v_we;
  logic [7:0]   map_v_addr [2];
  logic [127:0] map_v_wdata [2];
  logic [127:0] map_v_rdata [2];
  logic         bp_h_ce;
  logic         bp_h_we;
  logic [7:0]   bp_h_addr;
  logic [31:0]  bp_h_rdata;
  logic         bp_v_ce;
  logic         bp_v_we;
  logic [7:0]   bp_v_addr;
  logic [31:0]  bp_v_rdata;
  logic [1:0]   hist_rf_read_enable;
  logic [6:0]   hist_rf_read_address [2];
  logic [63:0]  hist_rf_read_data [2];
  logic [1:0]   hist_rf_write_enable;
  logic [6:0]   hist_rf_write_address [2];
  logic [63:0]  hist_rf_write_data [2];
  logic         pred_read_enable;
  logic [5:0]   pred_read_address;
  logic [63:0]  pred_read_data;
  logic         bincost_ce;
  logic         bincost_we;
  logic [6:0]   bincost_addr;
  logic [63:0]  bincost_rdata;

  // Register ring crossing
  logic        request;
  logic        request_write;
  logic [6:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] reply_data;
  logic        reply_unmapped;

  // Memory BIST
  logic         bist_start;
  logic         bist_done;
  logic         bist_fail;
  logic [11:0]  bist_fail_mask;
  logic         bist_smp_ram0_ce;
  logic         bist_smp_ram0_we;
  logic [7:0]   bist_smp_ram0_addr;
  logic [127:0] bist_smp_ram0_wdata;
  logic [127:0] bist_smp_ram0_rdata;
  logic         bist_smp_ram1_ce;
  logic         bist_smp_ram1_we;
  logic [7:0]   bist_smp_ram1_addr;
  logic [127:0] bist_smp_ram1_wdata;
  logic [127:0] bist_smp_ram1_rdata;
  logic         bist_map_h0_ce;
  logic         bist_map_h0_we;
  logic [7:0]   bist_map_h0_addr;
  logic [127:0] bist_map_h0_wdata;
  logic [127:0] bist_map_h0_rdata;
  logic         bist_map_h1_ce;
  logic         bist_map_h1_we;
  logic [7:0]   bist_map_h1_addr;
  logic [127:0] bist_map_h1_wdata;
  logic [127:0] bist_map_h1_rdata;
  logic         bist_map_v0_ce;
  logic         bist_map_v0_we;
  logic [7:0]   bist_map_v0_addr;
  logic [127:0] bist_map_v0_wdata;
  logic [127:0] bist_map_v0_rdata;
  logic         bist_map_v1_ce;
  logic         bist_map_v1_we;
  logic [7:0]   bist_map_v1_addr;
  logic [127:0] bist_map_v1_wdata;
  logic [127:0] bist_map_v1_rdata;
  logic         bist_bp_h_ce;
  logic         bist_bp_h_we;
  logic [7:0]   bist_bp_h_addr;
  logic [31:0]  bist_bp_h_wdata;
  logic [31:0]  bist_bp_h_rdata;
  logic         bist_bp_v_ce;
  logic         bist_bp_v_we;
  logic [7:0]   bist_bp_v_addr;
  logic [31:0]  bist_bp_v_wdata;
  logic [31:0]  bist_bp_v_rdata;
  logic         bist_hist_rf0_read_enable;
  logic [6:0]   bist_hist_rf0_read_address;
  logic [63:0]  bist_hist_rf0_read_data;
  logic         bist_hist_rf0_write_enable;
  logic [6:0]   bist_hist_rf0_write_address;
  logic [63:0]  bist_hist_rf0_write_data;
  logic         bist_hist_rf1_read_enable;
  logic [6:0]   bist_hist_rf1_read_address;
  logic [63:0]  bist_hist_rf1_read_data;
  logic         bist_hist_rf1_write_enable;
  logic [6:0]   bist_hist_rf1_write_address;
  logic [63:0]  bist_hist_rf1_write_data;
  logic         bist_pred_rf_read_enable;
  logic [5:0]   bist_pred_rf_read_address;
  logic [63:0]  bist_pred_rf_read_data;
  logic         bist_pred_rf_write_enable;
  logic [5:0]   bist_pred_rf_write_address;
  logic [63:0]  bist_pred_rf_write_data;
  logic         bist_bincost_ram_ce;
  logic         bist_bincost_ram_we;
  logic [6:0]   bist_bincost_ram_addr;
  logic [63:0]  bist_bincost_ram_wdata;
  logic [63:0]  bist_bincost_ram_rdata;

  // Synchronize the resets
  plt_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_reset)
  );

  plt_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst       (ring_reset)
  );

  // Close the data ports in reset, in BIST mode and while the histograms clear.
  // The reset term is taken from the synchronizer output, not from a flop behind
  // it, so that the ports close in the cycle in which the units enter reset.
  assign ports_closed = core_reset || mbist_mode || !init_done;

  assign smp_ready = unit_smp_ready && !ports_closed;
  assign side_ready = unit_side_ready && !ports_closed;
  assign res_valid = unit_res_valid && !ports_closed;

  // Count a CU as its last result word is taken
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      result_done <= 1'b0;
    end else begin
      result_done <= res_valid && res_ready && res_last;
    end
  end

  assign scan_out = '0;

  // Schedule the stages
  plt_schedule u_schedule (
    .clk             (core_clk),
    .rst             (core_reset),
    .header_valid    (header_valid),
    .header_large    (header_size[1]),
    .record_done     (record_done),
    .record_free     (record_free),
    .ingest_done     (ingest_done),
    .hist_done       (hist_done),
    .select_done     (select_done),
    .mapper_done     (mapper_done),
    .lane_h_done     (lane_h_done),
    .lane_v_done     (lane_v_done),
    .traceback_done  (traceback_done),
    .emit_done       (emit_done),
    .ingest_start    (ingest_start),
    .select_start    (select_start),
    .mapper_start    (mapper_start),
    .trellis_start   (trellis_start),
    .traceback_start (traceback_start),
    .ingest_half     (ingest_half),
    .select_half     (select_half),
    .mapper_half     (mapper_half),
    .trellis_half    (trellis_half),
    .traceback_half  (traceback_half),
    .in_flight       (in_flight)
  );

  // Front end
  plt_side u_side (
    .clk                    (core_clk),
    .rst                    (core_reset),
    .scan_en                (scan_en),
    .init_done              (init_done),
    .side_valid             (side_valid && !ports_closed),
    .side_ready             (unit_side_ready),
    .side_data              (side_data),
    .header_taken           (header_taken),
    .header_valid           (header_valid),
    .header_size            (header_size),
    .header_accept          (ingest_start),
    .record_free            (record_free),
    .record_loaded          (record_loaded),
    .side_done              (record_done),
    .pred_write_enable      (side_pred_write_enable),
    .pred_write_address     (side_pred_write_address),
    .pred_write_data        (side_pred_write_data),
    .table_ce               (side_table_ce),
    .table_addr             (side_table_addr),
    .table_rdata            (bincost_rdata),
    .table_busy             (side_table_busy),
    .cost_loading           (side_cost_loading),
    .record_write_half      (record_write_half),
    .palette_write_enable   (palette_write_enable),
    .palette_write_address  (palette_write_address),
    .palette_write_data     (palette_write_data),
    .summary_write_enable   (summary_write_enable),
    .summary_palette_size   (summary_palette_size),
    .summary_reuse          (summary_reuse),
    .summary_updated_size   (summary_updated_size),
    .record0_size           (record_size[0]),
    .record0_qp             (record_qp[0]),
    .record0_lambda         (record_lambda[0]),
    .record0_predictor_size (record_predictor_size[0]),
    .record0_palette_size   (record_palette_size[0]),
    .record0_palette        (record_palette[0]),
    .record0_bin_cost       (record_bin_cost[0]),
    .record0_reuse          (record_reuse[0]),
    .record0_updated_size   (record_updated_size[0]),
    .record1_size           (record_size[1]),
    .record1_qp             (record_qp[1]),
    .record1_lambda         (record_lambda[1]),
    .record1_predictor_size (record_predictor_size[1]),
    .record1_palette_size   (record_palette_size[1]),
    .record1_palette        (record_palette[1]),
    .record1_bin_cost       (record_bin_cost[1]),
    .record1_reuse          (record_reuse[1]),
    .record1_updated_size   (record_updated_size[1])
  );

  plt_ingest u_ingest (
    .clk          (core_clk),
    .rst          (core_reset),
    .scan_en      (scan_en),
    .start        (ingest_start),
    .done         (ingest_done),
    .header_size  (header_size),
    .smp_valid    (smp_valid && !ports_closed),
    .smp_ready    (unit_smp_ready),
    .smp_data     (smp_data),
    .smp_ce       (ingest_smp_ce),
    .smp_we       (ingest_smp_we),
    .smp_addr     (ingest_smp_addr),
    .smp_wdata    (ingest_smp_wdata),
    .sample_valid (sample_valid),
    .sample_color (sample_color),
    .sample_last  (sample_last)
  );

  plt_hist u_hist (
    .clk                (core_clk),
    .rst                (core_reset),
    .scan_en            (scan_en),
    .sample_valid       (sample_valid),
    .sample_color       (sample_color),
    .sample_last        (sample_last),
    .done               (hist_done),
    .init_done          (init_done),
    .hist_read_enable   (hist_read_enable),
    .hist_read_address  (hist_read_address),
    .hist_read_data     (hist_read_data),
    .hist_write_enable  (hist_write_enable),
    .hist_write_address (hist_write_address),
    .hist_write_data    (hist_write_data)
  );

  plt_select u_select (
    .clk                   (core_clk),
    .rst                   (core_reset),
    .scan_en               (scan_en),
    .start                 (select_start),
    .half                  (select_half),
    .done                  (select_done),
    .cu_predictor_size     (record_predictor_size[select_half]),
    .hist_read_enable      (select_hist_read_enable),
    .hist_read_address     (select_hist_read_address),
    .hist_read_data        (select_hist_read_data),
    .hist_write_enable     (select_hist_write_enable),
    .hist_write_address    (select_hist_write_address),
    .hist_write_data       (select_hist_write_data),
    .pred_read_enable      (select_pred_read_enable),
    .pred_read_address     (select_pred_read_address),
    .pred_read_data        (pred_read_data),
    .pred_grant            (select_pred_grant),
    .record_write_half     (record_write_half),
    .palette_write_enable  (palette_write_enable),
    .palette_write_address (palette_write_address),
    .palette_write_data    (palette_write_data),
    .summary_write_enable  (summary_write_enable),
    .summary_palette_size  (summary_palette_size),
    .summary_reuse         (summary_reuse),
    .summary_updated_size  (summary_updated_size)
  );

  // Mapping, trellis and traceback
  plt_mapper #(
    .MAP_WIDTH (MAP_WIDTH)
  ) u_mapper (
    .clk             (core_clk),
    .rst             (core_reset),
    .scan_en         (scan_en),
    .start           (mapper_start),
    .half            (mapper_half),
    .done            (mapper_done),
    .cu_size         (record_size[mapper_half]),
    .cu_qp           (record_qp[mapper_half]),
    .cu_lambda       (record_lambda[mapper_half]),
    .cu_palette_size (record_palette_size[mapper_half]),
    .cu_palette      (record_palette[mapper_half]),
    .smp_ce          (mapper_smp_ce),
    .smp_we          (mapper_smp_we),
    .smp_addr        (mapper_smp_addr),
    .smp_wdata       (mapper_smp_wdata),
    .smp_rdata       (mapper_smp_rdata),
    .map_h_ce        (mapper_map_h_ce),
    .map_h_we        (mapper_map_h_we),
    .map_h_addr      (mapper_map_h_addr),
    .map_h_wdata     (mapper_map_h_wdata),
    .map_v_ce        (mapper_map_v_ce),
    .map_v_we        (mapper_map_v_we),
    .map_v_addr      (mapper_map_v_addr),
    .map_v_wdata     (mapper_map_v_wdata)
  );

  plt_trellis u_lane_h (
    .clk             (core_clk),
    .rst             (core_reset),
    .scan_en         (scan_en),
    .start           (trellis_start),
    .vertical        (1'b0),
    .done            (lane_h_done),
    .cu_size         (record_size[trellis_half]),
    .cu_lambda       (record_lambda[trellis_half]),
    .cu_palette_size (record_palette_size[trellis_half]),
    .cu_bin_cost     (record_bin_cost[trellis_half]),
    .map_ce          (lane_h_map_ce),
    .map_addr        (lane_h_map_addr),
    .map_rdata       (lane_h_map_rdata),
    .bp_ce           (lane_h_bp_ce),
    .bp_we           (lane_h_bp_we),
    .bp_addr         (lane_h_bp_addr),
    .bp_wdata        (lane_h_bp_wdata),
    .final_cost      (lane_h_final_cost),
    .final_state     (lane_h_final_state)
  );

  plt_trellis u_lane_v (
    .clk             (core_clk),
    .rst             (core_reset),
    .scan_en         (scan_en),
    .start           (trellis_start),
    .vertical        (1'b1),
    .done            (lane_v_done),
    .cu_size         (record_size[trellis_half]),
    .cu_lambda       (record_lambda[trellis_half]),
    .cu_palette_size (record_palette_size[trellis_half]),
    .cu_bin_cost     (record_bin_cost[trellis_half]),
    .map_ce          (lane_v_map_ce),
    .map_addr        (lane_v_map_addr),
    .map_rdata       (lane_v_map_rdata),
    .bp_ce           (lane_v_bp_ce),
    .bp_we           (lane_v_bp_we),
    .bp_addr         (lane_v_bp_addr),
    .bp_wdata        (lane_v_bp_wdata),
    .final_cost      (lane_v_final_cost),
    .final_state     (lane_v_final_state)
  );

  plt_traceback u_traceback (
    .clk               (core_clk),
    .rst               (core_reset),
    .scan_en           (scan_en),
    .start             (traceback_start),
    .half              (traceback_half),
    .done_traceback    (traceback_done),
    .done_emit         (emit_done),
    .winner_vertical   (winner_vertical),
    .final_cost_h      (lane_h_final_cost),
    .final_state_h     (lane_h_final_state),
    .final_cost_v      (lane_v_final_cost),
    .final_state_v     (lane_v_final_state),
    .cu_size           (record_size[traceback_half]),
    .cu_predictor_size (record_predictor_size[traceback_half]),
    .cu_palette_size   (record_palette_size[traceback_half]),
    .cu_palette        (record_palette[traceback_half]),
    .cu_reuse          (record_reuse[traceback_half]),
    .cu_updated_size   (record_updated_size[traceback_half]),
    .bp_h_ce           (traceback_bp_h_ce),
    .bp_h_addr         (traceback_bp_h_addr),
    .bp_h_rdata        (bp_h_rdata),
    .bp_v_ce           (traceback_bp_v_ce),
    .bp_v_addr         (traceback_bp_v_addr),
    .bp_v_rdata        (bp_v_rdata),
    .map_h_ce          (traceback_map_h_ce),
    .map_h_we          (traceback_map_h_we),
    .map_h_addr        (traceback_map_h_addr),
    .map_h_wdata       (traceback_map_h_wdata),
    .map_h_rdata       (traceback_map_h_rdata),
    .map_v_ce          (traceback_map_v_ce),
    .map_v_we          (traceback_map_v_we),
    .map_v_addr        (traceback_map_v_addr),
    .map_v_wdata       (traceback_map_v_wdata),
    .map_v_rdata       (traceback_map_v_rdata),
    .smp_ce            (traceback_smp_ce),
    .smp_addr          (traceback_smp_addr),
    .smp_rdata         (traceback_smp_rdata),
    .pred_read_enable  (traceback_pred_read_enable),
    .pred_read_address (traceback_pred_read_address),
    .pred_read_data    (pred_read_data),
    .res_valid         (unit_res_valid),
    .res_ready         (res_ready && !ports_closed),
    .res_last          (res_last),
    .res_data          (res_data)
  );

  // Route the sample halves, written by ingest in A and by the mapper in C
  // Ingest takes a half only once the mapper has released it, so the write
  // data is selected by the mapper's access alone.
  for (genvar h = 0; h < 2; h++) begin : g_sample
    logic ingest_access;
    logic mapper_access;
    logic traceback_access;

    assign ingest_access = ingest_smp_ce && ingest_half == 1'(h);
    assign mapper_access = mapper_smp_ce && mapper_half == 1'(h);
    assign traceback_access = traceback_smp_ce && traceback_half == 1'(h);

    assign smp_ce[h] = ingest_access || mapper_access || traceback_access;
    assign smp_we[h] = (ingest_access && ingest_smp_we) || (mapper_access && mapper_smp_we);
    assign smp_addr[h] = ({8{ingest_access}} & ingest_smp_addr) | ({8{mapper_access}} & mapper_smp_addr) | ({8{traceback_access}} & traceback_smp_addr);
    assign smp_wdata[h] = mapper_access ? mapper_smp_wdata : ingest_smp_wdata;
  end

  assign mapper_smp_rdata = smp_rdata[mapper_half];
  assign traceback_smp_rdata = smp_rdata[traceback_half];

  // Route the horizontal and vertical map halves
  for (genvar h = 0; h < 2; h++) begin : g_map
    logic mapper_access_h;
    logic lane_access_h;
    logic traceback_access_h;
    logic mapper_access_v;
    logic lane_access_v;
    logic traceback_access_v;

    assign mapper_access_h = mapper_map_h_ce && mapper_half == 1'(h);
    assign lane_access_h = lane_h_map_ce && trellis_half == 1'(h);
    assign traceback_access_h = traceback_map_h_ce && traceback_half == 1'(h);

    assign map_h_ce[h] = mapper_access_h || lane_access_h || traceback_access_h;
    assign map_h_we[h] = (mapper_access_h && mapper_map_h_we) || (traceback_access_h && traceback_map_h_we);
    assign map_h_addr[h] = ({8{mapper_access_h}} & mapper_map_h_addr) | ({8{lane_access_h}} & lane_h_map_addr) | ({8{traceback_access_h}} & traceback_map_h_addr);
    assign map_h_wdata[h] = mapper_access_h ? mapper_map_h_wdata : traceback_map_h_wdata;

    assign mapper_access_v = mapper_map_v_ce && mapper_half == 1'(h);
    assign lane_access_v = lane_v_map_ce && trellis_half == 1'(h);
    assign traceback_access_v = traceback_map_v_ce && traceback_half == 1'(h);

    assign map_v_ce[h] = mapper_access_v || lane_access_v || traceback_access_v;
    assign map_v_we[h] = (mapper_access_v && mapper_map_v_we) || (traceback_access_v && traceback_map_v_we);
    assign map_v_addr[h] = ({8{mapper_access_v}} & mapper_map_v_addr) | ({8{lane_access_v}} & lane_v_map_addr) | ({8{traceback_access_v}} & traceback_map_v_addr);
    assign map_v_wdata[h] = mapper_access_v ? mapper_map_v_wdata : traceback_map_v_wdata;
  end

  assign lane_h_map_rdata = map_h_rdata[trellis_half];
  assign lane_v_map_rdata = map_v_rdata[trellis_half];
  assign traceback_map_h_rdata = map_h_rdata[traceback_half];
  assign traceback_map_v_rdata = map_v_rdata[traceback_half];

  // Route the back-pointer RAMs, written in D and read in E
  assign bp_h_ce = lane_h_bp_ce || traceback_bp_h_ce;
  assign bp_h_we = lane_h_bp_ce && lane_h_bp_we;
  assign bp_h_addr = lane_h_bp_ce ? lane_h_bp_addr : traceback_bp_h_addr;

  assign bp_v_ce = lane_v_bp_ce || traceback_bp_v_ce;
  assign bp_v_we = lane_v_bp_ce && lane_v_bp_we;
  assign bp_v_addr = lane_v_bp_ce ? lane_v_bp_addr : traceback_bp_v_addr;

  // Route the histogram halves, with both halves written while they clear
  for (genvar h = 0; h < 2; h++) begin : g_hist
    logic hist_read_access;
    logic select_read_access;
    logic hist_write_access;
    logic select_write_access;

    assign hist_read_access = hist_read_enable && ingest_half == 1'(h);
    assign select_read_access = select_hist_read_enable && select_half == 1'(h);
    assign hist_write_access = hist_write_enable && (ingest_half == 1'(h) || !init_done);
    assign select_write_access = select_hist_write_enable && select_half == 1'(h);

    assign hist_rf_read_enable[h] = hist_read_access || select_read_access;
    assign hist_rf_read_address[h] = select_read_access ? select_hist_read_address : hist_read_address;
    assign hist_rf_write_enable[h] = hist_write_access || select_write_access;
    assign hist_rf_write_address[h] = select_write_access ? select_hist_write_address : hist_write_address;
    assign hist_rf_write_data[h] = select_write_access ? select_hist_write_data : hist_write_data;
  end

  assign hist_read_data = hist_rf_read_data[ingest_half];
  assign select_hist_read_data = hist_rf_read_data[select_half];

  // Give F priority on the predictor read port
  assign pred_read_enable = traceback_pred_read_enable || select_pred_read_enable;
  assign pred_read_address = traceback_pred_read_enable ? traceback_pred_read_address : select_pred_read_address;
  assign select_pred_grant = !traceback_pred_read_enable;

  // Give the side unit priority on the bin-cost table
  assign regs_table_grant = !side_table_ce && !side_table_busy;
  assign bincost_ce = side_table_ce || (regs_table_ce && regs_table_grant);
  assign bincost_we = !side_table_ce && regs_table_we;
  assign bincost_addr = side_table_ce ? side_table_addr : regs_table_addr;

  // Macros
  plt_sram_256x128 u_smp_ram0 (
    .clk        (core_clk),
    .mbist_mode (mbist_mode),
    .ce         (smp_ce[0]),
    .we         (smp_we[0]),
    .addr       (smp_addr[0]),
    .wdata      (smp_wdata[0]),
    .rdata      (smp_rdata[0]),
    .bist_ce    (bist_smp_ram0_ce),
    .bist_we    (bist_smp_ram0_we),
    .bist_addr  (bist_smp_ram0_addr),
    .bist_wdata (bist_smp_ram0_wdata),
    .bist_rdata (bist_smp_ram0_rdata)
  );

  plt_sram_256x128 u_smp_ram1 (
    .clk        (core_clk),
    .mbist_mode (mbist_mode),
    .ce         (smp_ce[1]),
    .we         (smp_we[1]),
    .addr       (smp_addr[1]),
    .wdata      (smp_wdata[1]),
    .rdata      (smp_rdata[1]),
    .bist_ce    (bist_smp_ram1_ce),
    .bist_we    (bist_smp_ram1_we),
    .bist_addr  (bist_smp_ram1_addr),
    .bist_wdata (bist_smp_ram1_wdata),
    .bist_rdata (bist_smp_ram1_rdata)
  );

  plt_sram_256x128 u_map_h0 (
    .clk        (core_clk),
    .mbist_mode (mbist_mode),
    .ce         (map_h_ce[0]),
    .we         (map_h_we[0]),
    .addr       (map_h_addr[0]),
    .wdata      (map_h_wdata[0]),
    .rdata      (map_h_rdata[0]),
    .bist_ce    (bist_map_h0_ce),
    .bist_we    (bist_map_h0_we),
    .bist_addr  (bist_map_h0_addr),
    .bist_wdata (bist_map_h0_wdata),
    .bist_rdata (bist_map_h0_rdata)
  );

  plt_sram_256x128 u_map_h1 (
    .clk        (core_clk),
    .mbist_mode (mbist_mode),
    .ce         (map_h_ce[1]),
    .we         (map_h_we[1]),
    .addr       (map_h_addr[1]),
    .wdata      (map_h_wdata[1]),
    .rdata      (map_h_rdata[1]),
    .bist_ce    (bist_map_h1_ce),
    .bist_we    (bist_map_h1_we),
    .bist_addr  (bist_map_h1_addr),
    .bist_wdata (bist_map_h1_wdata),
    .bist_rdata (bist_map_h1_rdata)
  );

  plt_sram_256x128 u_map_v0 (
    .clk        (core_clk),
    .mbist_mode (mbist_mode),
    .ce         (map_v_ce[0]),
    .we         (map_v_we[0]),
    .addr       (map_v_addr[0]),
    .wdata      (map_v_wdata[0]),
    .rdata      (map_v_rdata[0]),
    .bist_ce    (bist_map_v0_ce),
    .bist_we    (bist_map_v0_we),
    .bist_addr  (bist_map_v0_addr),
    .bist_wdata (bist_map_v0_wdata),
    .bist_rdata (bist_map_v0_rdata)
  );

  plt_sram_256x128 u_map_v1 (
    .clk        (core_clk),
    .mbist_mode (mbist_mode),
    .ce         (map_v_ce[1]),
    .we         (map_v_we[1]),
    .addr       (map_v_addr[1]),
    .wdata      (map_v_wdata[1]),
    .rdata      (map_v_rdata[1]),
    .bist_ce    (bist_map_v1_ce),
    .bist_we    (bist_map_v1_we),
    .bist_addr  (bist_map_v1_addr),
    .bist_wdata (bist_map_v1_wdata),
    .bist_rdata (bist_map_v1_rdata)
  );

  plt_sram_256x32 u_bp_h (
    .clk        (core_clk),
    .mbist_mode (mbist_mode),
    .ce         (bp_h_ce),
    .we         (bp_h_we),
    .addr       (bp_h_addr),
    .wdata      (lane_h_bp_wdata),
    .rdata      (bp_h_rdata),
    .bist_ce    (bist_bp_h_ce),
    .bist_we    (bist_bp_h_we),
    .bist_addr  (bist_bp_h_addr),
    .bist_wdata (bist_bp_h_wdata),
    .bist_rdata (bist_bp_h_rdata)
  );

  plt_sram_256x32 u_bp_v (
    .clk        (core_clk),
    .mbist_mode (mbist_mode),
    .ce         (bp_v_ce),
    .we         (bp_v_we),
    .addr       (bp_v_addr),
    .wdata      (lane_v_bp_wdata),
    .rdata      (bp_v_rdata),
    .bist_ce    (bist_bp_v_ce),
    .bist_we    (bist_bp_v_we),
    .bist_addr  (bist_bp_v_addr),
    .bist_wdata (bist_bp_v_wdata),
    .bist_rdata (bist_bp_v_rdata)
  );

  plt_rf_128x64 u_hist_rf0 (
    .clk                (core_clk),
    .mbist_mode         (mbist_mode),
    .read_enable        (hist_rf_read_enable[0]),
    .read_address       (hist_rf_read_address[0]),
    .read_data          (hist_rf_read_data[0]),
    .write_enable       (hist_rf_write_enable[0]),
    .write_address      (hist_rf_write_address[0]),
    .write_data         (hist_rf_write_data[0]),
    .bist_read_enable   (bist_hist_rf0_read_enable),
    .bist_read_address  (bist_hist_rf0_read_address),
    .bist_read_data     (bist_hist_rf0_read_data),
    .bist_write_enable  (bist_hist_rf0_write_enable),
    .bist_write_address (bist_hist_rf0_write_address),
    .bist_write_data    (bist_hist_rf0_write_data)
  );

  plt_rf_128x64 u_hist_rf1 (
    .clk                (core_clk),
    .mbist_mode         (mbist_mode),
    .read_enable        (hist_rf_read_enable[1]),
    .read_address       (hist_rf_read_address[1]),
    .read_data          (hist_rf_read_data[1]),
    .write_enable       (hist_rf_write_enable[1]),
    .write_address      (hist_rf_write_address[1]),
    .write_data         (hist_rf_write_data[1]),
    .bist_read_enable   (bist_hist_rf1_read_enable),
    .bist_read_address  (bist_hist_rf1_read_address),
    .bist_read_data     (bist_hist_rf1_read_data),
    .bist_write_enable  (bist_hist_rf1_write_enable),
    .bist_write_address (bist_hist_rf1_write_address),
    .bist_write_data    (bist_hist_rf1_write_data)
  );

  plt_rf_64x64 u_pred_rf (
    .clk                (core_clk),
    .mbist_mode         (mbist_mode),
    .read_enable        (pred_read_enable),
    .read_address       (pred_read_address),
    .read_data          (pred_read_data),
    .write_enable       (side_pred_write_enable),
    .write_address      (side_pred_write_address),
    .write_data         (side_pred_write_data),
    .bist_read_enable   (bist_pred_rf_read_enable),
    .bist_read_address  (bist_pred_rf_read_address),
    .bist_read_data     (bist_pred_rf_read_data),
    .bist_write_enable  (bist_pred_rf_write_enable),
    .bist_write_address (bist_pred_rf_write_address),
    .bist_write_data    (bist_pred_rf_write_data)
  );

  plt_sram_128x64 u_bincost_ram (
    .clk        (core_clk),
    .mbist_mode (mbist_mode),
    .ce         (bincost_ce),
    .we         (bincost_we),
    .addr       (bincost_addr),
    .wdata      (regs_table_wdata),
    .rdata      (bincost_rdata),
    .bist_ce    (bist_bincost_ram_ce),
    .bist_we    (bist_bincost_ram_we),
    .bist_addr  (bist_bincost_ram_addr),
    .bist_wdata (bist_bincost_ram_wdata),
    .bist_rdata (bist_bincost_ram_rdata)
  );

  // Registers, ring node and memory BIST
  plt_regs #(
    .MAP_WIDTH (MAP_WIDTH)
  ) u_regs (
    .clk             (core_clk),
    .rst             (core_reset),
    .scan_en         (scan_en),
    .mbist_mode      (mbist_mode),
    .busy            (in_flight),
    .cu_done         (result_done),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .reply_data      (reply_data),
    .reply_unmapped  (reply_unmapped),
    .table_ce        (regs_table_ce),
    .table_we        (regs_table_we),
    .table_addr      (regs_table_addr),
    .table_wdata     (regs_table_wdata),
    .table_rdata     (bincost_rdata),
    .table_grant     (regs_table_grant),
    .cost_loading    (side_cost_loading),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_mask  (bist_fail_mask)
  );

  plt_ring_node u_ring_node (
    .clk             (ring_clk),
    .rst             (ring_reset),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .reply_data      (reply_data),
    .reply_unmapped  (reply_unmapped),
    .core_reset      (core_reset)
  );

  plt_mbist u_mbist (
    .clk                    (core_clk),
    .rst                    (core_reset),
    .scan_en                (scan_en),
    .start                  (bist_start),
    .done                   (bist_done),
    .fail                   (bist_fail),
    .fail_mask              (bist_fail_mask),
    .smp_ram0_ce            (bist_smp_ram0_ce),
    .smp_ram0_we            (bist_smp_ram0_we),
    .smp_ram0_addr          (bist_smp_ram0_addr),
    .smp_ram0_wdata         (bist_smp_ram0_wdata),
    .smp_ram0_rdata         (bist_smp_ram0_rdata),
    .smp_ram1_ce            (bist_smp_ram1_ce),
    .smp_ram1_we            (bist_smp_ram1_we),
    .smp_ram1_addr          (bist_smp_ram1_addr),
    .smp_ram1_wdata         (bist_smp_ram1_wdata),
    .smp_ram1_rdata         (bist_smp_ram1_rdata),
    .map_h0_ce              (bist_map_h0_ce),
    .map_h0_we              (bist_map_h0_we),
    .map_h0_addr            (bist_map_h0_addr),
    .map_h0_wdata           (bist_map_h0_wdata),
    .map_h0_rdata           (bist_map_h0_rdata),
    .map_h1_ce              (bist_map_h1_ce),
    .map_h1_we              (bist_map_h1_we),
    .map_h1_addr            (bist_map_h1_addr),
    .map_h1_wdata           (bist_map_h1_wdata),
    .map_h1_rdata           (bist_map_h1_rdata),
    .map_v0_ce              (bist_map_v0_ce),
    .map_v0_we              (bist_map_v0_we),
    .map_v0_addr            (bist_map_v0_addr),
    .map_v0_wdata           (bist_map_v0_wdata),
    .map_v0_rdata           (bist_map_v0_rdata),
    .map_v1_ce              (bist_map_v1_ce),
    .map_v1_we              (bist_map_v1_we),
    .map_v1_addr            (bist_map_v1_addr),
    .map_v1_wdata           (bist_map_v1_wdata),
    .map_v1_rdata           (bist_map_v1_rdata),
    .bp_h_ce                (bist_bp_h_ce),
    .bp_h_we                (bist_bp_h_we),
    .bp_h_addr              (bist_bp_h_addr),
    .bp_h_wdata             (bist_bp_h_wdata),
    .bp_h_rdata             (bist_bp_h_rdata),
    .bp_v_ce                (bist_bp_v_ce),
    .bp_v_we                (bist_bp_v_we),
    .bp_v_addr              (bist_bp_v_addr),
    .bp_v_wdata             (bist_bp_v_wdata),
    .bp_v_rdata             (bist_bp_v_rdata),
    .hist_rf0_read_enable   (bist_hist_rf0_read_enable),
    .hist_rf0_read_address  (bist_hist_rf0_read_address),
    .hist_rf0_read_data     (bist_hist_rf0_read_data),
    .hist_rf0_write_enable  (bist_hist_rf0_write_enable),
    .hist_rf0_write_address (bist_hist_rf0_write_address),
    .hist_rf0_write_data    (bist_hist_rf0_write_data),
    .hist_rf1_read_enable   (bist_hist_rf1_read_enable),
    .hist_rf1_read_address  (bist_hist_rf1_read_address),
    .hist_rf1_read_data     (bist_hist_rf1_read_data),
    .hist_rf1_write_enable  (bist_hist_rf1_write_enable),
    .hist_rf1_write_address (bist_hist_rf1_write_address),
    .hist_rf1_write_data    (bist_hist_rf1_write_data),
    .pred_rf_read_enable    (bist_pred_rf_read_enable),
    .pred_rf_read_address   (bist_pred_rf_read_address),
    .pred_rf_read_data      (bist_pred_rf_read_data),
    .pred_rf_write_enable   (bist_pred_rf_write_enable),
    .pred_rf_write_address  (bist_pred_rf_write_address),
    .pred_rf_write_data     (bist_pred_rf_write_data),
    .bincost_ram_ce         (bist_bincost_ram_ce),
    .bincost_ram_we         (bist_bincost_ram_we),
    .bincost_ram_addr       (bist_bincost_ram_addr),
    .bincost_ram_wdata      (bist_bincost_ram_wdata),
    .bincost_ram_rdata      (bist_bincost_ram_rdata)
  );

endmodule
