// Security association table: SPI, salt and next sequence number for 64 SAs in
// registers with one write enable each, plus the armed and exhausted bits.
// Synthesis turns each entry's enable into a clock gate.
// Commands from the register block and the framer's per-frame update share one
// write bus, and an update in the same cycle as a command delays the command.
module sa_context (
  input  logic               clk,
  input  logic               rst,

  input  logic [5:0]         ctx_sa,
  output logic               ctx_armed,
  output logic               ctx_exhausted,
  output logic [31:0]        ctx_spi,
  output logic [31:0]        ctx_salt,
  output logic [31:0]        ctx_seq,
  input  logic               ctx_update,
  input  logic [31:0]        ctx_update_seq,
  input  logic               ctx_update_exhausted,
  output logic               ctx_grant,

  input  logic               cmd_valid,
  input  logic [1:0]         cmd_op,
  input  logic [5:0]         cmd_sa,
  input  logic [3:0]         cmd_row,
  input  logic [31:0]        cmd_spi,
  input  logic [31:0]        cmd_salt,
  input  logic [31:0]        cmd_seq,
  input  logic               cmd_busy_in,
  output logic               cmd_done,
  output logic               cmd_refused,

  output logic [63:0]        armed,
  output logic [63:0]        exhausted,
  input  logic [5:0]         seq_rd_sa,
  output logic [31:0]        seq_rd_data
);

  localparam logic [1:0] OP_KEY_ROW = 2'd0;
  localparam logic [1:0] OP_ARM = 2'd1;
  localparam logic [1:0] OP_DISARM = 2'd2;

  logic [63:0][31:0] entry_spi;
  logic [63:0][31:0] entry_salt;
  logic [63:0][31:0] entry_seq;

  // command arbitration
  logic cmd_waiting;
  logic cmd_run;
  logic cmd_refuse;
  logic arm_run;
  logic disarm_run;
  logic key_run;
  logic [63:0] key_fresh;

  assign ctx_grant = 1'b1;
  assign cmd_run = (cmd_valid | cmd_waiting) & ~ctx_update;

  always_comb begin
    case (cmd_op)
      OP_KEY_ROW: cmd_refuse = cmd_busy_in | armed[cmd_sa];
      OP_ARM:     cmd_refuse = cmd_busy_in | ~key_fresh[cmd_sa];
      OP_DISARM:  cmd_refuse = 1'b0;
      default:    cmd_refuse = 1'b1;
    endcase
  end

  assign arm_run = cmd_run & ~cmd_refuse & (cmd_op == OP_ARM);
  assign disarm_run = cmd_run & (cmd_op == OP_DISARM);
  assign key_run = cmd_run & ~cmd_refuse & (cmd_op == OP_KEY_ROW);

  // Key load tracking. An SA's key is fresh once rows 0 to 15 of that SA were
  // written in order, and ARM consumes it, so a sequence number can never
  // restart under a key that already carried it. Any other accepted row of
  // that SA clears it, so a partial rewrite never arms a mixed key.
  logic       load_valid;
  logic [5:0] load_sa;
  logic [3:0] load_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
      load_sa <= '0;
      load_row <= '0;
    end else if (key_run) begin
      if (cmd_row == 4'd0) begin
        load_valid <= 1'b1;
        load_sa <= cmd_sa;
        load_row <= 4'd1;
      end else if (load_valid && load_sa == cmd_sa && load_row == cmd_row && cmd_row != 4'd15) begin
        load_row <= load_row + 4'd1;
      end else begin
        load_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      key_fresh <= '0;
    end else begin
      if (key_run) begin
        key_fresh[cmd_sa] <= cmd_row == 4'd15 && load_valid && load_sa == cmd_sa && load_row == 4'd15;
      end
      if (arm_run) begin
        key_fresh[cmd_sa] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_waiting <= 1'b0;
      cmd_done <= 1'b0;
      cmd_refused <= 1'b0;
    end else begin
      cmd_waiting <= (cmd_valid | cmd_waiting) & ctx_update;
      cmd_done <= cmd_run;
      cmd_refused <= cmd_run & cmd_refuse;
    end
  end

  // framer read port
  assign ctx_armed = armed[ctx_sa];
  assign ctx_exhausted = exhausted[ctx_sa];
  assign ctx_spi = entry_spi[ctx_sa];
  assign ctx_salt = entry_salt[ctx_sa];
  assign ctx_seq = entry_seq[ctx_sa];

  assign seq_rd_data = armed[seq_rd_sa] ? entry_seq[seq_rd_sa] : 32'd0;

  // Every entry takes the same write bus, so only the clock enable is per entry.
  // An update leaves SPI and salt as they are by writing back the values read.
  logic [31:0] write_spi;
  logic [31:0] write_salt;
  logic [31:0] write_seq;

  assign write_spi = arm_run ? cmd_spi : ctx_spi;
  assign write_salt = arm_run ? cmd_salt : ctx_salt;
  assign write_seq = arm_run ? cmd_seq : ctx_update_seq;

  for (genvar index = 0; index < 64; index++) begin : g_entry
    logic        write_enable;
    logic [31:0] spi;
    logic [31:0] salt;
    logic [31:0] seq;

    assign write_enable = (ctx_update & (ctx_sa == 6'(index))) | (arm_run & (cmd_sa == 6'(index)));

    always_ff @(posedge clk) begin
      if (write_enable) begin
        spi <= write_spi;
        salt <= write_salt;
        seq <= write_seq;
      end
    end

    assign entry_spi[index] = spi;
    assign entry_salt[index] = salt;
    assign entry_seq[index] = seq;
  end

  // state bits
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= '0;
      exhausted <= '0;
    end else begin
      if (ctx_update & ctx_update_exhausted) begin
        exhausted[ctx_sa] <= 1'b1;
      end
      if (arm_run) begin
        armed[cmd_sa] <= 1'b1;
        exhausted[cmd_sa] <= cmd_seq == 32'hFFFF_FFFF;
      end
      if (disarm_run) begin
        armed[cmd_sa] <= 1'b0;
      end
    end
  end

endmodule
