// Smoke test of the assembled block: reset, SA set-up over APB, one encrypted,
// one clear and one compressible frame, with egress lengths and counters checked.
// Ciphertext and tags are left to the block testbench.
`timescale 1ns / 1ps

module galaxite_ice_smoke_tb;

  localparam realtime CLK_HALF = 0.4545;
  localparam realtime PCLK_HALF = 5.0;
  localparam int SA = 5;
  localparam logic [31:0] SPI = 32'hA5A5_0005;
  localparam logic [31:0] SALT = 32'h0102_0304;
  localparam logic [31:0] SEQ = 32'h0000_0010;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic        ingress_valid = 1'b0;
  logic        ingress_ready;
  logic [63:0] ingress_data = '0;
  logic [1:0]  ingress_keep = 2'b11;
  logic        ingress_first = 1'b0;
  logic        ingress_last = 1'b0;
  logic [5:0]  ingress_sa = '0;
  logic        ingress_clear = 1'b0;

  logic        egress_valid;
  logic        egress_ready = 1'b1;
  logic [63:0] egress_data;
  logic [1:0]  egress_keep;
  logic        egress_first;
  logic        egress_last;
  logic        egress_error;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  logic [15:0] scan_out;

  int errors = 0;
  byte unsigned sent_frame[$][$];
  logic apb_pslverr_seen;

  always #(CLK_HALF) clk = !clk;
  always #(PCLK_HALF) pclk = !pclk;

  galaxite_ice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ingress_valid (ingress_valid),
    .ingress_ready (ingress_ready),
    .ingress_data  (ingress_data),
    .ingress_keep  (ingress_keep),
    .ingress_first (ingress_first),
    .ingress_last  (ingress_last),
    .ingress_sa    (ingress_sa),
    .ingress_clear (ingress_clear),
    .egress_valid  (egress_valid),
    .egress_ready  (egress_ready),
    .egress_data   (egress_data),
    .egress_keep   (egress_keep),
    .egress_first  (egress_first),
    .egress_last   (egress_last),
    .egress_error  (egress_error),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Watchdog
  initial begin
    #200us;
    $display("SMOKE FAIL: watchdog");
    $finish;
  end

  // APB access; the bus is driven just after the clock edge
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int cycles = 0;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_pready) break;
      cycles++;
      if (cycles > 200) begin
        $display("SMOKE FAIL: APB access to %03h never ended", addr);
        $finish;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input logic expect_error = 1'b0);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, addr, wdata, rdata, error);
    if (error !== expect_error) begin
      $display("SMOKE FAIL: write %03h = %08h ended with pslverr %b", addr, wdata, error);
      errors++;
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic error;
    apb_access(1'b0, addr, 32'd0, rdata, error);
    if (error !== 1'b0) begin
      $display("SMOKE FAIL: read %03h ended with pslverr", addr);
      errors++;
    end
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    apb_read(addr, rdata);
    if (rdata !== expected) begin
      $display("SMOKE FAIL: %s reads %08h, expected %08h", name, rdata, expected);
      errors++;
    end else begin
      $display("smoke: %s = %08h", name, rdata);
    end
  endtask

  // Key rows 0 to 15 of the SA, fixed values
  task automatic load_key();
    for (int row = 0; row < 16; row++) begin
      apb_write(12'h010, {4{8'(row)}});
      apb_write(12'h014, {4{8'(row + 16)}});
      apb_write(12'h018, {4{8'(row + 32)}});
      apb_write(12'h01C, {4{8'(row + 48)}});
      apb_write(12'h104, {12'd0, 4'(row), 2'd0, 6'(SA), 6'd0, 2'd0});
    end
  endtask

  // CRC-32 of IEEE 802.3, reflected
  function automatic logic [31:0] crc32(input byte unsigned bytes[$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      crc = crc ^ 32'(bytes[i]);
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  // Ingress frame: header, payload and CRC, 4 or 8 bytes on the last word
  task automatic send_frame(input byte unsigned payload[$], input logic clear, input logic [5:0] sa,
                            input int header_len = 24, input logic corrupt = 1'b0);
    byte unsigned frame[$];
    logic [31:0] crc;
    int words;
    for (int i = 0; i < header_len; i++) begin
      frame.push_back(byte'(32'h40 + i));
    end
    foreach (payload[i]) begin
      frame.push_back(payload[i]);
    end
    crc = crc32(frame) ^ {31'd0, corrupt};
    frame.push_back(crc[31:24]);
    frame.push_back(crc[23:16]);
    frame.push_back(crc[15:8]);
    frame.push_back(crc[7:0]);
    sent_frame.push_back(frame);
    words = (frame.size() + 7) / 8;
    for (int w = 0; w < words; w++) begin
      logic [63:0] data = '0;
      for (int b = 0; b < 8; b++) begin
        if (w * 8 + b < frame.size()) begin
          data[63 - 8 * b -: 8] = frame[w * 8 + b];
        end
      end
      @(posedge clk);
      #0.1;
      ingress_valid = 1'b1;
      ingress_data = data;
      ingress_first = (w == 0);
      ingress_last = (w == words - 1);
      ingress_keep = (w == words - 1 && frame.size() % 8 == 4) ? 2'b10 : 2'b11;
      ingress_sa = sa;
      ingress_clear = clear;
      do begin
        @(posedge clk);
      end while (!ingress_ready);
      #0.1;
      ingress_valid = 1'b0;
    end
  endtask

  // Egress monitor
  int egress_bytes = 0;
  int egress_frames = 0;
  int frame_bytes[$];
  logic frame_errors[$];
  logic in_frame = 1'b0;
  byte unsigned current[$];
  byte unsigned egress_frame[$][$];

  always @(posedge clk) begin
    if (rst_n && egress_valid && egress_ready) begin
      if (egress_first) begin
        if (in_frame) begin
          $display("SMOKE FAIL: egress_first inside a frame");
          errors++;
        end
        egress_bytes = 0;
        current.delete();
        in_frame = 1'b1;
      end else if (!in_frame) begin
        $display("SMOKE FAIL: egress word outside a frame");
        errors++;
      end
      egress_bytes += (egress_keep == 2'b11) ? 8 : 4;
      for (int b = 0; b < ((egress_keep == 2'b11) ? 8 : 4); b++) begin
        current.push_back(egress_data[63 - 8 * b -: 8]);
      end
      if (egress_last) begin
        egress_frame.push_back(current);
        frame_bytes.push_back(egress_bytes);
        frame_errors.push_back(egress_error);
        egress_frames++;
        in_frame = 1'b0;
        $display("smoke: egress frame %0d, %0d bytes, error %b", egress_frames, egress_bytes, egress_error);
      end
    end
  end

  task automatic wait_frames(input int count);
    int cycles = 0;
    while (egress_frames < count) begin
      @(posedge clk);
      cycles++;
      if (cycles > 20000) begin
        $display("SMOKE FAIL: %0d of %0d egress frames seen", egress_frames, count);
        $finish;
      end
    end
  endtask

  // Stimulus
  initial begin
    byte unsigned payload[$];
    logic [31:0] rdata;
    int ready_cycles;

    repeat (12) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    // Pclk registers
    apb_expect(12'h000, 32'h4749_4345, "ID");
    apb_expect(12'h100, 32'h0000_0801, "CTRL");
    apb_write(12'h800, 32'd0, 1'b1);

    load_key();

    // Arm; a key row write on an armed SA is refused, so is op 3
    apb_write(12'h020, SPI);
    apb_write(12'h024, SALT);
    apb_write(12'h028, SEQ);
    apb_write(12'h104, {18'd0, 6'(SA), 6'd0, 2'd1});
    apb_write(12'h104, {18'd0, 6'(SA), 6'd0, 2'd0}, 1'b1);
    apb_write(12'h104, {18'd0, 6'(SA), 6'd0, 2'd3}, 1'b1);
    apb_expect(12'h128, 32'h1 << SA, "SA_ARMED_LO");
    apb_expect(12'h200 + 12'(4 * SA), SEQ, "SA_SEQ");

    // Compression off for a known length
    apb_write(12'h100, 32'h0000_0800);

    // Scrub done, ingress open
    ready_cycles = 0;
    while (!ingress_ready && ready_cycles < 1000) begin
      @(posedge clk);
      ready_cycles++;
    end
    if (!ingress_ready) begin
      $display("SMOKE FAIL: ingress_ready never rose");
      errors++;
    end

    // Encrypted frame, 64-byte raw payload: 24 + 16 + (64 + 4) + 16 + 4 bytes
    payload.delete();
    for (int i = 0; i < 64; i++) begin
      payload.push_back(byte'(i * 37 + 11));
    end
    send_frame(payload, 1'b0, 6'(SA));
    wait_frames(1);

    // Clear frame leaves as it came
    send_frame(payload, 1'b1, 6'(SA));
    wait_frames(2);

    // Compressible frame with compression on
    apb_write(12'h100, 32'h0000_0801);
    payload.delete();
    for (int i = 0; i < 256; i++) begin
      payload.push_back(byte'(i % 8));
    end
    send_frame(payload, 1'b0, 6'(SA));
    wait_frames(3);

    // Short frame and a frame with a bad CRC are dropped, and the next
    // frame still pairs with its own compression result
    payload.delete();
    send_frame(payload, 1'b0, 6'(SA), 20);
    for (int i = 0; i < 64; i++) begin
      payload.push_back(byte'(i * 37 + 11));
    end
    send_frame(payload, 1'b0, 6'(SA), 24, 1'b1);
    send_frame(payload, 1'b0, 6'(SA));
    wait_frames(4);

    repeat (50) @(posedge clk);

    if (frame_bytes[3] != 128 || egress_frame[3][31] != 8'h12) begin
      $display("SMOKE FAIL: frame after the drops has %0d bytes and sequence byte %02h", frame_bytes[3], egress_frame[3][31]);
      errors++;
    end

    if (frame_bytes[0] != 128 || frame_errors[0] !== 1'b0) begin
      $display("SMOKE FAIL: encrypted frame of %0d bytes, expected 128", frame_bytes[0]);
      errors++;
    end
    if (frame_bytes[1] != 92 || frame_errors[1] !== 1'b0) begin
      $display("SMOKE FAIL: clear frame of %0d bytes, expected 92", frame_bytes[1]);
      errors++;
    end
    if (frame_bytes[2] % 4 != 0 || frame_bytes[2] >= 256 + 64) begin
      $display("SMOKE FAIL: compressed frame of %0d bytes", frame_bytes[2]);
      errors++;
    end

    // Content: header kept, ESP header and IV, trailing CRC of each frame
    for (int f = 0; f < 3; f++) begin
      byte unsigned body[$];
      logic [31:0] crc;
      int size;
      size = egress_frame[f].size();
      for (int i = 0; i < 24; i++) begin
        if (egress_frame[f][i] != sent_frame[f][i]) begin
          $display("SMOKE FAIL: frame %0d header byte %0d changed", f, i);
          errors++;
          break;
        end
      end
      body.delete();
      for (int i = 0; i < size - 4; i++) begin
        body.push_back(egress_frame[f][i]);
      end
      crc = crc32(body);
      if ({egress_frame[f][size - 4], egress_frame[f][size - 3], egress_frame[f][size - 2], egress_frame[f][size - 1]} != crc) begin
        $display("SMOKE FAIL: frame %0d trailing CRC wrong", f);
        errors++;
      end
    end
    if (egress_frame[1] != sent_frame[1]) begin
      $display("SMOKE FAIL: clear frame changed");
      errors++;
    end
    for (int f = 0; f < 3; f += 2) begin
      logic [31:0] seq;
      logic [127:0] esp;
      seq = SEQ + 32'(f / 2);
      esp = {SPI, seq, 32'd0, seq};
      for (int i = 0; i < 16; i++) begin
        if (egress_frame[f][24 + i] != esp[127 - 8 * i -: 8]) begin
          $display("SMOKE FAIL: frame %0d ESP header byte %0d is %02h", f, i, egress_frame[f][24 + i]);
          errors++;
          break;
        end
      end
    end

    apb_expect(12'h140, 32'd6, "FRAMES_IN");
    apb_expect(12'h144, 32'd3, "FRAMES_ENCRYPTED");
    apb_expect(12'h148, 32'd1, "FRAMES_COMPRESSED");
    apb_expect(12'h14C, 32'd1, "FRAMES_CLEAR");
    apb_expect(12'h150, 32'd1, "CRC_ERRORS");
    apb_expect(12'h154, 32'd1, "DROP_FORMAT");
    apb_expect(12'h158, 32'd0, "DROP_SA");
    apb_expect(12'h200 + 12'(4 * SA), SEQ + 3, "SA_SEQ");
    apb_expect(12'h120, 32'd0, "SA_BUSY_LO");

    // Exhaustion: the last sequence number is sent, the next frame is dropped,
    // and the interrupt follows IRQ_STATUS and IRQ_ENABLE. ARM consumed the
    // key, so the SA is armed again only after a fresh one.
    apb_write(12'h110, 32'd1);
    apb_write(12'h104, {18'd0, 6'(SA), 6'd0, 2'd2});
    load_key();
    apb_write(12'h020, SPI);
    apb_write(12'h024, SALT);
    apb_write(12'h028, 32'hFFFF_FFFE);
    apb_write(12'h104, {18'd0, 6'(SA), 6'd0, 2'd1});
    send_frame(payload, 1'b0, 6'(SA));
    wait_frames(5);
    repeat (10) @(posedge pclk);
    if (apb_irq !== 1'b1) begin
      $display("SMOKE FAIL: no interrupt after exhaustion");
      errors++;
    end
    apb_expect(12'h10C, 32'd1, "IRQ_STATUS");
    apb_expect(12'h130, 32'h1 << SA, "SA_EXHAUSTED_LO");
    send_frame(payload, 1'b0, 6'(SA));
    repeat (300) @(posedge clk);
    apb_expect(12'h158, 32'd1, "DROP_SA");
    apb_write(12'h10C, 32'd1);
    repeat (6) @(posedge pclk);
    if (apb_irq !== 1'b0) begin
      $display("SMOKE FAIL: interrupt stays after IRQ_STATUS is cleared");
      errors++;
    end
    if (egress_frames != 5) begin
      $display("SMOKE FAIL: %0d egress frames, expected 5", egress_frames);
      errors++;
    end

    // Core reset: core accesses end at once with an error
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    apb_access(1'b0, 12'h140, 32'd0, rdata, apb_pslverr_seen);
    if (!apb_pslverr_seen || rdata !== 32'd0) begin
      $display("SMOKE FAIL: core read in core reset gave %08h, pslverr %b", rdata, apb_pslverr_seen);
      errors++;
    end
    apb_expect(12'h000, 32'h4749_4345, "ID in core reset");
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    apb_expect(12'h128, 32'd0, "SA_ARMED_LO after reset");
    apb_expect(12'h140, 32'd0, "FRAMES_IN after reset");

    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
