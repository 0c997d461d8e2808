// Control and status registers

module plt_regs #(
  parameter int MAP_WIDTH = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        mbist_mode,
  input  logic        busy,
  input  logic        cu_done,
  input  logic        request,
  input  logic        request_write,
  input  logic [6:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] reply_data,
  output logic        reply_unmapped,
  output logic        table_ce,
  output logic        table_we,
  output logic [6:0]  table_addr,
  output logic [63:0] table_wdata,
  // The upper half of a table word is not visible from the ring.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] table_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        table_grant,
  input  logic        cost_loading,
  output logic        bist_start,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [11:0] bist_fail_mask
);

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    TABLE,
    TABLE_READ,
    RELEASE
  } state_t;

  localparam logic [6:0] ID = 7'h00;
  localparam logic [6:0] CONFIG = 7'h01;
  localparam logic [6:0] STATUS = 7'h02;
  localparam logic [6:0] CU_COUNT = 7'h03;
  localparam logic [6:0] BINCOST_ADDR = 7'h04;
  localparam logic [6:0] BINCOST_DATA = 7'h05;
  localparam logic [6:0] BIST_CONTROL = 7'h06;
  localparam logic [6:0] BIST_STATUS = 7'h07;
  localparam logic [6:0] LAST_REGISTER = BIST_STATUS;
  localparam logic [31:0] ID_VALUE = 32'h504C_5401;

  state_t      state;
  logic        request_synced;
  logic        command_write;
  logic [6:0]  command_address;
  logic [31:0] command_data;
  logic [31:0] read_value;
  logic [31:0] cu_count;
  logic [6:0]  bincost_addr;
  logic        table_access;
  logic        active;
  logic        gated_clk;
  logic        table_mixed;

  // Synchronize the ring request
  // Reset to 1, so that the core waits for a low request that has passed the synchronizer.
  plt_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request),
    .q   (request_synced)
  );

  // Stop the clock while idle
  assign active = state != IDLE || request_synced || cu_done;

  plt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active || rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Capture the command held by the ring node
  always_ff @(posedge gated_clk) begin
    if (state == IDLE && request_synced) begin
      command_write <= request_write;
      command_address <= request_address;
      command_data <= request_data;
    end
  end

  // Read multiplexer
  always_comb begin
    case (command_address)
      ID: read_value = ID_VALUE;
      CONFIG: read_value = {26'b0, 6'(MAP_WIDTH)};
      STATUS: read_value = {27'b0, table_mixed, bist_fail, bist_done, mbist_mode, busy};
      CU_COUNT: read_value = cu_count;
      BINCOST_ADDR: read_value = {25'b0, bincost_addr};
      BIST_STATUS: read_value = {18'b0, bist_fail_mask, bist_fail, bist_done};
      default: read_value = '0;
    endcase
  end

  // Handshake and table access
  // Wait after a reset and after every reply until the request is low, so that an open request
  // is never served twice.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= RELEASE;
      acknowledge <= 1'b0;
      table_ce <= 1'b0;
    end else if (!request_synced) begin
      // Return to idle once the request falls. Before the reply, a fall means that a ring reset
      // withdrew the request, and its access is abandoned.
      state <= IDLE;
      acknowledge <= 1'b0;
      table_ce <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (command_address == BINCOST_DATA) begin
            state <= TABLE;
            table_ce <= 1'b1;
          end else begin
            state <= RELEASE;
            acknowledge <= 1'b1;
          end
        end
        TABLE: begin
          if (table_grant && command_write) begin
            state <= RELEASE;
            acknowledge <= 1'b1;
            table_ce <= 1'b0;
          end else if (table_grant) begin
            state <= TABLE_READ;
            table_ce <= 1'b0;
          end
        end
        TABLE_READ: begin
          state <= RELEASE;
          acknowledge <= 1'b1;
        end
        RELEASE: begin
          // Wait for the request to fall
        end
      endcase
    end
  end

  // Reply held while the acknowledge is up
  always_ff @(posedge gated_clk) begin
    if (state == EXECUTE) begin
      reply_data <= read_value;
      reply_unmapped <= command_address > LAST_REGISTER;
    end else if (state == TABLE_READ) begin
      reply_data <= table_rdata[31:0];
    end
  end

  // Bin-cost table port
  assign table_access = table_ce && table_grant;
  assign table_we = command_write;
  assign table_addr = bincost_addr;
  assign table_wdata = {32'b0, command_data};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      bincost_addr <= '0;
    end else if (state == EXECUTE && command_write && command_address == BINCOST_ADDR) begin
      bincost_addr <= command_data[6:0];
    end else if (table_access && table_we) begin
      bincost_addr <= bincost_addr + 7'd1;
    end
  end

  // STATUS bit 4: a table write stored while the side unit loads a CU's context costs, sticky until a
  // ring write to STATUS with bit 4 set or a core reset
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      table_mixed <= 1'b0;
    end else if (table_access && table_we && cost_loading) begin
      table_mixed <= 1'b1;
    end else if (state == EXECUTE && command_write && command_address == STATUS && command_data[4]) begin
      table_mixed <= 1'b0;
    end
  end

  // Start the memory BIST
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= state == EXECUTE && command_write && command_address == BIST_CONTROL
                    && command_data[0] && mbist_mode;
    end
  end

  // Count completed CUs
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cu_count <= '0;
    end else if (cu_done) begin
      cu_count <= cu_count + 32'd1;
    end
  end

endmodule
