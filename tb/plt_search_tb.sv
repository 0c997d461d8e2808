// Palette search testbench

`timescale 1ns/1ps

module plt_search_tb;

  localparam int SIDE_WORDS = 35;
  localparam int SIDE_DEPTH = 2048;
  localparam int BEAT_DEPTH = 8192;
  localparam int RES_DEPTH = 8192;
  localparam int CU_DEPTH = 64;
  localparam int INIT_CYCLES = 128;
  localparam int RESET_SETTLE_CYCLES = 4;
  localparam int BEAT_SPACING = 4;
  localparam int RESULT_WATCHDOG_CYCLES = 40000;
  localparam int RING_WATCHDOG_CYCLES = 2000;
  localparam int HOLD_CYCLES = 16000;
  localparam int RESET_SYNC_RING_CYCLES = 4;
  localparam int RING_RESET_SETTLE_CYCLES = 2;
  localparam int COLLISION_DELAYS = 16;
  // A write request that reaches the table in any of the ten cycles from a cost
  // load's first read to the cycle before its last is stored between two reads.
  // The ring crossing moves that window by up to a core cycle at either end.
  localparam int MIXED_DELAYS = 28;
  localparam int MIXED_WINDOW_MIN = 8;
  localparam int MIXED_WINDOW_MAX = 12;
  localparam int MIXED_MARGIN = 4;
  // March C- makes ten accesses to each word of a 256-word macro. The latency
  // was measured once on the RTL, from the ring edge that takes the last byte of
  // the BIST_CONTROL write to the first edge whose BIST_STATUS read reports the
  // end, with ring periods from 9.5 to 10.65 ns.
  localparam int MARCH_CYCLES = 10 * 256;
  localparam int BIST_LATENCY_CYCLES = 6;
  localparam int BIST_TOLERANCE_CYCLES = 2;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real CORE_RESET_NS = 40.0;
  localparam real RING_RESET_NS = 30.0;

  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CONFIG = 7'h01;
  localparam logic [6:0] STATUS = 7'h02;
  localparam logic [6:0] CU_COUNT = 7'h03;
  localparam logic [6:0] BINCOST_ADDR = 7'h04;
  localparam logic [6:0] BINCOST_DATA = 7'h05;
  localparam logic [6:0] BIST_CONTROL = 7'h06;
  localparam logic [6:0] BIST_STATUS = 7'h07;
  localparam logic [31:0] ID_VALUE = 32'h504C5401;
  localparam logic [31:0] TABLE_MIXED = 32'h10;

  // Ports
  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         smp_valid;
  logic         smp_ready;
  logic [127:0] smp_data;
  logic         side_valid;
  logic         side_ready;
  logic [63:0]  side_data;
  logic         res_valid;
  logic         res_ready;
  logic         res_last;
  logic [63:0]  res_data;
  logic         ring_in_valid;
  logic         ring_in_ready;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_ready;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic         scan_mode;
  logic         mbist_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  plt_search dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_data      (smp_data),
    .side_valid    (side_valid),
    .side_ready    (side_ready),
    .side_data     (side_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_last      (res_last),
    .res_data      (res_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_ready (ring_in_ready),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .mbist_mode    (mbist_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name;
  string set_name;
  string table_name;
  real core_period_ns;
  int unsigned seed;
  int max_mismatches;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.111;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_mismatches=%d", max_mismatches))
      max_mismatches = 4;
  end

  // Clocks
  initial begin
    core_clk = 1'b0;
    #0.1;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Case files
  logic [63:0]  side_mem [SIDE_DEPTH];
  logic [127:0] beat_mem [BEAT_DEPTH];
  logic [64:0]  res_mem [RES_DEPTH];
  logic [31:0]  info_mem [4];
  logic [31:0]  bincost_mem [128];
  int n_cu;
  int beat_start [CU_DEPTH];
  int beat_count [CU_DEPTH];
  int res_start [CU_DEPTH];

  // Traffic control, owned by the sequence
  bit traffic_on;
  bit load_req;
  int restart_serial;
  int cu_end;
  int side_gap_pct;
  int beat_gap_pct;
  int res_stall_pct;
  int ring_stall_pct;
  int side_hold_word;
  int side_release_serial;
  bit judge_core;
  bit judge_ring;
  bit ring_expect;

  // Stream state, owned by the drivers
  int side_serial;
  int side_word;
  int header_serial;
  int beat_serial;
  int beat_index;
  int res_serial;
  int res_word;
  int unsigned side_rng;
  int unsigned beat_rng;
  int unsigned res_rng;
  int unsigned ring_rng;
  longint core_cycle;
  longint last_beat_cycle;
  longint res_idle;
  int quiet_left;
  int reset_edges;
  int words_checked;
  int packets_checked;
  int packets_since_reset;
  int mismatches;
  int side_moved;
  int beats_moved;
  realtime last_time [CU_DEPTH];
  bit res_pending;
  logic [64:0] res_hold;
  bit ring_pending;
  logic [7:0] ring_hold;

  function automatic int unsigned next_random(int unsigned state);
    int unsigned x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic bit chance(int unsigned state, int pct);
    return pct > 0 && (state % 100) < pct;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s at %0.1f ns", test_name, message, $realtime);
    $error("%s", message);
    $finish;
  endtask

  // Side word driver
  always @(posedge core_clk) begin
    automatic int serial;
    automatic int word;
    automatic bit busy;
    side_rng <= next_random(side_rng);
    if (!core_rst_n || load_req) begin
      side_serial <= restart_serial;
      side_word <= 0;
      header_serial <= restart_serial - 1;
      side_valid <= traffic_on && restart_serial < cu_end;
      side_data <= side_mem[(restart_serial % n_cu) * SIDE_WORDS];
    end else if (traffic_on) begin
      serial = side_serial;
      word = side_word;
      busy = side_valid;
      if (side_valid && side_ready) begin
        if (word == 0)
          header_serial <= serial;
        side_moved <= side_moved + 1;
        word = word + 1;
        if (word == SIDE_WORDS) begin
          word = 0;
          serial = serial + 1;
        end
        busy = 1'b0;
      end
      if (!busy) begin
        side_valid <= serial < cu_end && !(word == side_hold_word && serial >= side_release_serial)
                      && !chance(side_rng, side_gap_pct);
        side_data <= side_mem[(serial % n_cu) * SIDE_WORDS + word];
      end
      side_serial <= serial;
      side_word <= word;
    end else begin
      side_valid <= 1'b0;
    end
  end

  // Sample beat driver
  always @(posedge core_clk) begin
    automatic int serial;
    automatic int index;
    automatic bit busy;
    beat_rng <= next_random(beat_rng);
    if (!core_rst_n || load_req) begin
      beat_serial <= restart_serial;
      beat_index <= 0;
      smp_valid <= traffic_on && restart_serial < cu_end;
      smp_data <= beat_mem[beat_start[restart_serial % n_cu]];
      last_beat_cycle <= -BEAT_SPACING;
    end else if (traffic_on) begin
      serial = beat_serial;
      index = beat_index;
      busy = smp_valid;
      if (smp_valid && smp_ready) begin
        if (header_serial < serial)
          fail($sformatf("beat %0d of CU %0d was taken before the CU's header", index, serial));
        if (core_cycle - last_beat_cycle < BEAT_SPACING)
          fail($sformatf("beats taken %0d cycles apart", core_cycle - last_beat_cycle));
        last_beat_cycle <= core_cycle;
        beats_moved <= beats_moved + 1;
        index = index + 1;
        if (index == beat_count[serial % n_cu]) begin
          index = 0;
          serial = serial + 1;
        end
        busy = 1'b0;
      end
      if (!busy) begin
        smp_valid <= serial < cu_end && !chance(beat_rng, beat_gap_pct);
        smp_data <= beat_mem[beat_start[serial % n_cu] + index];
      end
      beat_serial <= serial;
      beat_index <= index;
    end else begin
      smp_valid <= 1'b0;
    end
  end

  // Result checker
  always @(posedge core_clk) begin
    automatic logic [64:0] expected;
    automatic int cu;
    core_cycle <= core_cycle + 1;
    res_rng <= next_random(res_rng);
    res_ready <= !chance(res_rng, res_stall_pct);
    load_req <= 1'b0;
    if (!core_rst_n || load_req) begin
      res_serial <= restart_serial;
      res_word <= 0;
      res_idle <= 0;
    end else if (judge_core && res_valid && res_ready) begin
      cu = res_serial % n_cu;
      if (res_serial >= cu_end)
        fail($sformatf("result word after the last CU (%0d CUs sent)", cu_end));
      expected = res_mem[res_start[cu] + res_word];
      if ({res_last, res_data} !== expected) begin
        mismatches <= mismatches + 1;
        $display("MISMATCH %s CU %0d (set %s CU %0d) word %0d: got last %0d data %016h, expected last %0d data %016h",
                 test_name, res_serial, set_name, cu, res_word, res_last, res_data, expected[64], expected[63:0]);
        if (mismatches + 1 >= max_mismatches)
          fail($sformatf("%0d result mismatches", mismatches + 1));
      end
      words_checked <= words_checked + 1;
      res_idle <= 0;
      if (res_last) begin
        if (res_serial < CU_DEPTH)
          last_time[res_serial] <= $realtime;
        res_serial <= res_serial + 1;
        res_word <= 0;
        packets_checked <= packets_checked + 1;
      end else begin
        res_word <= res_word + 1;
      end
    end else if (traffic_on && !mbist_mode && res_serial < cu_end) begin
      res_idle <= res_idle + 1;
      if (res_idle > RESULT_WATCHDOG_CYCLES)
        fail($sformatf("no result word for %0d cycles, waiting for CU %0d word %0d",
                       RESULT_WATCHDOG_CYCLES, res_serial, res_word));
    end
  end

  // Count completed packets since the last reset
  always @(posedge core_clk) begin
    if (!core_rst_n)
      packets_since_reset <= 0;
    else if (res_valid && res_ready && res_last && judge_core)
      packets_since_reset <= packets_since_reset + 1;
  end

  // Check the port gating around a core reset
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_edges <= reset_edges + 1;
      quiet_left <= INIT_CYCLES;
      if (reset_edges >= RESET_SETTLE_CYCLES && (side_ready || smp_ready || res_valid))
        fail("a ready or valid output is high during the core reset");
    end else begin
      reset_edges <= 0;
      if (quiet_left > 0) begin
        quiet_left <= quiet_left - 1;
        if (side_ready || smp_ready || res_valid)
          fail($sformatf("a ready or valid output is high %0d cycles after the core reset",
                         INIT_CYCLES - quiet_left + 1));
      end
      if (mbist_mode && (side_ready || smp_ready))
        fail("a data port is ready in mbist mode");
    end
  end

  // Check that the handshake outputs change only at a rising edge of their clock
  // The flags are initialized where they are declared, so that a change at time
  // zero never finds them unset. They rise once a reset has acted, because the
  // outputs are unknown before.
  realtime core_edge_time = 0.0;
  realtime ring_edge_time = 0.0;
  bit core_edges_only = 1'b0;
  bit ring_edges_only = 1'b0;
  int ring_reset_edges;

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    if (!core_rst_n && reset_edges >= RESET_SETTLE_CYCLES)
      core_edges_only = 1'b1;
  end

  always @(posedge ring_clk) begin
    ring_edge_time = $realtime;
    ring_reset_edges <= ring_rst_n ? 0 : ring_reset_edges + 1;
    if (!ring_rst_n && ring_reset_edges >= RING_RESET_SETTLE_CYCLES)
      ring_edges_only = 1'b1;
  end

  always @(smp_ready, side_ready, res_valid)
    assert (!core_edges_only || $realtime == core_edge_time)
      else fail($sformatf("smp_ready %0d, side_ready %0d or res_valid %0d changed %0.3f ns after a core_clk edge",
                          smp_ready, side_ready, res_valid, $realtime - core_edge_time));

  always @(ring_in_ready, ring_out_valid)
    assert (!ring_edges_only || $realtime == ring_edge_time)
      else fail($sformatf("ring_in_ready %0d or ring_out_valid %0d changed %0.3f ns after a ring_clk edge",
                          ring_in_ready, ring_out_valid, $realtime - ring_edge_time));

  // Hold res_valid and res_data until res_ready
  always @(posedge core_clk) begin
    if (core_rst_n && judge_core) begin
      if (res_pending && (!res_valid || {res_last, res_data} !== res_hold))
        fail("res_valid fell or res_data changed before res_ready");
      res_pending <= res_valid && !res_ready;
      res_hold <= {res_last, res_data};
    end else begin
      res_pending <= 1'b0;
    end
  end

  // Hold ring_out_valid and ring_out_data until ring_out_ready
  always @(posedge ring_clk) begin
    if (ring_rst_n && judge_ring) begin
      if (ring_pending && (!ring_out_valid || ring_out_data !== ring_hold))
        fail("ring_out_valid fell or ring_out_data changed before ring_out_ready");
      if (ring_out_valid && ring_out_ready && !ring_expect)
        fail($sformatf("unexpected response byte %02h", ring_out_data));
      ring_pending <= ring_out_valid && !ring_out_ready;
      ring_hold <= ring_out_data;
    end else begin
      ring_pending <= 1'b0;
    end
  end

  // Ring transfers
  // The ring tasks run from the sequence, where Verilator makes every
  // assignment blocking. They sample the ports at a ring edge through the
  // flops below and drive new values 1 ns after it, so the block never sees
  // an input change at its own edge.
  longint ring_cycle;
  realtime ring_sent_time;
  int ring_offers;
  logic edge_in_ready;
  logic edge_out_valid;
  logic [7:0] edge_out_data;
  logic edge_rst_n;
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    edge_in_ready <= ring_in_ready;
    edge_out_valid <= ring_out_valid;
    edge_out_data <= ring_out_data;
    edge_rst_n <= ring_rst_n;
  end

  task automatic ring_step();
    @(posedge ring_clk);
    #1;
  endtask

  task automatic ring_align();
    real phase;
    phase = $realtime - 3.3;
    phase = phase - RING_PERIOD_NS * $floor(phase / RING_PERIOD_NS);
    if (phase < 0.5 || phase > RING_PERIOD_NS - 0.5)
      #1;
  endtask

  task automatic ring_send(input logic [7:0] value, output bit aborted);
    int waited;
    aborted = 1'b0;
    ring_rng = next_random(ring_rng);
    while (chance(ring_rng, ring_stall_pct)) begin
      ring_step();
      ring_rng = next_random(ring_rng);
      if (!edge_rst_n) begin
        aborted = 1'b1;
        return;
      end
    end
    ring_in_valid = 1'b1;
    ring_in_data = value;
    ring_offers = ring_offers + 1;
    waited = 0;
    forever begin
      ring_step();
      if (!edge_rst_n) begin
        ring_in_valid = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (edge_in_ready)
        break;
      waited = waited + 1;
      if (waited > RING_WATCHDOG_CYCLES)
        fail($sformatf("ring_in_ready stayed low for %0d ring cycles", waited));
    end
    ring_in_valid = 1'b0;
    ring_sent_time = $realtime - 1.0;
  endtask

  task automatic ring_receive(output logic [7:0] value, output bit aborted);
    int waited;
    bit ready;
    aborted = 1'b0;
    waited = 0;
    forever begin
      ring_rng = next_random(ring_rng);
      ready = !chance(ring_rng, ring_stall_pct);
      ring_out_ready = ready;
      ring_step();
      if (!edge_rst_n) begin
        aborted = 1'b1;
        return;
      end
      if (edge_in_ready)
        fail("ring_in_ready is high before the response has been taken");
      if (edge_out_valid && ready) begin
        value = edge_out_data;
        break;
      end
      waited = waited + 1;
      if (waited > RING_WATCHDOG_CYCLES)
        fail($sformatf("no response byte for %0d ring cycles", waited));
    end
  endtask

  task automatic ring_access(input bit write, input logic [6:0] address, input logic [31:0] data,
                             output logic [7:0] status, output logic [31:0] read_data,
                             output bit aborted);
    logic [7:0] value;
    ring_align();
    ring_expect = 1'b1;
    status = 8'hFF;
    read_data = '0;
    ring_send({write, address}, aborted);
    for (int i = 0; i < 4 && write && !aborted; i++)
      ring_send(data[8 * i +: 8], aborted);
    if (!aborted)
      ring_receive(status, aborted);
    for (int i = 0; i < 4 && !write && !aborted; i++) begin
      ring_receive(value, aborted);
      read_data[8 * i +: 8] = value;
    end
    ring_expect = 1'b0;
    ring_out_ready = 1'b1;
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] data,
                            input logic [7:0] expected_status = 8'd0);
    logic [7:0] status;
    logic [31:0] unused;
    bit aborted;
    ring_access(1'b1, address, data, status, unused, aborted);
    if (aborted)
      fail($sformatf("write of %02h interrupted by a ring reset", address));
    if (status !== expected_status)
      fail($sformatf("write of %02h answered status %0d, expected %0d", address, status, expected_status));
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] data,
                           input logic [7:0] expected_status = 8'd0);
    logic [7:0] status;
    bit aborted;
    ring_access(1'b0, address, 32'd0, status, data, aborted);
    if (aborted)
      fail($sformatf("read of %02h interrupted by a ring reset", address));
    if (status !== expected_status)
      fail($sformatf("read of %02h answered status %0d, expected %0d", address, status, expected_status));
    if (status != 0 && data !== 32'd0)
      fail($sformatf("read of %02h with status %0d returned %08h, expected 0", address, status, data));
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    ring_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  task automatic load_bincost();
    $readmemh({"tests/cases/", table_name, ".hex"}, bincost_mem);
    ring_write(BINCOST_ADDR, 32'd0);
    for (int q = 0; q < 128; q++)
      ring_write(BINCOST_DATA, bincost_mem[q]);
    expect_register(BINCOST_ADDR, 32'd0);
    $display("bin-cost table %s loaded at %0.1f ns", table_name, $realtime);
  endtask

  // Resets
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) ring_step();
  endtask

  function automatic int next_free_serial();
    return (side_serial > beat_serial ? side_serial : beat_serial) + 1;
  endfunction

  task automatic core_reset(input real length_ns);
    judge_core = 1'b0;
    restart_serial = next_free_serial();
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    judge_core = 1'b1;
  endtask

  task automatic ring_reset(input real length_ns);
    judge_ring = 1'b0;
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
    judge_ring = 1'b1;
  endtask

  task automatic start_traffic(input int first, input int last);
    @(negedge core_clk);
    restart_serial = first;
    cu_end = last;
    traffic_on = 1'b1;
    load_req = 1'b1;
    @(negedge core_clk);
  endtask

  task automatic wait_results(input int last);
    cu_end = last;
    wait (res_serial >= last);
    @(posedge core_clk);
  endtask

  task automatic finish_traffic(input int more);
    int last;
    last = res_serial + more;
    if (side_serial + 1 > last)
      last = side_serial + 1;
    if (beat_serial + 1 > last)
      last = beat_serial + 1;
    wait_results(last);
  endtask

  task automatic expect_cu_count();
    wait_core(16);
    expect_register(CU_COUNT, packets_since_reset);
  endtask

  task automatic wait_packet_word(input int word);
    wait (res_word == word);
  endtask

  // Files
  task automatic load_cases();
    string folder;
    int beats;
    int words;
    folder = "tests/cases/";
    $readmemh({folder, set_name, "_info.hex"}, info_mem);
    $readmemh({folder, set_name, "_side.hex"}, side_mem);
    $readmemh({folder, set_name, "_smp.hex"}, beat_mem);
    $readmemh({folder, set_name, "_res.hex"}, res_mem);
    n_cu = info_mem[0];
    if (n_cu < 1 || n_cu > CU_DEPTH || info_mem[1] != n_cu * SIDE_WORDS
        || info_mem[2] > BEAT_DEPTH || info_mem[3] > RES_DEPTH)
      fail($sformatf("case files of %s hold %0d CUs, %0d side words, %0d beats, %0d result words",
                     set_name, info_mem[0], info_mem[1], info_mem[2], info_mem[3]));

    // Index the CUs
    beats = 0;
    words = 0;
    for (int k = 0; k < n_cu; k++) begin
      case (side_mem[k * SIDE_WORDS][1:0])
        2'd0: beat_count[k] = 16;
        2'd1: beat_count[k] = 64;
        default: beat_count[k] = 256;
      endcase
      beat_start[k] = beats;
      beats = beats + beat_count[k];
      res_start[k] = words;
      while (words < info_mem[3] && !res_mem[words][64])
        words = words + 1;
      words = words + 1;
    end
    if (beats != info_mem[2] || words != info_mem[3])
      fail($sformatf("case files of %s index to %0d beats and %0d result words", set_name, beats, words));
    $display("loaded %0d CUs of set %s", n_cu, set_name);
  endtask

  // Figures
  task automatic report_interval(input string figure, input int count);
    real interval;
    interval = (last_time[count - 1] - last_time[2]) / (count - 3) / core_period_ns;
    $display("FIGURE %s %0d", figure, $rtoi(interval + 0.5));
  endtask

  task automatic finish_run();
    if (words_checked == 0)
      fail("no result word was checked");
    if (mismatches > 0)
      fail($sformatf("%0d result mismatches", mismatches));
    $display("checked %0d words in %0d packets, %0d side words and %0d beats sent",
             words_checked, packets_checked, side_moved, beats_moved);
    $display("BENCH PASS");
    $finish;
  endtask

  // Start every run the same way
  task automatic power_up(input bit both_at_minimum);
    if (both_at_minimum) begin
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      #20;
      fork
        core_reset(CORE_RESET_NS);
        ring_reset(RING_RESET_NS);
      join
    end else begin
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #100;
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
    judge_core = 1'b1;
    judge_ring = 1'b1;
    wait_core(INIT_CYCLES + 8);
  endtask

  // Runs
  task automatic run_stream(input string figure);
    start_traffic(0, n_cu);
    wait_results(n_cu);
    if (figure != "") begin
      report_interval(figure, n_cu);
      if (figure == "cu32_interval_cycles") begin
        $display("FIGURE peak_from_ns %0d", $rtoi(last_time[2]));
        $display("FIGURE peak_to_ns %0d", $rtoi(last_time[n_cu - 1]));
      end
    end
    expect_register(CU_COUNT, n_cu);
  endtask

  task automatic run_heavy();
    int count;
    count = packets_since_reset;
    set_name = "heavy";
    table_name = "bincost_heavy";
    load_cases();
    load_bincost();
    start_traffic(0, n_cu);
    wait_results(n_cu);
    expect_register(CU_COUNT, count + n_cu);
  endtask

  task automatic ring_traffic(input int last);
    logic [31:0] data;
    int count_before;
    int count_after;
    int unsigned pick;
    pick = seed;
    while (res_serial < last) begin
      pick = next_random(pick);
      case (pick % 5)
        0: expect_register(ID, ID_VALUE);
        1: begin
          count_before = packets_since_reset;
          ring_read(CU_COUNT, data);
          count_after = packets_since_reset;
          if (data < count_before || data > count_after)
            fail($sformatf("CU_COUNT reads %0d while %0d to %0d packets were complete", data, count_before, count_after));
        end
        2: begin
          ring_write(BINCOST_ADDR, pick[6:0]);
          expect_register(BINCOST_DATA, bincost_mem[pick[6:0]]);
        end
        3: expect_register(STATUS, 32'd0, 32'h0000000E);
        default: begin
          ring_write(BINCOST_ADDR, pick[6:0]);
          ring_write(BINCOST_DATA, bincost_mem[pick[6:0]]);
          expect_register(BINCOST_ADDR, (pick[6:0] + 1) % 128);
        end
      endcase
    end
  endtask

  task automatic hold_results(input int cycles);
    int side_mark;
    int beat_mark;
    res_stall_pct = 100;
    wait_core(cycles / 2);
    side_mark = side_moved;
    beat_mark = beats_moved;
    wait_core(cycles / 2);
    if (side_moved != side_mark || beats_moved != beat_mark)
      fail($sformatf("%0d side words and %0d beats taken while results were held for %0d cycles",
                     side_moved - side_mark, beats_moved - beat_mark, cycles));
    $display("inputs stopped while results were held, at CU %0d word %0d", res_serial, res_word);
  endtask

  task automatic run_stalls();
    side_gap_pct = 30;
    beat_gap_pct = 30;
    res_stall_pct = 40;
    ring_stall_pct = 30;
    start_traffic(0, n_cu);
    fork
      ring_traffic(n_cu);
      begin
        wait (res_serial >= 5 && res_word == 30);
        hold_results(HOLD_CYCLES);
        res_stall_pct = 40;
      end
    join
    wait_results(n_cu);
    ring_stall_pct = 0;
    expect_register(CU_COUNT, n_cu);
  endtask

  task automatic run_reset_core();
    logic [7:0] status;
    logic [31:0] data;
    bit aborted;
    realtime reset_time;
    int serial;
    ring_write(BINCOST_ADDR, 32'h55);
    start_traffic(0, 1 << 30);

    // Reset with res_valid high, and read during the reset
    wait_packet_word(20);
    wait (res_valid);
    #0.3;
    $display("core reset during result CU %0d, beat CU %0d, side CU %0d", res_serial, beat_serial, side_serial);
    fork
      core_reset(CORE_RESET_NS);
      begin
        #5;
        ring_read(ID, data, 8'd1);
      end
    join
    wait_ring(RESET_SYNC_RING_CYCLES);
    expect_register(CU_COUNT, 32'd0);
    expect_register(BINCOST_ADDR, 32'd0);
    serial = restart_serial;
    wait (res_serial >= serial + 2);

    // Reset with side_ready high, and read once the ring node sees it
    wait (side_word == 12);
    wait (side_ready);
    #0.7;
    $display("core reset during side word %0d of CU %0d", side_word, side_serial);
    fork
      core_reset(CORE_RESET_NS);
      begin
        #25;
        ring_read(ID, data, 8'd1);
      end
    join
    serial = restart_serial;
    wait (res_serial >= serial + 2);

    // Reset with smp_ready high, and write so that the last byte falls in the reset
    wait (beat_index == 9);
    #0.5;
    $display("core reset during beat %0d of CU %0d", beat_index, beat_serial);
    fork
      begin
        #20;
        wait (smp_ready);
        #0.3;
        reset_time = $realtime;
        core_reset(CORE_RESET_NS);
      end
      ring_access(1'b1, BINCOST_ADDR, 32'h2A, status, data, aborted);
    join
    if (ring_sent_time >= reset_time + 5.0 && ring_sent_time < reset_time + CORE_RESET_NS && status !== 8'd1)
      fail($sformatf("write completed %0.1f ns into the core reset answered status %0d",
                     ring_sent_time - reset_time, status));
    if (aborted || status > 1)
      fail($sformatf("write across the core reset answered status %0d", status));
    $display("write completed %0.1f ns into the core reset, status %0d", ring_sent_time - reset_time, status);
    wait_ring(RESET_SYNC_RING_CYCLES);
    ring_read(BINCOST_ADDR, data);
    if (data !== 32'd0 && data !== 32'h2A)
      fail($sformatf("BINCOST_ADDR reads %08h after a write across the core reset", data));
    serial = restart_serial;
    wait (res_serial >= serial + 2);
    finish_traffic(1);
    expect_cu_count();
  endtask

  int interrupted;

  task automatic sweep_ring_reset(input int kind, input int offset, inout logic [6:0] address);
    logic [7:0] status;
    logic [31:0] data;
    logic [31:0] seen;
    logic [6:0] target;
    bit aborted;
    target = address ^ 7'h5A;

    // Interrupt one access with a ring reset
    fork
      begin
        case (kind)
          0: ring_access(1'b1, BINCOST_ADDR, {25'h1FFFFFF, target}, status, data, aborted);
          1: ring_access(1'b0, ID, 32'd0, status, data, aborted);
          2: ring_access(1'b1, BINCOST_DATA, bincost_mem[address], status, data, aborted);
          default: ring_access(1'b0, BINCOST_DATA, 32'd0, status, data, aborted);
        endcase
      end
      begin
        ring_align();
        wait_ring(offset);
        ring_reset(RING_RESET_NS);
      end
    join

    // Read at once after the reset
    ring_read(BINCOST_ADDR, seen);
    case (kind)
      0: if (seen !== {25'd0, address} && seen !== {25'd0, target})
        fail($sformatf("BINCOST_ADDR reads %02h after an interrupted write of %02h over %02h", seen, target, address));
      2: if (seen !== {25'd0, address} && seen !== {25'd0, address + 7'd1})
        fail($sformatf("BINCOST_ADDR reads %02h after an interrupted BINCOST_DATA write at %02h", seen, address));
      default: if (seen !== {25'd0, address})
        fail($sformatf("BINCOST_ADDR reads %02h after an interrupted read, expected %02h", seen, address));
    endcase
    if (!aborted && status !== 8'd0)
      fail($sformatf("access of kind %0d finished before the reset with status %0d", kind, status));
    interrupted = interrupted + aborted;
    address = seen[6:0];
  endtask

  task automatic run_reset_ring();
    longint start;
    int write_cycles;
    int read_cycles;
    logic [31:0] data;
    logic [6:0] address;
    int swept;
    start_traffic(0, 1 << 30);

    // Measure one access of each kind
    start = ring_cycle;
    ring_write(BINCOST_ADDR, 32'd3);
    write_cycles = int'(ring_cycle - start);
    start = ring_cycle;
    ring_read(BINCOST_ADDR, data);
    read_cycles = int'(ring_cycle - start);
    $display("a write takes %0d ring cycles and a read %0d", write_cycles, read_cycles);

    // Sweep the reset over every cycle of each access
    address = 7'd3;
    swept = 0;
    for (int kind = 0; kind < 4; kind++)
      for (int offset = 0; offset <= (kind % 2 == 1 ? read_cycles : write_cycles) + 2; offset++) begin
        sweep_ring_reset(kind, offset, address);
        swept = swept + 1;
      end
    $display("ring reset swept over %0d accesses, %0d of them interrupted, %0d CUs checked so far",
             swept, interrupted, packets_checked);
    finish_traffic(1);
    expect_cu_count();
  endtask

  task automatic run_reset_both();
    logic [7:0] status;
    logic [31:0] data;
    bit aborted;
    int serial;
    start_traffic(0, 1 << 30);
    wait (res_serial >= 2);

    // Reset both with a read in flight
    wait_packet_word(10);
    #0.4;
    $display("both resets during result CU %0d, beat CU %0d, side CU %0d", res_serial, beat_serial, side_serial);
    fork
      ring_access(1'b0, BINCOST_DATA, 32'd0, status, data, aborted);
      begin
        #2;
        fork
          core_reset(CORE_RESET_NS);
          ring_reset(RING_RESET_NS);
        join
      end
    join
    serial = restart_serial;

    // Read at once, while the core may still count as in reset
    ring_access(1'b0, BINCOST_ADDR, 32'd0, status, data, aborted);
    if (aborted || status > 1 || data !== 32'd0)
      fail($sformatf("read after both resets answered status %0d data %08h", status, data));
    $display("read after both resets answered status %0d", status);
    wait_core(INIT_CYCLES);
    expect_register(ID, ID_VALUE);
    expect_register(BINCOST_ADDR, 32'd0);
    wait (res_serial >= serial + 3);
    finish_traffic(1);
    expect_cu_count();
  endtask

  task automatic run_ring();
    logic [31:0] data;
    logic [31:0] map_width;
    int q;
    int offers;

    // Read every register after reset
    expect_register(ID, ID_VALUE);
    ring_read(CONFIG, map_width);
    if (map_width < 16 || map_width > 32)
      fail($sformatf("CONFIG reads %08h, expected MAP_WIDTH from 16 to 32", map_width));
    expect_register(STATUS, 32'd0);
    expect_register(CU_COUNT, 32'd0);
    expect_register(BINCOST_ADDR, 32'd0);
    expect_register(BIST_CONTROL, 32'd0);
    expect_register(BIST_STATUS, 32'd0);

    // Leave read-only registers unchanged
    ring_write(ID, 32'hFFFFFFFF);
    ring_write(CONFIG, 32'h0);
    ring_write(CU_COUNT, 32'h1234);
    ring_write(BIST_STATUS, 32'hFFFFFFFF);
    expect_register(ID, ID_VALUE);
    expect_register(CONFIG, map_width);
    expect_register(CU_COUNT, 32'd0);
    expect_register(BIST_STATUS, 32'd0);

    // Answer every unmapped address with status 2
    for (int address = 8; address < 128; address++) begin
      ring_read(address[6:0], data, 8'd2);
      if (address % 8 == 0)
        ring_write(address[6:0], 32'hA5A5A5A5, 8'd2);
    end

    // Keep seven address bits and wrap the table address
    ring_write(BINCOST_ADDR, 32'hFFFFFF85);
    expect_register(BINCOST_ADDR, 32'h05);
    ring_write(BINCOST_ADDR, 32'd127);
    ring_write(BINCOST_DATA, bincost_mem[127]);
    expect_register(BINCOST_ADDR, 32'd0);

    // Read the whole table back
    for (int word = 0; word < 128; word++) begin
      ring_write(BINCOST_ADDR, word);
      expect_register(BINCOST_DATA, bincost_mem[word]);
    end
    expect_register(BINCOST_ADDR, 32'd127);

    // Ignore BIST_CONTROL outside mbist mode
    ring_write(BIST_CONTROL, 32'd1);
    wait_core(2000);
    expect_register(BIST_STATUS, 32'd0);
    expect_register(STATUS, 32'd0);

    // Access the table while CUs load their side information
    start_traffic(0, 4);
    wait (beats_moved > 4);
    expect_register(STATUS, 32'd1, 32'h1);
    while (side_serial < 4) begin
      q = side_word % 127;
      ring_write(BINCOST_ADDR, q);
      ring_write(BINCOST_DATA, bincost_mem[q]);
      expect_register(BINCOST_DATA, bincost_mem[q + 1]);
    end
    wait_results(4);
    expect_register(CU_COUNT, 32'd4);
    wait_core(200);
    expect_register(STATUS, 32'd0);

    // Release a CU's context words at each delay after a table read is offered
    side_hold_word = SIDE_WORDS - 2;
    side_release_serial = 4;
    start_traffic(4, 4 + COLLISION_DELAYS);
    for (int delay = 0; delay < COLLISION_DELAYS; delay++) begin
      wait (side_word == SIDE_WORDS - 2 && side_serial == 4 + delay);
      q = (3 * delay + 1) % 128;
      ring_write(BINCOST_ADDR, q);
      offers = ring_offers;
      fork
        expect_register(BINCOST_DATA, bincost_mem[q]);
        begin
          wait (ring_offers > offers);
          wait_core(delay);
          side_release_serial = 5 + delay;
        end
      join
    end
    side_hold_word = -1;
    wait_results(4 + COLLISION_DELAYS);
    expect_register(CU_COUNT, 4 + COLLISION_DELAYS);
  endtask

  // Start BIST and read BIST_STATUS at the last ring edge before, or the first after, a number of cycles
  task automatic bist_status_at(input int cycles, input bit after, output logic [31:0] data);
    realtime started;
    realtime target;
    real edges;
    ring_write(BIST_CONTROL, 32'd1);
    started = ring_sent_time;
    edges = cycles * core_period_ns / RING_PERIOD_NS;
    target = started + RING_PERIOD_NS * (after ? $ceil(edges) : $floor(edges));
    if (target - RING_PERIOD_NS + 1.0 < $realtime)
      fail($sformatf("the BIST_STATUS read at %0.1f ns is due before the BIST_CONTROL write has finished", target));

    // Offer the command byte just after the edge before the target
    #(target - RING_PERIOD_NS + 1.0 - $realtime);
    ring_read(BIST_STATUS, data);
    if (ring_sent_time < target - 0.01 || ring_sent_time > target + 0.01)
      fail($sformatf("the BIST_STATUS read was taken at %0.1f ns, not at %0.1f ns", ring_sent_time, target));
    $display("BIST_STATUS reads %08h %0.1f cycles after the BIST_CONTROL write", data,
             (ring_sent_time - started) / core_period_ns);
  endtask

  // Name the macros that BIST_STATUS bits 13:2 report failing
  function automatic string failing_macros(input logic [31:0] status);
    string names;
    names = "";
    for (int k = 0; k < 12; k++) begin
      if (status[2 + k]) begin
        case (k)
          0: names = {names, " u_smp_ram0"};
          1: names = {names, " u_smp_ram1"};
          2: names = {names, " u_map_h0"};
          3: names = {names, " u_map_h1"};
          4: names = {names, " u_map_v0"};
          5: names = {names, " u_map_v1"};
          6: names = {names, " u_bp_h"};
          7: names = {names, " u_bp_v"};
          8: names = {names, " u_hist_rf0"};
          9: names = {names, " u_hist_rf1"};
          10: names = {names, " u_pred_rf"};
          default: names = {names, " u_bincost_ram"};
        endcase
      end
    end
    return names == "" ? " none" : names;
  endfunction

  task automatic run_mbist();
    logic [31:0] early;
    logic [31:0] data;
    int polls;
    int moved_before;
    int beats_before;
    start_traffic(0, 2);
    wait_results(2);
    moved_before = side_moved;
    beats_before = beats_moved;

    // Enter mbist mode with the data ports offered words
    traffic_on = 1'b0;
    judge_core = 1'b0;
    core_rst_n = 1'b0;
    #(CORE_RESET_NS / 2);
    mbist_mode = 1'b1;
    restart_serial = 0;
    cu_end = 1;
    traffic_on = 1'b1;
    #(CORE_RESET_NS / 2);
    core_rst_n = 1'b1;
    judge_core = 1'b1;
    wait_core(INIT_CYCLES + 8);
    expect_register(STATUS, 32'h2);
    expect_register(BIST_STATUS, 32'd0);

    // Run BIST, read its status just before March C- can end, and poll for the end
    bist_status_at(MARCH_CYCLES + BIST_LATENCY_CYCLES - BIST_TOLERANCE_CYCLES, 1'b0, early);
    polls = 0;
    do begin
      wait_core(200);
      ring_read(BIST_STATUS, data);
      polls = polls + 1;
      if (polls > 2000)
        fail($sformatf("BIST did not finish, BIST_STATUS reads %08h", data));
    end while (!data[0]);

    // Report a failing BIST only at its end, when the status names every failing macro
    if (early !== 32'd0 || data !== 32'h1) begin
      $display("BIST_STATUS reads %08h after BIST, failing macros:%s", data, failing_macros(data));
      if (early !== 32'd0)
        fail($sformatf("BIST_STATUS reads %08h before March C- can end, expected 0", early));
      fail($sformatf("BIST_STATUS reads %08h after BIST, expected 1", data));
    end
    expect_register(STATUS, 32'h6);

    // Run BIST again after a core reset and read its status just after the end
    judge_core = 1'b0;
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    judge_core = 1'b1;
    wait_core(INIT_CYCLES + 8);
    expect_register(BIST_STATUS, 32'd0);
    bist_status_at(MARCH_CYCLES + BIST_LATENCY_CYCLES + BIST_TOLERANCE_CYCLES, 1'b1, data);
    if (data !== 32'h1)
      fail($sformatf("BIST_STATUS reads %08h just after March C- has ended, expected 1, failing macros:%s",
                     data, failing_macros(data)));
    if (side_moved != moved_before || beats_moved != beats_before)
      fail("a data port took a word in mbist mode");

    // Leave mbist mode, reload the table and check CUs again
    traffic_on = 1'b0;
    judge_core = 1'b0;
    core_rst_n = 1'b0;
    #(CORE_RESET_NS / 2);
    mbist_mode = 1'b0;
    #(CORE_RESET_NS / 2);
    core_rst_n = 1'b1;
    judge_core = 1'b1;
    wait_core(INIT_CYCLES + 8);
    expect_register(BIST_STATUS, 32'd0);
    expect_register(STATUS, 32'd0);
    load_bincost();
    start_traffic(0, 3);
    wait_results(3);
    expect_cu_count();
  endtask

  // Time the probability word
  realtime probability_time;
  always @(posedge core_clk)
    if (core_rst_n && side_valid && side_ready && side_word == SIDE_WORDS - 1)
      probability_time <= $realtime;

  // Release a held CU's probability words a number of core cycles after a table access offers its
  // second-to-last byte. Offer a read's only byte a ring cycle late, so that both kinds count alike.
  task automatic collide_table_access(input bit write, input int serial, input int delay,
                                      output logic [31:0] status, output real offset);
    int q;
    int offers;
    realtime released;
    wait (side_word == SIDE_WORDS - 2 && side_serial == serial);
    q = (5 * serial + 3) % 128;
    ring_write(BINCOST_ADDR, q);

    // Store or read the word that the table already holds, so that the CU's result is unchanged
    offers = ring_offers;
    fork
      begin
        if (write) begin
          ring_write(BINCOST_DATA, bincost_mem[q]);
        end else begin
          ring_step();
          expect_register(BINCOST_DATA, bincost_mem[q]);
        end
      end
      begin
        wait (ring_offers == offers + (write ? 4 : 0));
        wait_core(delay);
        released = $realtime;
        side_release_serial = serial + 1;
      end
    join
    wait (probability_time > released);
    offset = (probability_time - ring_sent_time) / core_period_ns;

    // Check bits 3:1 clear
    ring_read(STATUS, status);
    if ((status & ~(TABLE_MIXED | 32'h1)) !== 32'd0)
      fail($sformatf("STATUS reads %08h after a BINCOST_DATA %s across CU %0d's cost load, expected bits 3:1 clear",
                     status, write ? "write" : "read", serial));
  endtask

  task automatic run_status_mixed();
    bit mixed [MIXED_DELAYS];
    logic [31:0] data;
    real offset;
    int serial;
    int first_hit;
    int last_hit;
    int hits;
    int middle;

    // Check the idle table load
    expect_register(STATUS, 32'd0);
    $display("STATUS reads 0 after 128 table writes with no CU in flight");

    // Sweep writes over cost loads
    side_hold_word = SIDE_WORDS - 2;
    side_release_serial = 0;
    start_traffic(0, 1 << 30);
    serial = 0;
    for (int delay = 0; delay < MIXED_DELAYS; delay++) begin
      collide_table_access(1'b1, serial, delay, data, offset);
      mixed[delay] = data[4];
      $display("write, delay %0d: CU %0d's probability word at %0.1f cycles from the last request byte, STATUS %08h",
               delay, serial, offset, data);
      serial = serial + 1;

      // Clear with bit 4 alone
      if (data[4]) begin
        ring_write(STATUS, TABLE_MIXED);
        expect_register(STATUS, 32'd0, TABLE_MIXED);
      end
    end

    // Expect one window of hits
    first_hit = -1;
    last_hit = -1;
    hits = 0;
    for (int delay = 0; delay < MIXED_DELAYS; delay++) begin
      if (mixed[delay]) begin
        if (first_hit < 0)
          first_hit = delay;
        last_hit = delay;
        hits = hits + 1;
      end
    end
    if (hits == 0)
      fail("no BINCOST_DATA write across a CU's cost load set STATUS bit 4");
    if (hits != last_hit - first_hit + 1)
      fail($sformatf("STATUS bit 4 was set by %0d writes spread over delays %0d to %0d, expected one run",
                     hits, first_hit, last_hit));
    if (first_hit < MIXED_MARGIN || last_hit > MIXED_DELAYS - 1 - MIXED_MARGIN)
      fail($sformatf("STATUS bit 4 was set from delay %0d to %0d, expected clear delays at both ends of 0 to %0d",
                     first_hit, last_hit, MIXED_DELAYS - 1));
    if (hits < MIXED_WINDOW_MIN || hits > MIXED_WINDOW_MAX)
      fail($sformatf("STATUS bit 4 was set by writes at %0d delays, expected %0d to %0d",
                     hits, MIXED_WINDOW_MIN, MIXED_WINDOW_MAX));
    $display("writes at delays %0d to %0d set STATUS bit 4, and writes before and after the cost load left it clear",
             first_hit, last_hit);

    // Sweep reads over the window
    for (int delay = first_hit; delay <= last_hit; delay++) begin
      collide_table_access(1'b0, serial, delay, data, offset);
      $display("read, delay %0d: CU %0d's probability word at %0.1f cycles from the last request byte, STATUS %08h",
               delay, serial, offset, data);
      if (data[4])
        fail($sformatf("a BINCOST_DATA read at delay %0d set STATUS bit 4", delay));
      serial = serial + 1;
    end
    $display("reads across the cost load left STATUS bit 4 clear");

    // Set the flag, then drain
    middle = (first_hit + last_hit) / 2;
    collide_table_access(1'b1, serial, middle, data, offset);
    if (!data[4])
      fail($sformatf("a write at delay %0d, inside the window, left STATUS bit 4 clear", middle));
    side_hold_word = -1;
    finish_traffic(1);
    wait_core(200);
    expect_register(STATUS, TABLE_MIXED);
    $display("STATUS reads %08h with no CU in flight", TABLE_MIXED);

    // Write zero to bit 4
    ring_write(STATUS, ~TABLE_MIXED);
    expect_register(STATUS, TABLE_MIXED);
    ring_write(STATUS, 32'd0);
    expect_register(STATUS, TABLE_MIXED);
    $display("writes of STATUS with bit 4 clear answered status 0 and kept the flag");

    // Clear by writing all ones
    ring_write(STATUS, 32'hFFFFFFFF);
    expect_register(STATUS, 32'd0);
    $display("a write of all ones to STATUS answered status 0 and cleared the flag");

    // Set the flag once more
    serial = res_serial;
    side_hold_word = SIDE_WORDS - 2;
    side_release_serial = serial;
    start_traffic(serial, serial + 1);
    collide_table_access(1'b1, serial, middle, data, offset);
    if (!data[4])
      fail($sformatf("a write at delay %0d, inside the window, left STATUS bit 4 clear", middle));
    side_hold_word = -1;
    wait_results(serial + 1);
    wait_core(200);
    expect_register(STATUS, TABLE_MIXED);

    // Keep the flag through a ring reset
    ring_reset(RING_RESET_NS);
    expect_register(STATUS, TABLE_MIXED);
    $display("the flag stayed set through a ring reset");

    // Clear by a core reset
    core_reset(CORE_RESET_NS);
    wait_core(INIT_CYCLES + 8);
    expect_register(STATUS, 32'd0);
    $display("a core reset cleared the flag");
    expect_cu_count();
  endtask

  // Sequence
  initial begin
    smp_valid = 1'b0;
    smp_data = '0;
    side_valid = 1'b0;
    side_data = '0;
    res_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    mbist_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    traffic_on = 1'b0;
    load_req = 1'b0;
    restart_serial = 0;
    cu_end = 0;
    side_gap_pct = 0;
    side_hold_word = -1;
    side_release_serial = 0;
    beat_gap_pct = 0;
    res_stall_pct = 0;
    ring_stall_pct = 0;
    judge_core = 1'b0;
    judge_ring = 1'b0;
    ring_expect = 1'b0;
    core_cycle = 0;
    ring_cycle = 0;
    words_checked = 0;
    packets_checked = 0;
    mismatches = 0;
    interrupted = 0;
    ring_offers = 0;
    side_moved = 0;
    beats_moved = 0;
    res_pending = 1'b0;
    ring_pending = 1'b0;
    reset_edges = 0;
    ring_reset_edges = 0;
    quiet_left = 0;
    n_cu = 1;
    side_serial = 0;
    side_word = 0;
    header_serial = -1;
    beat_serial = 0;
    beat_index = 0;
    res_serial = 0;
    res_word = 0;
    res_idle = 0;
    last_beat_cycle = 0;
    packets_since_reset = 0;
    #0;
    side_rng = seed * 32'h9E3779B9 + 1;
    beat_rng = seed * 32'h85EBCA6B + 2;
    res_rng = seed * 32'hC2B2AE35 + 3;
    ring_rng = seed * 32'h27D4EB2F + 4;

    // Choose the case set
    table_name = "bincost";
    case (test_name)
      "workload", "cu16", "escape32", "mixed": set_name = test_name;
      "stalls", "reset_core", "ring", "mbist": set_name = "mixed";
      "reset_ring", "reset_both": set_name = "cu16";
      "status_mixed": set_name = "cu16";
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    load_cases();
    $display("run %s on set %s, core period %0.3f ns", test_name, set_name, core_period_ns);

    // Bring the block up and load the bin-cost table
    power_up(test_name == "reset_both");
    load_bincost();

    case (test_name)
      "workload": run_stream("cu32_interval_cycles");
      "cu16": run_stream("cu16_interval_cycles");
      "escape32": run_stream("escape32_interval_cycles");
      "mixed": begin
        run_stream("");
        run_heavy();
      end
      "stalls": run_stalls();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "ring": run_ring();
      "mbist": run_mbist();
      "status_mixed": run_status_mixed();
      default: ;
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #2000000;
    fail("watchdog: the run did not finish in 2 ms");
  end

endmodule
