// APB slave with the block's registers, in pclk, and the core's control and
// status registers, in clk. Registers of the pclk side answer with no wait state.
// An access to a core register is passed to clk by a four-phase request and
// acknowledge, each through sync_2ff, with address, data and staging held in
// pclk registers until the acknowledge returns. The core side runs reads,
// writes and commands, and keeps the counters and the interrupt state.
module apb_regs (
  input  logic         pclk,
  input  logic         apb_hold,
  input  logic         apb_rst,
  input  logic         core_rst_seen_in_pclk,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         clk,
  input  logic         core_hold,
  input  logic         core_rst,
  output logic         ctrl_compress_en,
  output logic [7:0]   ctrl_margin,
  output logic         cmd_valid,
  output logic [1:0]   cmd_op,
  output logic [5:0]   cmd_sa,
  output logic [31:0]  cmd_spi,
  output logic [31:0]  cmd_salt,
  output logic [31:0]  cmd_seq,
  input  logic         cmd_done,
  input  logic         cmd_refused,
  output logic         kw_valid,
  input  logic         kw_ready,
  output logic [5:0]   kw_sa,
  output logic [3:0]   kw_row,
  output logic [127:0] kw_data,
  input  logic [63:0]  busy,
  input  logic [63:0]  armed,
  input  logic [63:0]  exhausted,
  output logic [5:0]   seq_rd_sa,
  input  logic [31:0]  seq_rd_data,
  input  logic         scrub_busy,
  input  logic [3:0]   frames_in_flight,
  input  logic         frame_in,
  input  logic         ev_encrypted,
  input  logic         ev_compressed,
  input  logic         ev_clear,
  input  logic         ev_crc_error,
  input  logic         ev_drop_format,
  input  logic         ev_drop_sa,
  input  logic         ev_exhausted
);

  localparam logic [31:0] BLOCK_ID = 32'h4749_4345;

  // Word addresses, byte address bits 11:2
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_KEY_STAGE0   = 10'h004;
  localparam logic [9:0] ADDR_KEY_STAGE1   = 10'h005;
  localparam logic [9:0] ADDR_KEY_STAGE2   = 10'h006;
  localparam logic [9:0] ADDR_KEY_STAGE3   = 10'h007;
  localparam logic [9:0] ADDR_SPI_STAGE    = 10'h008;
  localparam logic [9:0] ADDR_SALT_STAGE   = 10'h009;
  localparam logic [9:0] ADDR_SEQ_STAGE    = 10'h00A;
  localparam logic [9:0] ADDR_CTRL         = 10'h040;
  localparam logic [9:0] ADDR_CMD          = 10'h041;
  localparam logic [9:0] ADDR_STATUS       = 10'h042;
  localparam logic [9:0] ADDR_IRQ_STATUS   = 10'h043;
  localparam logic [9:0] ADDR_IRQ_ENABLE   = 10'h044;
  localparam logic [9:0] ADDR_SA_BUSY_LO   = 10'h048;
  localparam logic [9:0] ADDR_SA_BUSY_HI   = 10'h049;
  localparam logic [9:0] ADDR_SA_ARMED_LO  = 10'h04A;
  localparam logic [9:0] ADDR_SA_ARMED_HI  = 10'h04B;
  localparam logic [9:0] ADDR_SA_EXH_LO    = 10'h04C;
  localparam logic [9:0] ADDR_SA_EXH_HI    = 10'h04D;
  localparam logic [9:0] ADDR_COUNTER_BASE = 10'h050;
  localparam int         COUNTERS          = 7;

  localparam logic [1:0] OP_KEY_ROW = 2'd0;
  localparam logic [1:0] OP_INVALID = 2'd3;

  // ---------------------------------------------------------------------------
  // APB side
  // ---------------------------------------------------------------------------

  logic [9:0]  apb_word;
  logic        is_pclk_reg;
  logic        is_core_reg;
  logic        selected;
  logic        start;
  logic        resumed;
  logic        access_open;
  logic        waiting;
  logic        req;
  logic        ack_pclk;
  logic        respond;
  logic [31:0] respond_data;
  logic        respond_error;
  logic [31:0] pclk_rdata;

  logic [31:0] key_stage [4];
  logic [31:0] spi_stage;
  logic [31:0] salt_stage;
  logic [31:0] seq_stage;

  logic [9:0]  held_word;
  logic        held_write;
  logic [31:0] held_wdata;

  logic [31:0] core_rdata;
  logic        core_error;
  logic        ack;
  logic        irq_line;
  logic        irq_pclk;

  assign apb_word = apb_paddr[11:2];

  // Address decode
  always_comb begin
    is_pclk_reg = 1'b0;
    is_core_reg = 1'b0;
    pclk_rdata = 32'd0;
    case (apb_word)
      ADDR_ID: begin
        is_pclk_reg = 1'b1;
        pclk_rdata = BLOCK_ID;
      end
      ADDR_KEY_STAGE0,
      ADDR_KEY_STAGE1,
      ADDR_KEY_STAGE2,
      ADDR_KEY_STAGE3: begin
        is_pclk_reg = 1'b1;
        pclk_rdata = key_stage[apb_word[1:0]];
      end
      ADDR_SPI_STAGE: begin
        is_pclk_reg = 1'b1;
        pclk_rdata = spi_stage;
      end
      ADDR_SALT_STAGE: begin
        is_pclk_reg = 1'b1;
        pclk_rdata = salt_stage;
      end
      ADDR_SEQ_STAGE: begin
        is_pclk_reg = 1'b1;
        pclk_rdata = seq_stage;
      end
      ADDR_CTRL,
      ADDR_CMD,
      ADDR_STATUS,
      ADDR_IRQ_STATUS,
      ADDR_IRQ_ENABLE,
      ADDR_SA_BUSY_LO,
      ADDR_SA_BUSY_HI,
      ADDR_SA_ARMED_LO,
      ADDR_SA_ARMED_HI,
      ADDR_SA_EXH_LO,
      ADDR_SA_EXH_HI: begin
        is_core_reg = 1'b1;
      end
      default: begin
        is_core_reg = (apb_word[9:6] == 4'h2) || (apb_word >= ADDR_COUNTER_BASE && apb_word < ADDR_COUNTER_BASE + 10'(COUNTERS));
      end
    endcase
  end

  // An access is taken in its setup phase, or in its access phase when that
  // began while this side was in reset. The one cycle with apb_pready high
  // ends the access, so nothing is taken then.
  assign selected = apb_psel && !waiting && !apb_pready && !apb_hold && !apb_rst;
  assign start = selected && !access_open;
  assign resumed = selected && access_open;

  // Response of this cycle
  always_comb begin
    respond = 1'b0;
    respond_data = 32'd0;
    respond_error = 1'b0;
    if (start && !is_core_reg) begin
      respond = 1'b1;
      respond_data = apb_pwrite ? 32'd0 : pclk_rdata;
      respond_error = !is_pclk_reg;
    end else if (start && core_rst_seen_in_pclk) begin
      respond = 1'b1;
      respond_error = 1'b1;
    end else if (waiting && core_rst_seen_in_pclk) begin
      respond = 1'b1;
      respond_error = 1'b1;
    end else if (resumed) begin
      respond = 1'b1;
      respond_error = 1'b1;
    end else if (waiting && req && ack_pclk) begin
      respond = 1'b1;
      respond_data = held_write ? 32'd0 : core_rdata;
      respond_error = core_error;
    end
  end

  // Staging registers. The reset clears them a cycle after it drops the
  // request, because the core can still take them while the request falls
  // through its synchronizer.
  always_ff @(posedge pclk) begin
    if (apb_rst && !req) begin
      for (int i = 0; i < 4; i++) begin
        key_stage[i] <= 32'd0;
      end
      spi_stage <= 32'd0;
      salt_stage <= 32'd0;
      seq_stage <= 32'd0;
    end else if (start && apb_pwrite) begin
      case (apb_word)
        ADDR_KEY_STAGE0,
        ADDR_KEY_STAGE1,
        ADDR_KEY_STAGE2,
        ADDR_KEY_STAGE3: key_stage[apb_word[1:0]] <= apb_pwdata;
        ADDR_SPI_STAGE: spi_stage <= apb_pwdata;
        ADDR_SALT_STAGE: salt_stage <= apb_pwdata;
        ADDR_SEQ_STAGE: seq_stage <= apb_pwdata;
        default: ;
      endcase
    end
  end

  // Core access held for the crossing
  always_ff @(posedge pclk) begin
    if (start && is_core_reg) begin
      held_word <= apb_word;
      held_write <= apb_pwrite;
      held_wdata <= apb_pwdata;
    end
  end

  // An access taken and not yet answered. It has no reset, so that an access
  // still selected through a reset of this side is answered with an error
  // afterwards and is never sent to the core a second time. Any cycle with
  // apb_psel low clears it.
  always_ff @(posedge pclk) begin
    if (!apb_psel || (respond && !apb_hold && !apb_rst)) begin
      access_open <= 1'b0;
    end else if (start) begin
      access_open <= 1'b1;
    end
  end

  // Request towards the core. A new request waits until the acknowledge of
  // the last one has fallen, which also covers a reset of this side that cut
  // a handshake short. The core reset withdraws a waiting request.
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      waiting <= 1'b0;
      req <= 1'b0;
    end else if (waiting && (core_rst_seen_in_pclk || (req && ack_pclk))) begin
      waiting <= 1'b0;
      req <= 1'b0;
    end else if (waiting && !req && !ack_pclk) begin
      req <= 1'b1;
    end else if (start && is_core_reg && !core_rst_seen_in_pclk) begin
      waiting <= 1'b1;
    end
  end

  sync_2ff u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_pclk)
  );

  // APB outputs, zero outside the ready cycle
  always_ff @(posedge pclk) begin
    if (apb_hold || apb_rst) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= respond;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_prdata <= respond_data;
      apb_pslverr <= respond_error;
    end
  end

  // Interrupt
  sync_2ff u_irq_sync (
    .clk (pclk),
    .d   (irq_line),
    .q   (irq_pclk)
  );

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= irq_pclk;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_EXEC,
    CORE_COMMAND,
    CORE_KEY_WRITE,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        req_core;
  logic [9:0]  core_word;
  logic        core_write;
  logic [31:0] core_wdata;
  logic        capture;
  logic        withdrawn;
  logic        answer;
  logic [31:0] read_data;
  logic [31:0] counter [COUNTERS];
  logic [COUNTERS-1:0] counter_event;
  logic        irq_status;
  logic        irq_enable;
  logic [9:0]  counter_index;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_core)
  );

  assign capture = (core_state == CORE_IDLE) && req_core && !core_hold;

  // Held access and staging, taken once the request is seen. They are stable
  // from before the request rises until a pclk cycle after it falls, far
  // longer than the two clk cycles in which it is still seen here.
  always_ff @(posedge clk) begin
    if (capture) begin
      core_word <= held_word;
      core_write <= held_write;
      core_wdata <= held_wdata;
      cmd_spi <= spi_stage;
      cmd_salt <= salt_stage;
      cmd_seq <= seq_stage;
      kw_data <= {key_stage[0], key_stage[1], key_stage[2], key_stage[3]};
    end
  end

  assign cmd_op = core_wdata[1:0];
  assign cmd_sa = core_wdata[13:8];
  assign kw_sa = core_wdata[13:8];
  assign kw_row = core_wdata[19:16];
  assign seq_rd_sa = core_word[5:0];

  // A request that falls before its answer was withdrawn by a reset of the APB
  // side. The access still completes here, but is not acknowledged, so that a
  // later request never takes its answer.
  always_ff @(posedge clk) begin
    if (core_rst || capture) begin
      withdrawn <= 1'b0;
    end else if (!req_core) begin
      withdrawn <= 1'b1;
    end
  end

  assign answer = req_core && !withdrawn;

  // Sequencing of one access
  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_state <= CORE_IDLE;
      ack <= 1'b0;
      cmd_valid <= 1'b0;
      kw_valid <= 1'b0;
      core_error <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (capture) begin
            core_state <= CORE_EXEC;
          end
        end
        CORE_EXEC: begin
          core_error <= 1'b0;
          if (core_write && core_word == ADDR_CMD && cmd_op != OP_INVALID) begin
            cmd_valid <= 1'b1;
            core_state <= CORE_COMMAND;
          end else begin
            core_error <= core_write && core_word == ADDR_CMD;
            ack <= answer;
            core_state <= answer ? CORE_ACK : CORE_IDLE;
          end
        end
        CORE_COMMAND: begin
          if (cmd_done && !cmd_refused && cmd_op == OP_KEY_ROW) begin
            kw_valid <= 1'b1;
            core_state <= CORE_KEY_WRITE;
          end else if (cmd_done) begin
            core_error <= cmd_refused;
            ack <= answer;
            core_state <= answer ? CORE_ACK : CORE_IDLE;
          end
        end
        CORE_KEY_WRITE: begin
          if (kw_ready) begin
            kw_valid <= 1'b0;
            ack <= answer;
            core_state <= answer ? CORE_ACK : CORE_IDLE;
          end
        end
        CORE_ACK: begin
          if (!req_core) begin
            ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // Read data
  assign counter_index = core_word - ADDR_COUNTER_BASE;

  always_comb begin
    read_data = 32'd0;
    case (core_word)
      ADDR_CTRL: read_data = {16'd0, ctrl_margin, 7'd0, ctrl_compress_en};
      ADDR_STATUS: read_data = {20'd0, frames_in_flight, 7'd0, scrub_busy};
      ADDR_IRQ_STATUS: read_data = {31'd0, irq_status};
      ADDR_IRQ_ENABLE: read_data = {31'd0, irq_enable};
      ADDR_SA_BUSY_LO: read_data = busy[31:0];
      ADDR_SA_BUSY_HI: read_data = busy[63:32];
      ADDR_SA_ARMED_LO: read_data = armed[31:0];
      ADDR_SA_ARMED_HI: read_data = armed[63:32];
      ADDR_SA_EXH_LO: read_data = exhausted[31:0];
      ADDR_SA_EXH_HI: read_data = exhausted[63:32];
      default: begin
        if (core_word[9:6] == 4'h2) begin
          read_data = seq_rd_data;
        end else if (counter_index < 10'(COUNTERS)) begin
          read_data = counter[counter_index[2:0]];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_EXEC && !core_write) begin
      core_rdata <= read_data;
    end else if (core_state == CORE_EXEC) begin
      core_rdata <= 32'd0;
    end
  end

  // Control register
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ctrl_compress_en <= 1'b1;
      ctrl_margin <= 8'd8;
    end else if (core_state == CORE_EXEC && core_write && core_word == ADDR_CTRL) begin
      ctrl_compress_en <= core_wdata[0];
      ctrl_margin <= core_wdata[15:8];
    end
  end

  // Interrupt state; a new exhaustion wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (core_rst) begin
      irq_status <= 1'b0;
      irq_enable <= 1'b0;
      irq_line <= 1'b0;
    end else begin
      if (ev_exhausted) begin
        irq_status <= 1'b1;
      end else if (core_state == CORE_EXEC && core_write && core_word == ADDR_IRQ_STATUS && core_wdata[0]) begin
        irq_status <= 1'b0;
      end
      if (core_state == CORE_EXEC && core_write && core_word == ADDR_IRQ_ENABLE) begin
        irq_enable <= core_wdata[0];
      end
      irq_line <= irq_status && irq_enable;
    end
  end

  // Frame counters, in register order
  assign counter_event = {ev_drop_sa, ev_drop_format, ev_crc_error, ev_clear, ev_compressed, ev_encrypted, frame_in};

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (core_rst) begin
        counter[i] <= 32'd0;
      end else if (counter_event[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

endmodule
