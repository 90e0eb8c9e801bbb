`timescale 1ns/100fs

// Stimulus, frame records and the testbench's own token decoder
package galaxite_ice_bench_pkg;
  import ice_model_pkg::*;

  // Hash of the four bytes from position p: bank in bits 1:0, row in bits 8:2
  function automatic int position_hash(byte_q bytes, int p);
    bit [10:0] v;
    v = 11'(bytes[p]) ^ (11'(bytes[p + 1]) << 1) ^ (11'(bytes[p + 2]) << 2) ^ (11'(bytes[p + 3]) << 3);
    return int'(v[8:0] ^ {7'h0, v[10:9]});
  endfunction

  // Own generator, so that a seed gives the same stimulus in every simulator
  class bench_random;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function byte unsigned any_byte();
      return byte'(next() >> 24);
    endfunction

    // Payloads
    function byte_q bytes(int count);
      byte_q result;
      repeat (count)
        result.push_back(any_byte());
      return result;
    endfunction

    // Runs, copies of earlier stretches and literals from a small alphabet
    function byte_q compressible(int count);
      byte_q result;
      while (result.size() < count) begin
        int choice;
        choice = range(0, 9);
        if (result.size() >= 8 && choice < 6) begin
          int distance;
          int length;
          distance = range(1, (result.size() < 2047) ? result.size() : 2047);
          length = range(3, 24);
          repeat (length)
            result.push_back(result[result.size() - distance]);
        end else if (choice < 8) begin
          byte unsigned value;
          value = 8'h40 + byte'(below(16));
          repeat (range(2, 12))
            result.push_back(value);
        end else begin
          repeat (range(1, 8))
            result.push_back(8'h40 + byte'(below(16)));
        end
      end
      while (result.size() > count)
        void'(result.pop_back());
      return result;
    endfunction

    // Copies of one 8-byte string whose first position hashes into row 0 of
    // the given bank, apart by 9 to 20 bytes. No other position hashes into
    // row 0 of any bank, so each copy's lookup finds the copy before it.
    function byte_q bucket_repeats(int count, int bank);
      byte_q result;
      byte_q pattern;
      bit start[$];
      bit fixed[$];
      pattern = {byte'(bank), 8'h0, 8'h0, 8'h0};
      repeat (4)
        pattern.push_back(any_byte());
      repeat (range(1, 7)) begin
        result.push_back(any_byte() | 8'h80);
        start.push_back(0);
        fixed.push_back(0);
      end
      while (result.size() < count) begin
        foreach (pattern[i]) begin
          result.push_back(pattern[i]);
          start.push_back(i == 0);
          fixed.push_back(1);
        end
        repeat (range(9, 20)) begin
          result.push_back(any_byte());
          start.push_back(0);
          fixed.push_back(0);
        end
      end
      while (result.size() > count)
        void'(result.pop_back());

      // Other positions that hash into a row 0 get a new filler byte
      for (int pass = 0; pass < 64; pass++) begin
        bit clean;
        clean = 1;
        for (int p = 0; p + 3 < result.size(); p++)
          if (!start[p] && position_hash(result, p) < 4) begin
            clean = 0;
            for (int change = p; change <= p + 3; change++)
              if (!fixed[change]) begin
                result[change] = any_byte();
                break;
              end
          end
        if (clean)
          break;
      end
      return result;
    endfunction

    // Repeats at one short distance, broken up by random bytes
    function byte_q close_repeats(int count, int distance);
      byte_q result;
      while (result.size() < count) begin
        repeat (range(1, 6))
          result.push_back(any_byte());
        if (result.size() >= distance) begin
          repeat (range(4, 13))
            result.push_back(result[result.size() - distance]);
        end
      end
      while (result.size() > count)
        void'(result.pop_back());
      return result;
    endfunction
  endclass

  // One frame from ingress to egress
  class frame_record;
    int index;
    string kind;
    byte_q header;
    byte_q payload;
    byte_q ingress;
    int sa;
    bit clear;
    bit bad_crc;
    bit started;
    bit stray;
    int inner_first = -1;

    // Reference model's answer, taken when the first word goes in
    outcome_e outcome;
    byte_q expected;
    bit expected_error;
    bit compressed;

    // Context the frame was encrypted under
    bit [127:0] rows[15];
    bit [31:0] spi;
    bit [31:0] salt;
    int margin;
    bit compress_enable;

    realtime first_time;
    realtime last_time;

    function int words();
      return (ingress.size() + 7) / 8;
    endfunction
  endclass

  // Frames
  function automatic byte_q crc_bytes(bit [31:0] crc);
    byte_q bytes;
    bytes.push_back(crc[31:24]);
    bytes.push_back(crc[23:16]);
    bytes.push_back(crc[15:8]);
    bytes.push_back(crc[7:0]);
    return bytes;
  endfunction

  // Frame builders, in a class so that the many calls stay calls
  class frame_builder;
    static function frame_record make(bench_random random, string kind, int sa, bit clear, byte_q payload,
                                      bit bad_crc);
      frame_record frame;
      bit [31:0] crc;
      frame = new();
      frame.kind = kind;
      frame.sa = sa;
      frame.clear = clear;
      frame.bad_crc = bad_crc;
      frame.header = random.bytes(24);
      frame.payload = payload;
      frame.ingress = {frame.header, payload};
      crc = crc32(frame.ingress);
      if (bad_crc)
        crc ^= 32'h1 << random.below(32);
      frame.ingress = {frame.ingress, crc_bytes(crc)};
      return frame;
    endfunction

    // Fewer than 28 bytes, still whole 32-bit words
    static function frame_record make_short(bench_random random, int sa, bit clear, int length);
      frame_record frame;
      frame = new();
      frame.kind = "short";
      frame.sa = sa;
      frame.clear = clear;
      frame.ingress = random.bytes(length);
      return frame;
    endfunction

    static function void rows(bit [255:0] key, output bit [127:0] key_row[16]);
      key_rows(key, key_row);
    endfunction
  endclass

  function automatic string hex_bytes(byte_q bytes, int first, int count);
    string text;
    text = "";
    for (int i = first; i < first + count && i < bytes.size(); i++)
      text = {text, $sformatf("%02x ", bytes[i])};
    return text;
  endfunction

  // Token decoder, written from the token format alone. It returns an empty
  // string when the tokens rebuild the payload, or what was wrong.
  function automatic string decode_tokens(byte_q tokens, output byte_q payload);
    int in_position;
    int group;
    payload = {};
    in_position = 0;
    group = 0;
    while (in_position < tokens.size()) begin
      byte unsigned flags;
      if (payload.size() > group * 8 + 8)
        return $sformatf("group %0d starts inside a match that runs to %0d", group, payload.size());
      flags = tokens[in_position];
      in_position++;
      if (in_position >= tokens.size() && payload.size() <= group * 8)
        return $sformatf("flag byte 0x%02x for group %0d holds no position of the payload", flags, group);
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        int position;
        bit flag;
        position = group * 8 + (7 - bit_index);
        flag = flags[bit_index];
        if (position < payload.size()) begin
          if (flag)
            return $sformatf("flag set for position %0d inside a match", position);
        end else if (in_position >= tokens.size()) begin
          if (flag)
            return $sformatf("flag set for position %0d past the end", position);
        end else if (!flag) begin
          payload.push_back(tokens[in_position]);
          in_position++;
        end else begin
          int length;
          int distance;
          if (in_position + 1 >= tokens.size())
            return $sformatf("match token at position %0d cut off", position);
          length = int'(tokens[in_position][7:5]) + 4;
          if (tokens[in_position][4:3] != 2'b00)
            return $sformatf("match token at position %0d has bits 4:3 set", position);
          distance = {tokens[in_position][2:0], tokens[in_position + 1]};
          in_position += 2;
          if (length > 8)
            return $sformatf("match length %0d at position %0d", length, position);
          if (distance < 1 || distance > payload.size())
            return $sformatf("distance %0d at position %0d reaches before the payload", distance, position);
          repeat (length)
            payload.push_back(payload[payload.size() - distance]);
        end
      end
      group++;
    end
    if (payload.size() > group * 8)
      return $sformatf("no flag byte for group %0d after a match to %0d", group, payload.size());
    return "";
  endfunction
endpackage

module galaxite_ice_tb;
  import ice_model_pkg::*;
  import galaxite_ice_bench_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_KEY_STAGE0 = 12'h010;
  localparam logic [11:0] REG_SPI_STAGE = 12'h020;
  localparam logic [11:0] REG_SALT_STAGE = 12'h024;
  localparam logic [11:0] REG_SEQ_STAGE = 12'h028;
  localparam logic [11:0] REG_CTRL = 12'h100;
  localparam logic [11:0] REG_CMD = 12'h104;
  localparam logic [11:0] REG_STATUS = 12'h108;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h10C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h110;
  localparam logic [11:0] REG_SA_BUSY_LO = 12'h120;
  localparam logic [11:0] REG_SA_BUSY_HI = 12'h124;
  localparam logic [11:0] REG_SA_ARMED_LO = 12'h128;
  localparam logic [11:0] REG_SA_ARMED_HI = 12'h12C;
  localparam logic [11:0] REG_SA_EXHAUSTED_LO = 12'h130;
  localparam logic [11:0] REG_SA_EXHAUSTED_HI = 12'h134;
  localparam logic [11:0] REG_FRAMES_IN = 12'h140;
  localparam logic [11:0] REG_FRAMES_ENCRYPTED = 12'h144;
  localparam logic [11:0] REG_FRAMES_COMPRESSED = 12'h148;
  localparam logic [11:0] REG_FRAMES_CLEAR = 12'h14C;
  localparam logic [11:0] REG_CRC_ERRORS = 12'h150;
  localparam logic [11:0] REG_DROP_FORMAT = 12'h154;
  localparam logic [11:0] REG_DROP_SA = 12'h158;
  localparam logic [11:0] REG_SA_SEQ = 12'h200;

  localparam int OP_KEY_ROW = 0;
  localparam int OP_ARM = 1;
  localparam int OP_DISARM = 2;
  localparam int OP_RESERVED = 3;

  localparam logic [31:0] ID_VALUE = 32'h4749_4345;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0801;

  // Minimum reset lengths and the scrub after a core reset
  localparam real CORE_RESET_NS = 60.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam real APB_RESET_NS = 40.0;
  localparam int SCRUB_CYCLES = 128;

  // Rates and buffering. Empty payloads leave two frames every 57 cycles, raw
  // 2,048-byte payloads one every 536, and with egress held the frame at
  // egress and two more are taken whole.
  localparam int MINIMUM_PAIR_CYCLES = 57;
  localparam int RAW_FRAME_CYCLES = 536;
  localparam real LINK_MINIMUM_FRAMES_PER_US = 3200.0 / 96.0;
  localparam int HELD_EGRESS_FRAMES = 3;

  // Edge counts of both resets. Two synchronizer stages and the hold register
  // take edges 1 to 3, the ready and valid registers fall at edge 4, so the
  // first edge that can take no transfer is edge 5. On release the logic runs
  // from edge 4 and the ports can rise from edge 5.
  localparam int RESET_QUIET_EDGE = 5;
  localparam int RELEASE_READY_EDGE = 5;

  // The pclk copy of the core reset is seen by the third pclk edge, and a
  // waiting core access then ends at once, so it completes by the fifth
  localparam int CORE_ABORT_EDGE = 5;

  localparam real PCLK_PERIOD_NS = 10.0;
  // The half picosecond keeps every pclk edge off the clk edges, which lie
  // on whole picoseconds, so that no crossing depends on event order
  localparam real PCLK_OFFSET_NS = 3.2175;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ingress_valid;
  wire ingress_ready;
  logic [63:0] ingress_data;
  logic [1:0] ingress_keep;
  logic ingress_first;
  logic ingress_last;
  logic [5:0] ingress_sa;
  logic ingress_clear;
  wire egress_valid;
  logic egress_ready;
  wire [63:0] egress_data;
  wire [1:0] egress_keep;
  wire egress_first;
  wire egress_last;
  wire egress_error;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  galaxite_ice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ingress_valid(ingress_valid),
    .ingress_ready(ingress_ready),
    .ingress_data(ingress_data),
    .ingress_keep(ingress_keep),
    .ingress_first(ingress_first),
    .ingress_last(ingress_last),
    .ingress_sa(ingress_sa),
    .ingress_clear(ingress_clear),
    .egress_valid(egress_valid),
    .egress_ready(egress_ready),
    .egress_data(egress_data),
    .egress_keep(egress_keep),
    .egress_first(egress_first),
    .egress_last(egress_last),
    .egress_error(egress_error),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  real clk_period;
  real clk_low;
  real clk_high;
  real core_reset_length;
  real pclk_late_ns;
  real power_up_core_ns;
  realtime pclk_start_time;
  bench_random stimulus;
  bench_random ingress_random;
  bench_random egress_random;
  bench_random apb_random;
  ice_model model;

  // Bench state
  int errors;
  int max_errors;
  bit checks_on;
  bit ingress_on;
  bit monitor_on;
  int ingress_gap_percent;
  int egress_ready_percent;
  bit egress_hold;
  bit resume_cut_frames;
  int apb_release_edges;

  realtime clk_edge_time;
  realtime pclk_edge_time;
  int core_reset_edges;
  int apb_reset_edges;
  int core_epoch;
  realtime core_fall_time;
  int pclk_edges_since_core_fall;
  int cycles_since_release;

  // Shadow of what software wrote
  bit [127:0] stage_key;
  bit [31:0] stage_spi;
  bit [31:0] stage_salt;
  bit [31:0] stage_seq;
  bit [127:0] sa_rows[64][16];
  bit [31:0] sa_spi[64];
  bit [31:0] sa_salt[64];
  int ctrl_margin;
  bit ctrl_compress;
  bit irq_enable;

  // Traffic
  frame_record send_queue[$];
  frame_record expected_frames[$];
  frame_record started_frames[$];
  frame_record in_frame;
  int in_word;
  bit in_offered;
  bit in_take;
  int frame_count;
  int words_moved;
  int frames_checked;
  int frames_compressed_seen;
  byte_q out_bytes;
  bit out_in_frame;
  bit out_stalled;
  logic [68:0] out_stalled_word;
  int out_stalled_epoch;

  // Errors
  bit finished;

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1;
    if (errors == 0) begin
      $display("[%0.3f ns] %0d frames compared, %0d of them decompressed by the bench", $realtime,
               frames_checked, frames_compressed_seen);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
    if (errors >= max_errors && !finished) begin
      finished = 1;
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    wait (clk_period > 0.0);
    forever begin
      #(clk_low);
      clk_edge_time = $realtime;
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  // A run may start pclk late by whole periods, so its edges keep their phase
  initial begin
    pclk = 1'b0;
    wait (clk_period > 0.0);
    #(PCLK_OFFSET_NS + pclk_late_ns);
    pclk_start_time = $realtime;
    forever begin
      pclk_edge_time = $realtime;
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // Reset edge counts, as each domain sees them
  always @(posedge clk) begin
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    cycles_since_release = rst_n ? cycles_since_release + 1 : 0;
  end

  always @(posedge pclk) begin
    apb_reset_edges = presetn ? 0 : apb_reset_edges + 1;
    apb_release_edges = presetn ? apb_release_edges + 1 : 0;
  end

  always @(negedge rst_n) begin
    core_epoch++;
    core_fall_time = $realtime;
    pclk_edges_since_core_fall = 0;
  end

  always @(posedge pclk)
    pclk_edges_since_core_fall++;

  // Outputs change only at their own clock's rising edge, reset or not
  always @(ingress_ready or egress_valid or egress_data or egress_keep or egress_first or egress_last or egress_error)
    if (checks_on && $realtime != clk_edge_time)
      fail($sformatf("a clk-domain output changed away from a clk edge (ingress_ready=%b egress_valid=%b, rst_n=%b)",
                     ingress_ready, egress_valid, rst_n));

  always @(apb_pready or apb_prdata or apb_pslverr or apb_irq)
    if (checks_on && $realtime != pclk_edge_time)
      fail($sformatf("a pclk-domain output changed away from a pclk edge (apb_pready=%b apb_irq=%b, presetn=%b)",
                     apb_pready, apb_irq, presetn));

  // No APB access can end while the APB logic is in reset
  always @(negedge pclk)
    if (checks_on && !presetn && apb_reset_edges + 1 >= RESET_QUIET_EDGE && apb_pready !== 1'b0)
      fail($sformatf("apb_pready=%b at pclk edge %0d of presetn", apb_pready, apb_reset_edges + 1));

  // Nor before the APB logic has left reset
  always @(negedge pclk)
    if (checks_on && !test_mode && presetn && apb_release_edges >= 1 && apb_release_edges < RELEASE_READY_EDGE
        && apb_pready !== 1'b0)
      fail($sformatf("apb_pready=%b after pclk edge %0d from the release of presetn", apb_pready, apb_release_edges));

  // Ingress driver. Words are offered at the falling edge, so a word whose
  // ready is high then is taken at the next rising edge.
  function automatic void frame_started(frame_record frame);
    frame.index = frame_count;
    frame_count++;
    frame.started = 1;
    frame.first_time = $realtime;
    frame.margin = ctrl_margin;
    frame.compress_enable = ctrl_compress;
    for (int row = 0; row < 15; row++)
      frame.rows[row] = sa_rows[frame.sa][row];
    frame.spi = sa_spi[frame.sa];
    frame.salt = sa_salt[frame.sa];
    begin
      byte_q expected;
      bit expected_error;
      bit compressed;
      frame.outcome = model.frame(frame.ingress, frame.sa, frame.clear, expected, expected_error, compressed);
      frame.expected = expected;
      frame.expected_error = expected_error;
      frame.compressed = compressed;
    end
    started_frames.push_back(frame);
    if (frame.outcome == OUT_ENCRYPTED || frame.outcome == OUT_CLEAR)
      expected_frames.push_back(frame);
  endfunction

  function automatic void offer_word(frame_record frame, int word);
    logic [63:0] data;
    int base;
    base = word * 8;
    for (int i = 0; i < 8; i++)
      data[63 - 8 * i -: 8] = (base + i < frame.ingress.size()) ? frame.ingress[base + i] : ingress_random.any_byte();
    ingress_valid = 1'b1;
    ingress_data = data;
    ingress_keep = (base + 8 <= frame.ingress.size()) ? 2'b11 : 2'b10;
    ingress_first = (word == 0 && !frame.stray) || word == frame.inner_first;
    ingress_last = (word == frame.words() - 1);
    ingress_sa = (word == 0 && !frame.stray) ? 6'(frame.sa) : 6'(ingress_random.below(64));
    ingress_clear = (word == 0 && !frame.stray) ? frame.clear : ingress_random.chance(50);
    if (frame.stray)
      ingress_last = ingress_random.chance(50);
  endfunction

  function automatic void offer_junk(bit valid);
    ingress_valid = valid;
    ingress_data = ingress_random.next();
    ingress_keep = 2'(ingress_random.below(4));
    ingress_first = valid | ingress_random.chance(50);
    ingress_last = ingress_random.chance(50);
    ingress_sa = 6'(ingress_random.below(64));
    ingress_clear = ingress_random.chance(50);
  endfunction

  always @(negedge clk) begin
    if (in_take && in_frame != null) begin
      in_offered = 0;
      if (in_word == 0 && !in_frame.stray)
        frame_started(in_frame);
      if (in_word == in_frame.words() - 1) begin
        in_frame.last_time = $realtime;
        in_frame = null;
      end else begin
        in_word++;
      end
    end
    in_take = 0;

    if (!ingress_on) begin
      offer_junk(1'b0);
    end else if (!rst_n && !resume_cut_frames) begin
      // A frame cut by the core reset is lost. A first word stays offered
      // during the reset, so a port that takes it is seen.
      in_frame = null;
      in_offered = 0;
      offer_junk(1'b1);
    end else begin
      if (in_frame == null && send_queue.size() != 0) begin
        in_frame = send_queue.pop_front();
        in_word = 0;
      end
      if (in_frame == null) begin
        offer_junk(1'b0);
      end else if (!in_offered) begin
        if (ingress_random.chance(ingress_gap_percent)) begin
          offer_junk(1'b0);
        end else begin
          offer_word(in_frame, in_word);
          in_offered = 1;
        end
      end
    end

    in_take = ingress_valid && ingress_ready;
    words_moved += in_take;

    if (checks_on && !rst_n && core_reset_edges + 1 >= RESET_QUIET_EDGE && ingress_valid && ingress_ready !== 1'b0)
      fail($sformatf("ingress word taken at clk edge %0d of rst_n", core_reset_edges + 1));
    if (checks_on && rst_n && cycles_since_release < SCRUB_CYCLES && ingress_ready === 1'b1)
      fail($sformatf("ingress_ready high %0d cycles after the core reset, inside the table scrub", cycles_since_release));
  end

  // Egress monitor and back-pressure
  function automatic void check_encrypted(frame_record frame, byte_q bytes);
    int length;
    int sent_length;
    int pad;
    bit [31:0] sequence_number;
    bit [31:0] crc;
    byte_q plain;
    byte_q sent;
    byte unsigned next_header;
    string where;
    where = $sformatf("frame %0d (%s, SA %0d, L=%0d)", frame.index, frame.kind, frame.sa, frame.payload.size());

    length = bytes.size() - 60;
    if (length < 4 || length % 4 != 0) begin
      fail($sformatf("%s: ciphertext of %0d bytes", where, length));
      return;
    end
    for (int i = 0; i < 24; i++)
      if (bytes[i] != frame.header[i]) begin
        fail($sformatf("%s: header byte %0d is %02x, sent %02x", where, i, bytes[i], frame.header[i]));
        return;
      end
    if ({bytes[24], bytes[25], bytes[26], bytes[27]} != frame.spi)
      fail($sformatf("%s: SPI %08x, SA has %08x", where, {bytes[24], bytes[25], bytes[26], bytes[27]}, frame.spi));
    sequence_number = {bytes[28], bytes[29], bytes[30], bytes[31]};
    if ({bytes[32], bytes[33], bytes[34], bytes[35], bytes[36], bytes[37], bytes[38], bytes[39]} != {32'h0, sequence_number})
      fail($sformatf("%s: IV is not zero and the sequence number", where));
    begin
      byte_q covered;
      covered = bytes[0:bytes.size() - 5];
      crc = crc32(covered);
    end
    if ({bytes[bytes.size() - 4], bytes[bytes.size() - 3], bytes[bytes.size() - 2], bytes[bytes.size() - 1]} != crc)
      fail($sformatf("%s: egress CRC does not cover the frame", where));

    // Keystream from counter 2 on
    for (int block = 0; block * 16 < length; block++) begin
      bit [127:0] keystream;
      keystream = aes256_encrypt(frame.rows, {frame.salt, 32'h0, sequence_number, 32'(block + 2)});
      for (int i = 0; i < 16 && block * 16 + i < length; i++)
        plain.push_back(bytes[40 + block * 16 + i] ^ keystream[127 - 8 * i -: 8]);
    end

    // ESP trailer
    next_header = plain[length - 1];
    pad = plain[length - 2];
    if (pad > 3) begin
      fail($sformatf("%s: pad length %0d", where, pad));
      return;
    end
    sent_length = length - 2 - pad;
    if (pad != (4 - (sent_length + 2) % 4) % 4)
      fail($sformatf("%s: %0d pad bytes after %0d payload bytes", where, pad, sent_length));
    for (int i = 0; i < pad; i++)
      if (plain[sent_length + i] != i + 1)
        fail($sformatf("%s: pad byte %0d is %02x", where, i, plain[sent_length + i]));
    for (int i = 0; i < sent_length; i++)
      sent.push_back(plain[i]);

    if (next_header == 8'hFD) begin
      if (sent != frame.payload)
        fail($sformatf("%s: raw payload differs from the payload sent", where));
    end else if (next_header == 8'h6C) begin
      byte_q rebuilt;
      string problem;
      frames_compressed_seen++;
      problem = decode_tokens(sent, rebuilt);
      if (problem != "")
        fail($sformatf("%s: compressed payload of %0d bytes does not decode: %s", where, sent_length, problem));
      else if (rebuilt != frame.payload) begin
        int first_difference;
        first_difference = 0;
        while (first_difference < rebuilt.size() && first_difference < frame.payload.size()
               && rebuilt[first_difference] == frame.payload[first_difference])
          first_difference++;
        fail($sformatf("%s: decoder rebuilt %0d bytes, payload has %0d, first difference at %0d (%s/ %s)", where,
                       rebuilt.size(), frame.payload.size(), first_difference,
                       hex_bytes(rebuilt, first_difference, 8), hex_bytes(frame.payload, first_difference, 8)));
      end
      if (!frame.compress_enable || sent_length > 2048 || sent_length + frame.margin > frame.payload.size())
        fail($sformatf("%s: sent compressed (%0d bytes) against CTRL (enable %0d, margin %0d)", where,
                       sent_length, frame.compress_enable, frame.margin));
    end else begin
      fail($sformatf("%s: next header %02x", where, next_header));
    end
  endfunction

  function automatic void egress_frame_done(byte_q bytes, bit error);
    frame_record frame;
    string where;
    if (expected_frames.size() == 0) begin
      fail($sformatf("egress frame of %0d bytes with none expected (%s...)", bytes.size(), hex_bytes(bytes, 0, 12)));
      return;
    end
    frame = expected_frames.pop_front();
    where = $sformatf("frame %0d (%s, SA %0d, clear %0d, L=%0d)", frame.index, frame.kind, frame.sa, frame.clear,
                      frame.payload.size());
    if (bytes != frame.expected) begin
      int first_difference;
      first_difference = 0;
      while (first_difference < bytes.size() && first_difference < frame.expected.size()
             && bytes[first_difference] == frame.expected[first_difference])
        first_difference++;
      fail($sformatf("%s: egress has %0d bytes, model %0d, first difference at byte %0d (%s/ %s)", where, bytes.size(),
                     frame.expected.size(), first_difference, hex_bytes(bytes, first_difference, 8),
                     hex_bytes(frame.expected, first_difference, 8)));
    end
    if (error != frame.expected_error)
      fail($sformatf("%s: egress_error %0d, model %0d", where, error, frame.expected_error));
    if (frame.outcome == OUT_CLEAR) begin
      if (bytes != frame.ingress)
        fail($sformatf("%s: clear frame changed", where));
      if (error != frame.bad_crc)
        fail($sformatf("%s: egress_error %0d on a clear frame whose CRC was %s", where, error,
                       frame.bad_crc ? "wrong" : "good"));
    end else begin
      check_encrypted(frame, bytes);
    end
    frames_checked++;
  endfunction

  function automatic void egress_word();
    if (!out_in_frame && egress_first !== 1'b1)
      fail("egress frame starts without egress_first");
    if (out_in_frame && egress_first === 1'b1)
      fail("egress_first inside a frame");
    if (egress_last !== 1'b1 && egress_keep !== 2'b11)
      fail($sformatf("egress_keep %b before the last word", egress_keep));
    if (egress_last === 1'b1 && egress_keep !== 2'b11 && egress_keep !== 2'b10)
      fail($sformatf("egress_keep %b on the last word", egress_keep));
    for (int i = 0; i < ((egress_last === 1'b1 && egress_keep == 2'b10) ? 4 : 8); i++)
      out_bytes.push_back(egress_data[63 - 8 * i -: 8]);
    out_in_frame = 1;
    if (egress_last === 1'b1) begin
      egress_frame_done(out_bytes, egress_error === 1'b1);
      out_bytes.delete();
      out_in_frame = 0;
    end
  endfunction

  always @(negedge clk) begin
    if (monitor_on && out_stalled && out_stalled_epoch == core_epoch && rst_n) begin
      if (egress_valid !== 1'b1)
        fail("egress_valid fell before its word was taken");
      else if ({egress_data, egress_keep, egress_first, egress_last} !== out_stalled_word[68:1]
               || (egress_last && egress_error !== out_stalled_word[0]))
        fail("egress word changed before it was taken");
    end

    if (!rst_n)
      egress_ready = 1'b1;
    else
      egress_ready = !egress_hold && egress_random.chance(egress_ready_percent);

    if (monitor_on && egress_valid === 1'b1 && egress_ready) begin
      egress_word();
      words_moved++;
    end

    out_stalled = egress_valid === 1'b1 && !egress_ready;
    out_stalled_word = {egress_data, egress_keep, egress_first, egress_last, egress_error};
    out_stalled_epoch = core_epoch;

    if (checks_on && !rst_n && core_reset_edges + 1 >= RESET_QUIET_EDGE && egress_ready && egress_valid !== 1'b0)
      fail($sformatf("egress word taken at clk edge %0d of rst_n", core_reset_edges + 1));
  end

  // First clk edge that takes egress_ready high after a hold, and the fifth
  // pclk edge of the presetn that cuts a queued command
  realtime egress_resume_time;
  realtime cut_fifth_edge;
  logic egress_ready_before;

  always @(posedge clk) begin
    if (egress_ready === 1'b1 && egress_ready_before !== 1'b1)
      egress_resume_time = $realtime;
    egress_ready_before = egress_ready;
  end

  // Reset edges land away from both clocks' edges
  function automatic bit near_edges();
    real since_clk;
    real into_pclk;
    since_clk = $realtime - clk_edge_time;
    into_pclk = $realtime - PCLK_OFFSET_NS;
    into_pclk = into_pclk - (PCLK_PERIOD_NS / 2.0) * $floor(into_pclk / (PCLK_PERIOD_NS / 2.0));
    return since_clk < 0.05 || since_clk > clk_high - 0.05 || into_pclk < 0.05 || into_pclk > PCLK_PERIOD_NS / 2.0 - 0.05;
  endfunction

  task automatic move_off_edges();
    int guard;
    guard = 0;
    while (near_edges() && guard < 1000) begin
      #0.01;
      guard++;
    end
  endtask

  // APB master. One process runs every access, so that the tasks that ask
  // for one stay small. Signals change at the falling edge of pclk, or at
  // the moment a reset is released, and never at a rising edge. The master
  // is normally reset with the APB side and drops its access. With
  // apb_keep_through_reset it stays outside that reset, so an access can
  // start or wait while presetn is asserted and must be answered after it.
  bit apb_keep_through_reset;
  bit apb_request;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  logic [31:0] apb_reply_data;
  bit apb_reply_error;
  int apb_reply_waits;
  bit apb_reply_aborted;
  bit apb_reply_after_reset;
  int apb_reply_core_edges;
  int apb_wait_limit;

  initial begin
    bit seen_reset;
    apb_request = 0;
    forever begin
      wait (apb_request == 1);
      apb_reply_data = 0;
      apb_reply_error = 0;
      apb_reply_waits = 0;
      apb_reply_aborted = 0;
      apb_reply_after_reset = 0;
      seen_reset = !presetn;
      if (!presetn && !apb_keep_through_reset) begin
        apb_reply_aborted = 1;
      end else begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = apb_request_write;
        apb_paddr = apb_request_address;
        apb_pwdata = apb_request_write ? apb_request_data : apb_random.next();
        @(posedge pclk);
        @(negedge pclk);
        apb_penable = 1'b1;
        forever begin
          if (!presetn && !apb_keep_through_reset) begin
            apb_reply_aborted = 1;
            break;
          end
          seen_reset |= !presetn;
          if (apb_pready === 1'b1) begin
            apb_reply_after_reset = seen_reset && presetn;
            break;
          end
          @(negedge pclk);
          apb_reply_waits++;
          if (apb_reply_waits > apb_wait_limit) begin
            fail($sformatf("APB access to 0x%03x hung", apb_request_address));
            apb_reply_aborted = 1;
            break;
          end
        end
        if (!apb_reply_aborted) begin
          apb_reply_data = apb_prdata;
          apb_reply_error = apb_pslverr === 1'b1;
          @(posedge pclk);
          @(negedge pclk);
          apb_reply_core_edges = pclk_edges_since_core_fall;
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = apb_random.chance(50);
        apb_paddr = 12'(apb_random.next());
        apb_pwdata = apb_random.next();
      end
      apb_request = 0;
    end
  end

  // Software and test sequences. They are class methods so that every call
  // stays a call in the compiled bench.
  class bench_sequence;
    // The sequence acts just after a falling edge of clk, never at it, so
    // that the drivers, which run at that edge, see its changes in one order
    static task automatic clk_step();
      @(negedge clk);
      #0.1;
    endtask

    static task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error, output int waits,
                              output bit aborted);
      apb_request_write = write;
      apb_request_address = address;
      apb_request_data = write_data;
      apb_request = 1;
      wait (apb_request == 0);
      read_data = apb_reply_data;
      error = apb_reply_error;
      waits = apb_reply_waits;
      aborted = apb_reply_aborted;
    endtask

    static task automatic reg_write(input logic [11:0] address, input logic [31:0] data, output bit error);
      logic [31:0] unused;
      int waits;
      bit aborted;
      apb_access(1'b1, address, data, unused, error, waits, aborted);
      if (aborted)
        fail($sformatf("APB write to 0x%03x aborted", address));
    endtask

    static task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output bit error);
      int waits;
      bit aborted;
      apb_access(1'b0, address, 32'h0, data, error, waits, aborted);
      if (aborted)
        fail($sformatf("APB read of 0x%03x aborted", address));
    endtask

    static task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
      bit error;
      reg_write(address, data, error);
      if (error)
        fail($sformatf("write of %08x to 0x%03x ended with pslverr", data, address));
    endtask

    static task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
      logic [31:0] data;
      bit error;
      reg_read(address, data, error);
      if (error)
        fail($sformatf("read of %s ended with pslverr", name));
      else if (data !== expected)
        fail($sformatf("%s reads %08x, expected %08x", name, data, expected));
    endtask

    // Software view of the SAs
    static task automatic write_key_stage(input bit [127:0] row);
      for (int i = 0; i < 4; i++)
        write_ok(REG_KEY_STAGE0 + 12'(4 * i), row[127 - 32 * i -: 32]);
      stage_key = row;
    endtask

    static task automatic write_context_stage(input bit [31:0] spi, input bit [31:0] salt, input bit [31:0] sequence_number);
      write_ok(REG_SPI_STAGE, spi);
      write_ok(REG_SALT_STAGE, salt);
      write_ok(REG_SEQ_STAGE, sequence_number);
      stage_spi = spi;
      stage_salt = salt;
      stage_seq = sequence_number;
    endtask

    static function automatic logic [31:0] command_word(int op, int sa, int row);
      return {12'h0, 4'(row), 2'b00, 6'(sa), 6'b0, 2'(op)};
    endfunction

    // A command as the model sees it. Callers pass busy from what they know of
    // the frames in flight.
    static task automatic command_result(input int op, input int sa, input int row, input bit busy,
                                         output bit error);
      bit refused;
      refused = model.command(op, sa, row, stage_key, stage_spi, stage_salt, stage_seq, busy);
      reg_write(REG_CMD, command_word(op, sa, row), error);
      if (error != refused)
        fail($sformatf("command %0d on SA %0d row %0d %s, model %s", op, sa, row, error ? "refused" : "accepted",
                       refused ? "refuses" : "accepts"));
      if (!error && op == OP_KEY_ROW)
        sa_rows[sa][row] = stage_key;
      if (!error && op == OP_ARM) begin
        sa_spi[sa] = stage_spi;
        sa_salt[sa] = stage_salt;
      end
    endtask

    static task automatic run_command(input int op, input int sa, input int row, input bit busy);
      bit error;
      command_result(op, sa, row, busy, error);
    endtask

    // The refusal that the interface gives for this case, checked on its own
    // as well as against the model
    static task automatic expect_command(input int op, input int sa, input int row, input bit busy,
                                         input bit refusal, input string where);
      bit error;
      command_result(op, sa, row, busy, error);
      if (error != refusal)
        fail($sformatf("%s: command %0d on SA %0d row %0d ended %s pslverr", where, op, sa, row,
                       error ? "with" : "without"));
    endtask

    static task automatic expect_armed(input int sa, input bit armed, input string where);
      logic [31:0] data;
      bit error;
      reg_read(sa < 32 ? REG_SA_ARMED_LO : REG_SA_ARMED_HI, data, error);
      if (error || data[sa % 32] !== armed)
        fail($sformatf("%s: SA_ARMED bit of SA %0d is %b, expected %0d", where, sa, data[sa % 32], armed));
    endtask

    // Accepted key rows first to last of one SA, from a full set of rows
    static task automatic write_rows(input int sa, input bit [127:0] rows[16], input int first, input int last,
                                     input string where);
      for (int row = first; row <= last; row++) begin
        write_key_stage(rows[row]);
        expect_command(OP_KEY_ROW, sa, row, 0, 1'b0, where);
      end
    endtask

    static task automatic arm_expect(input int sa, input bit [31:0] sequence_number, input bit refusal,
                                     input string where);
      bit [31:0] spi;
      bit [31:0] salt;
      spi = 32'h7E90_0000 | 32'(sa << 8) | 32'(stimulus.below(256));
      salt = 32'(stimulus.next());
      write_context_stage(spi, salt, sequence_number);
      expect_command(OP_ARM, sa, 0, 0, refusal, where);
      expect_armed(sa, !refusal, where);
      check_sa_maps(where);
    endtask

    static task automatic load_key(input int sa, input bit [255:0] key);
      bit [127:0] rows[16];
      frame_builder::rows(key, rows);
      for (int row = 0; row < 16; row++) begin
        write_key_stage(rows[row]);
        run_command(OP_KEY_ROW, sa, row, 0);
      end
    endtask

    static task automatic arm_sa(input int sa, input bit [31:0] spi, input bit [31:0] salt, input bit [31:0] sequence_number);
      write_context_stage(spi, salt, sequence_number);
      run_command(OP_ARM, sa, 0, 0);
    endtask

    // Random numbers are drawn one per statement, because simulators
    // evaluate the arguments of one call in different orders
    static task automatic setup_sa(input int sa, input bit [31:0] sequence_number);
      bit [255:0] key;
      bit [31:0] spi;
      bit [31:0] salt;
      for (int i = 0; i < 8; i++)
        key[32 * i +: 32] = 32'(stimulus.next());
      load_key(sa, key);
      spi = 32'h5A00_0000 | 32'(sa << 8) | 32'(stimulus.below(256));
      salt = 32'(stimulus.next());
      arm_sa(sa, spi, salt, sequence_number);
    endtask

    static task automatic write_ctrl(input int margin, input bit compress);
      write_ok(REG_CTRL, {16'h0, 8'(margin), 7'h0, compress});
      ctrl_margin = margin;
      ctrl_compress = compress;
      model.margin = 8'(margin);
      model.compress_en = compress;
    endtask

    // Checks against the model
    static task automatic check_counters(input string where);
      read_expect(REG_FRAMES_IN, model.frames_in, {where, " FRAMES_IN"});
      read_expect(REG_FRAMES_ENCRYPTED, model.frames_encrypted, {where, " FRAMES_ENCRYPTED"});
      read_expect(REG_FRAMES_COMPRESSED, model.frames_compressed, {where, " FRAMES_COMPRESSED"});
      read_expect(REG_FRAMES_CLEAR, model.frames_clear, {where, " FRAMES_CLEAR"});
      read_expect(REG_CRC_ERRORS, model.crc_errors, {where, " CRC_ERRORS"});
      read_expect(REG_DROP_FORMAT, model.drop_format, {where, " DROP_FORMAT"});
      read_expect(REG_DROP_SA, model.drop_sa, {where, " DROP_SA"});
    endtask

    static task automatic check_sa_maps(input string where);
      logic [63:0] armed;
      logic [63:0] exhausted;
      for (int sa = 0; sa < 64; sa++) begin
        armed[sa] = model.armed[sa];
        exhausted[sa] = model.exhausted[sa];
      end
      read_expect(REG_SA_ARMED_LO, armed[31:0], {where, " SA_ARMED_LO"});
      read_expect(REG_SA_ARMED_HI, armed[63:32], {where, " SA_ARMED_HI"});
      read_expect(REG_SA_EXHAUSTED_LO, exhausted[31:0], {where, " SA_EXHAUSTED_LO"});
      read_expect(REG_SA_EXHAUSTED_HI, exhausted[63:32], {where, " SA_EXHAUSTED_HI"});
    endtask

    // SA_SEQ reads 0 while the SA is not armed
    static task automatic check_sequence(input int sa, input string where);
      read_expect(REG_SA_SEQ + 12'(4 * sa), model.armed[sa] ? model.seq[sa] : 32'h0,
                  $sformatf("%s SA_SEQ[%0d]", where, sa));
    endtask

    static task automatic check_irq(input string where);
      logic expected;
      read_expect(REG_IRQ_STATUS, {31'h0, model.irq_status}, {where, " IRQ_STATUS"});
      expected = model.irq_status && irq_enable;
      repeat (4)
        @(negedge pclk);
      if (apb_irq !== expected)
        fail($sformatf("%s: apb_irq is %b, IRQ_STATUS %0d and IRQ_ENABLE %0d", where, apb_irq, model.irq_status,
                       irq_enable));
    endtask

    // Waits for every frame sent to leave or be dropped
    static task automatic wait_idle(input string where);
      int guard;
      logic [31:0] status;
      logic [31:0] busy_low;
      logic [31:0] busy_high;
      bit error;
      // A deadlock shows as no word moving at either port for a while
      guard = 0;
      while (send_queue.size() != 0 || in_frame != null || expected_frames.size() != 0) begin
        int moved;
        moved = words_moved;
        clk_step();
        guard = (words_moved == moved) ? guard + 1 : 0;
        if (guard > 20000) begin
          string offered;
          offered = "none offered";
          if (in_frame != null)
            offered = $sformatf("word %0d of frame '%s' offered", in_word, in_frame.kind);
          fail($sformatf("%s: no word moved for %0d cycles, %0d frames queued, %s, %0d expected at egress", where,
                         guard, send_queue.size(), offered, expected_frames.size()));
          finish_bench();
        end
      end
      for (int poll = 0; poll < 50; poll++) begin
        reg_read(REG_STATUS, status, error);
        if (status[11:8] == 0)
          break;
        if (poll == 49)
          fail($sformatf("%s: STATUS shows %0d frames in flight with all frames out", where, status[11:8]));
      end
      reg_read(REG_SA_BUSY_LO, busy_low, error);
      reg_read(REG_SA_BUSY_HI, busy_high, error);
      if ({busy_high, busy_low} != 0)
        fail($sformatf("%s: SA_BUSY %08x_%08x with no frame in flight", where, busy_high, busy_low));
    endtask

    // While frames of some SAs are in flight, no other SA reads busy
    static task automatic check_busy_within(input logic [63:0] allowed, input string where);
      logic [31:0] busy_low;
      logic [31:0] busy_high;
      bit error;
      reg_read(REG_SA_BUSY_LO, busy_low, error);
      reg_read(REG_SA_BUSY_HI, busy_high, error);
      if (({busy_high, busy_low} & ~allowed) != 0)
        fail($sformatf("%s: SA_BUSY %08x_%08x, only %016x may be busy", where, busy_high, busy_low, allowed));
    endtask

    static task automatic wait_sa_idle(input int sa);
      logic [31:0] busy;
      bit error;
      for (int poll = 0; poll < 2000; poll++) begin
        reg_read(sa < 32 ? REG_SA_BUSY_LO : REG_SA_BUSY_HI, busy, error);
        if (!busy[sa % 32])
          return;
      end
      fail($sformatf("SA %0d stays busy", sa));
    endtask

    // Resets
    static function automatic void core_reset_seen();
      expected_frames.delete();
      out_bytes.delete();
      out_in_frame = 0;
      out_stalled = 0;
      model.core_reset();
      ctrl_margin = 8;
      ctrl_compress = 1;
      irq_enable = 0;
    endfunction

    static function automatic void apb_reset_seen();
      stage_key = 0;
      stage_spi = 0;
      stage_salt = 0;
      stage_seq = 0;
    endfunction

    // Asserts rst_n for a length at a phase away from both clocks. With an
    // access after it, a core read starts at the release itself.
    static task automatic pulse_core_reset(input real length_ns, input bit access_after);
      move_off_edges();
      rst_n = 1'b0;
      #(length_ns);
      move_off_edges();
      rst_n = 1'b1;
      core_reset_seen();
      if (access_after && presetn)
        access_after_core_reset();
    endtask

    // A CTRL write at the release itself may still meet the pclk copy of the
    // reset, and then changes nothing. From the third pclk cycle on, core
    // registers answer.
    static task automatic access_after_core_reset();
      realtime release_time;
      logic [31:0] data;
      bit write_error;
      bit error;
      release_time = $realtime;
      reg_write(REG_CTRL, 32'h0000_2201, write_error);
      while ($realtime < release_time + 3.0 * PCLK_PERIOD_NS)
        @(negedge pclk);
      reg_read(REG_CTRL, data, error);
      if (error)
        fail("CTRL read three pclk cycles after the release of rst_n ended with pslverr");
      else if (data !== (write_error ? CTRL_RESET : 32'h0000_2201))
        fail($sformatf("CTRL reads %08x after a write at the release of rst_n that %s", data,
                       write_error ? "ended with pslverr" : "was taken"));
      write_ctrl(8, 1'b1);
    endtask

    static task automatic pulse_apb_reset(input real length_ns);
      move_off_edges();
      presetn = 1'b0;
      if (!apb_keep_through_reset) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      apb_reset_seen();
      #(length_ns);
      move_off_edges();
      presetn = 1'b1;
    endtask

    // Egress held until ingress stops, long after the ring has stopped
    static task automatic hold_egress();
      int low_cycles;
      int guard;
      egress_hold = 1;
      low_cycles = 0;
      guard = 0;
      while (low_cycles < 1000) begin
        clk_step();
        low_cycles = (ingress_ready === 1'b0 && in_frame != null) ? low_cycles + 1 : 0;
        guard++;
        if (guard > 20000) begin
          fail("ingress did not stop with egress held");
          finish_bench();
        end
      end
      $display("[%0.3f ns] egress held, ingress stopped %0d cycles later", $realtime, guard - low_cycles);
    endtask

    static task automatic wait_scrub();
      int guard;
      guard = 0;
      while (ingress_ready !== 1'b1) begin
        clk_step();
        guard++;
        if (guard > 4 * SCRUB_CYCLES) begin
          fail("ingress_ready did not rise after the core reset");
          finish_bench();
        end
      end
    endtask

    // A KEY_ROW with a reset of one domain falling a delay after the
    // access's setup edge, or just before that edge for a negative delay.
    // A row that ends without pslverr is given to the model at once, ahead of
    // a core reset's release.
    static task automatic key_row_with_reset(input int sa, input int row, input bit apb, input real delay,
                                             output bit error, output bit aborted, output realtime setup_time,
                                             output realtime end_time, output realtime fall_time);
      setup_time = 0.0;
      fall_time = 0.0;
      fork
        begin
          logic [31:0] unused;
          int waits;
          apb_access(1'b1, REG_CMD, command_word(OP_KEY_ROW, sa, row), unused, error, waits, aborted);
          end_time = $realtime;
          if (!error && !aborted) begin
            if (model.command(OP_KEY_ROW, sa, row, stage_key, stage_spi, stage_salt, stage_seq, 0))
              fail($sformatf("KEY_ROW %0d of SA %0d taken, model refuses it", row, sa));
            sa_rows[sa][row] = stage_key;
          end
        end
        begin
          wait (apb_psel === 1'b1);
          if (delay >= 0.0) begin
            @(posedge pclk);
            setup_time = $realtime;
            #(delay);
          end
          move_off_edges();
          fall_time = $realtime;
          if (apb)
            pulse_apb_reset(APB_RESET_NS);
          else
            pulse_core_reset(core_reset_length, 1'b0);
        end
      join
      if (delay < 0.0)
        setup_time = (pclk_edge_time > fall_time) ? pclk_edge_time : fall_time + PCLK_PERIOD_NS;
    endtask

    // Rows first to last of one SA, all from the key stage as it stands
    static task automatic same_rows(input int sa, input int first, input int last, input string where);
      for (int row = first; row <= last; row++)
        expect_command(OP_KEY_ROW, sa, row, 0, 1'b0, where);
    endtask

    // Power-up: both resets from time zero
    static task automatic start_up();
      rst_n = 1'b0;
      presetn = 1'b0;
      release_both(0.0);
      wait_scrub();
    endtask

    // Power-up with pclk starting late. Both resets are asserted from time
    // zero, and their minimum lengths count from the first pclk edge, when
    // both clocks run. Port edges are judged from the first clk edge on,
    // so a pclk-domain output that moves before pclk runs is seen.
    static task automatic start_up_late_pclk();
      rst_n = 1'b0;
      presetn = 1'b0;
      @(posedge clk);
      #0.1;
      checks_on = 1;
      wait (pclk_start_time > 0.0);
      if (pclk_start_time < 3.0 * PCLK_PERIOD_NS)
        fail($sformatf("pclk started at %0.3f ns, not late", pclk_start_time));
      if (ingress_ready !== 1'b0 || egress_valid !== 1'b0)
        fail($sformatf("ingress_ready=%b egress_valid=%b in core reset before pclk runs", ingress_ready, egress_valid));

      // Only the power-up breach target releases rst_n early, to show that
      // the register checks after power-up see the stray request
      if (power_up_core_ns < core_reset_length)
        fork
          begin
            if (pclk_start_time + power_up_core_ns > $realtime)
              #(pclk_start_time + power_up_core_ns - $realtime);
            move_off_edges();
            rst_n = 1'b1;
            $display("[%0.3f ns] rst_n released %0.3f ns after pclk started, against the power-up rule", $realtime,
                     $realtime - pclk_start_time);
          end
        join_none
      release_both(pclk_start_time);
      if ($realtime - pclk_start_time < core_reset_length)
        fail($sformatf("rst_n released %0.3f ns after pclk started", $realtime - pclk_start_time));
      wait_scrub();
    endtask

    // Both resets fell together at fall_time, as at power-up. Each is released
    // at its own minimum length, so presetn goes first. Outputs are judged
    // from the edge at which the APB port registers are cleared.
    static task automatic release_both(input realtime fall_time);
      while (apb_reset_edges < RESET_QUIET_EDGE - 1)
        @(negedge pclk);
      checks_on = 1;
      if (fall_time + APB_RESET_NS > $realtime)
        #(fall_time + APB_RESET_NS - $realtime);
      move_off_edges();
      presetn = 1'b1;
      apb_reset_seen();
      if (fall_time + core_reset_length > $realtime)
        #(fall_time + core_reset_length - $realtime);
      move_off_edges();
      rst_n = 1'b1;
      core_reset_seen();
      ingress_on = 1;
      monitor_on = 1;
    endtask

    // Traffic helpers
    static function automatic frame_record data_frame(string kind, int sa, int length, bit compressible);
      byte_q payload;
      payload = compressible ? stimulus.compressible(length) : stimulus.bytes(length);
      return frame_builder::make(stimulus, kind, sa, 1'b0, payload, 1'b0);
    endfunction

    static function automatic frame_record random_frame(string kind, int sa, int low, int high, int percent);
      int length;
      bit compressible;
      length = random_length(low, high);
      compressible = stimulus.chance(percent);
      return data_frame(kind, sa, length, compressible);
    endfunction

    static function automatic void send(frame_record frame);
      send_queue.push_back(frame);
    endfunction

    static function automatic int random_length(int low, int high);
      return 4 * stimulus.range(low / 4, high / 4);
    endfunction

    static function automatic frame_record mixed_frame(int index, int kind_choice);
      int sa;
      sa = stimulus.range(0, 2);
      case (kind_choice)
        0: return frame_builder::make(stimulus, "clear", sa, 1'b1, stimulus.bytes(random_length(0, 300)), 1'b0);
        1: return frame_builder::make(stimulus, "clear bad CRC", sa, 1'b1, stimulus.compressible(random_length(0, 200)), 1'b1);
        2: return frame_builder::make(stimulus, "bad CRC", sa, 1'b0, stimulus.compressible(random_length(0, 200)), 1'b1);
        3: return frame_builder::make(stimulus, "empty", sa, 1'b0, stimulus.bytes(0), 1'b0);
        4: begin
          bit clear;
          clear = stimulus.chance(50);
          return frame_builder::make_short(stimulus, sa, clear, random_length(4, 24));
        end
        5: return frame_builder::make(stimulus, "over 2048", sa, 1'b0, stimulus.compressible(random_length(2052, 2112)), 1'b0);
        6: return frame_builder::make(stimulus, "clear over 2112", sa, 1'b1, stimulus.bytes(random_length(2116, 2160)), 1'b0);
        7: return frame_builder::make(stimulus, "unarmed SA", 3, 1'b0, stimulus.compressible(random_length(4, 120)), 1'b0);
        8: return random_frame("long", sa, 1024, 2048, 50);
        default: return random_frame("data", sa, 0, 256, 60);
      endcase
    endfunction

    // Cycles from the last word of the skip-th egress frame after the call to
    // that of the frames-th frame after it
    static task automatic egress_frame_cycles(input int skip, input int frames, output int cycles);
      int seen;
      int cycle;
      int start;
      seen = 0;
      cycle = 0;
      start = 0;
      while (seen < skip + frames && cycle <= 1000 * (skip + frames)) begin
        clk_step();
        cycle++;
        if (egress_valid === 1'b1 && egress_ready && egress_last === 1'b1) begin
          seen++;
          if (seen == skip)
            start = cycle;
        end
      end
      if (seen < skip + frames)
        fail($sformatf("only %0d of %0d egress frames left in %0d cycles", seen, skip + frames, cycle));
      cycles = cycle - start;
    endtask

    // Runs
    static task automatic test_workload();
      int base;
      real rate;
      start_up();
      for (int sa = 0; sa < 3; sa++)
        setup_sa(sa, 32'(stimulus.below(1000)));
      egress_ready_percent = 100;
      ingress_gap_percent = 0;
      base = started_frames.size();
      for (int i = 0; i < 24; i++)
        send(data_frame((i % 2 == 0) ? "compressible" : "random", i % 3, 2048, i % 2 == 0));
      wait_idle("workload");

      // Steady part: from the 5th frame's first word to the 21st's
      rate = 16.0 * 2048.0 / ((started_frames[base + 20].first_time - started_frames[base + 4].first_time) / 1000.0);
      $display("FIGURE ingress_mbyte_per_s %0d", int'(rate));
      if (rate < 3200.0)
        fail($sformatf("ingress payload rate %0.1f MB/s is below 3200", rate));
      if (frames_compressed_seen == 0)
        fail("no workload frame went compressed");
      check_counters("workload");
    endtask

    // Words without ingress_first between frames
    static function automatic frame_record stray_words(int words);
      frame_record frame;
      frame = frame_builder::make_short(stimulus, 0, 1'b0, 8 * words);
      frame.kind = "stray words";
      frame.stray = 1;
      return frame;
    endfunction

    // The first words of a frame, then a whole frame: one frame to the block
    static function automatic frame_record cut_frame(bit clear);
      frame_record cut;
      frame_record next;
      int words;
      words = stimulus.range(2, 6);
      cut = data_frame("cut", 0, 8 * words + 32, 1'b1);
      next = data_frame("after a cut", 0, random_length(0, 64), 1'b1);
      cut.kind = clear ? "clear cut by a first word" : "cut by a first word";
      cut.clear = clear;
      cut.inner_first = words;
      cut.bad_crc = 1;
      cut.ingress = cut.ingress[0:8 * words - 1];
      cut.ingress = {cut.ingress, next.ingress};
      cut.payload = cut.ingress[24:cut.ingress.size() - 5];
      return cut;
    endfunction

    static task automatic test_mixed();
      start_up();
      for (int sa = 0; sa < 3; sa++)
        setup_sa(sa, 32'(stimulus.next()) & 32'h7FFF_FFFF);
      write_ctrl(stimulus.range(0, 24), 1'b1);
      egress_ready_percent = 60;
      ingress_gap_percent = 30;

      // Every kind once, then a random mix
      for (int kind = 0; kind < 10; kind++)
        send(mixed_frame(kind, kind));
      for (int i = 0; i < 40; i++) begin
        int choice;
        choice = stimulus.range(0, 39);
        send(mixed_frame(i, choice < 10 ? choice : 9));
      end

      // The largest frames, an oversized one, stray words between frames and
      // frames cut by the next one's first word
      send(data_frame("largest encrypted", 0, 2048, 1'b0));
      send(frame_builder::make(stimulus, "largest clear", 1, 1'b1, stimulus.bytes(2112), 1'b0));
      send(frame_builder::make(stimulus, "oversized", 2, 1'b0, stimulus.compressible(8200), 1'b0));
      send(stray_words(3));
      send(data_frame("after stray words", 1, 64, 1'b1));
      send(cut_frame(1'b0));
      send(cut_frame(1'b1));
      send(stray_words(1));
      send(data_frame("last", 2, 64, 1'b1));
      wait_idle("mixed");
      check_counters("mixed");
      for (int sa = 0; sa < 4; sa++)
        check_sequence(sa, "mixed");
      check_sa_maps("mixed");
    endtask

    // Short repeats at distances 1 to 7, and frames sent right after one whose
    // bytes, shifted by the distance, would extend a stale comparison
    static task automatic test_close_match();
      int compressed_before;
      start_up();
      setup_sa(0, 32'h10);
      write_ctrl(0, 1'b1);
      egress_ready_percent = 90;
      ingress_gap_percent = 10;
      for (int distance = 1; distance <= 7; distance++) begin
        byte_q current;
        byte_q previous;
        current = stimulus.close_repeats(random_length(64, 200), distance);
        send(frame_builder::make(stimulus, $sformatf("repeats at %0d", distance), 0, 1'b0, current, 1'b0));
        current = stimulus.close_repeats(random_length(64, 200), distance);
        for (int i = 0; i < current.size(); i++)
          previous.push_back((i + distance < current.size()) ? current[i + distance] : stimulus.any_byte());
        send(frame_builder::make(stimulus, $sformatf("shifted by %0d", distance), 0, 1'b0, previous, 1'b0));
        send(frame_builder::make(stimulus, $sformatf("repeats at %0d after shifted copy", distance), 0, 1'b0, current, 1'b0));
      end

      // WXYZ WXYZ QQQQ at 96 after a frame with QQQQ at 100
      begin
        byte_q current;
        byte_q previous;
        current = stimulus.compressible(160);
        previous = stimulus.bytes(160);
        for (int i = 0; i < 4; i++) begin
          current[96 + i] = 8'h57 + byte'(i);
          current[100 + i] = 8'h57 + byte'(i);
          current[104 + i] = 8'h51;
          previous[100 + i] = 8'h51;
        end
        send(frame_builder::make(stimulus, "QQQQ at 100", 0, 1'b0, previous, 1'b0));
        send(frame_builder::make(stimulus, "WXYZ WXYZ QQQQ at 96", 0, 1'b0, current, 1'b0));
      end

      // Copies found through row 0 of each table bank
      for (int bank = 0; bank < 4; bank++) begin
        byte_q copies;
        copies = stimulus.bucket_repeats(random_length(160, 400), bank);
        send(frame_builder::make(stimulus, $sformatf("copies in row 0 of bank %0d", bank), 0, 1'b0, copies, 1'b0));
      end
      wait_idle("close_match");
      if (frames_compressed_seen < 12)
        fail($sformatf("only %0d close-match frames went compressed", frames_compressed_seen));
      check_counters("close_match");
    endtask

    static task automatic test_seq_wrap();
      logic [31:0] data;
      bit error;
      start_up();
      setup_sa(5, 32'hFFFF_FFFB);
      setup_sa(6, 32'h0000_0100);
      write_ok(REG_IRQ_ENABLE, 32'h1);
      irq_enable = 1;
      egress_ready_percent = 80;
      check_irq("before the wrap");

      for (int i = 0; i < 3; i++)
        send(data_frame("near the wrap", 5, random_length(0, 64), 1'b1));
      send(data_frame("other SA", 6, 64, 1'b1));
      wait_idle("near the wrap");
      check_sequence(5, "near the wrap");
      check_irq("near the wrap");

      // The frame with sequence number 0xFFFFFFFE exhausts the SA
      send(data_frame("last sequence number", 5, 32, 1'b1));
      wait_idle("exhausting");
      check_sequence(5, "exhausted");
      check_sa_maps("exhausted");
      check_irq("exhausted");
      for (int i = 0; i < 2; i++)
        send(data_frame("after exhaustion", 5, 48, 1'b1));
      send(data_frame("other SA after exhaustion", 6, 48, 1'b1));
      wait_idle("after exhaustion");
      check_counters("after exhaustion");
      check_sequence(5, "after exhaustion");

      // Interrupt enable and clear
      write_ok(REG_IRQ_ENABLE, 32'h0);
      irq_enable = 0;
      check_irq("interrupt disabled");
      write_ok(REG_IRQ_ENABLE, 32'h1);
      irq_enable = 1;
      check_irq("interrupt enabled again");
      write_ok(REG_IRQ_STATUS, 32'h1);
      model.irq_status = 0;
      check_irq("interrupt cleared");

      // ARM needs a fresh key, and clears exhausted
      arm_sa(5, sa_spi[5], sa_salt[5], 32'h0000_0040);
      check_sa_maps("ARM without a fresh key");
      setup_sa(5, 32'h0000_0040);
      check_sa_maps("re-armed");
      send(data_frame("re-armed", 5, 40, 1'b1));
      wait_idle("re-armed");
      check_sequence(5, "re-armed");

      // A core reset leaves every SA unarmed, keys kept
      pulse_core_reset(core_reset_length, 1'b1);
      wait_scrub();
      check_sa_maps("after core reset");
      read_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after core reset");
      check_irq("after core reset");
      for (int i = 0; i < 4; i++)
        send(data_frame("unarmed after reset", (i % 2 == 0) ? 5 : 6, random_length(0, 80), 1'b1));
      wait_idle("unarmed after reset");
      check_counters("unarmed after reset");
      for (int sa = 5; sa <= 6; sa++)
        check_sequence(sa, "unarmed after reset");

      arm_sa(5, sa_spi[5], sa_salt[5], 32'h0000_1000);
      check_sa_maps("ARM after core reset without a fresh key");
      setup_sa(5, 32'h0000_1000);
      setup_sa(6, 32'hFFFF_FFFD);
      for (int i = 0; i < 4; i++)
        send(data_frame("armed again", (i % 2 == 0) ? 5 : 6, random_length(0, 80), 1'b1));
      wait_idle("armed again");
      check_counters("armed again");
      check_sa_maps("armed again");
      reg_read(REG_IRQ_STATUS, data, error);
      check_irq("second exhaustion");

      // ARM at 0xFFFFFFFF arms the SA exhausted, and raises no interrupt
      write_ok(REG_IRQ_STATUS, 32'h1);
      model.irq_status = 0;
      setup_sa(7, 32'hFFFF_FFFF);
      check_sa_maps("ARM at 0xFFFFFFFF");
      check_sequence(7, "ARM at 0xFFFFFFFF");
      check_irq("ARM at 0xFFFFFFFF");
      send(data_frame("SA armed exhausted", 7, 32, 1'b1));
      wait_idle("SA armed exhausted");
      check_counters("SA armed exhausted");
    endtask

    // Payloads that share their bytes, so a table entry that outlives a reset
    // would find a match
    static function automatic byte_q pooled_payload(byte_q pool[$], int length);
      byte_q payload;
      byte_q source;
      source = pool[stimulus.below(pool.size())];
      for (int i = 0; i < length; i++)
        payload.push_back(source[i % source.size()]);
      repeat (stimulus.range(0, 3))
        if (length > 0)
          begin
            int position;
            position = stimulus.below(length);
            payload[position] = stimulus.any_byte();
          end
      return payload;
    endfunction

    static task automatic test_core_reset();
      byte_q pool[$];
      start_up();
      setup_sa(0, 32'h100);
      setup_sa(1, 32'h200);
      for (int i = 0; i < 6; i++)
        pool.push_back(stimulus.compressible(2048));
      egress_ready_percent = 70;
      ingress_gap_percent = 20;

      // First round: the queue goes on with the cut frame's tail after the
      // release. Second round: it drops the frame and starts a new one.
      for (int round = 0; round < 2; round++) begin
        resume_cut_frames = round == 0;
        for (int i = 0; i < 10; i++)
          send(frame_builder::make(stimulus, "before reset", i % 2, 1'b0,
                                   pooled_payload(pool, (i == 4) ? 2048 : random_length(0, 400)), 1'b0));
        repeat (stimulus.range(600, 1800))
          clk_step();

        move_off_edges();
        rst_n = 1'b0;
        send_queue.delete();
        send(frame_builder::make(stimulus, "first after reset", 63, 1'b1, stimulus.bytes(32), 1'b0));
        #(core_reset_length);
        move_off_edges();
        rst_n = 1'b1;
        core_reset_seen();
        access_after_core_reset();
        wait_idle("first after reset");
        check_counters("first after reset");
        check_sa_maps("after core reset");
        setup_sa(0, 32'h1000 * (round + 1));
        setup_sa(1, 32'h2000 * (round + 1));
      end
      resume_cut_frames = 0;

      // Core reset in each cycle of a KEY_ROW crossing: row 0 of SA 7, met by
      // a reset that falls in each clk cycle of the first 20 ns after the setup
      // edge, where the request reaches the core and runs, then once in each
      // pclk cycle to the end of the access. After the release, rows 1 to 15
      // must leave ARM refused whether row 0 was taken or not, so a row 0 run
      // again after the release shows as an armed SA.
      begin
        bit [127:0] row_value;
        bit [255:0] key;
        real delays[$];
        bit error;
        bit aborted;
        realtime setup_time;
        realtime end_time;
        realtime fall_time;
        int taken;
        row_value[127:64] = stimulus.next();
        row_value[63:0] = stimulus.next();
        write_context_stage(32'h7E90_0700, 32'h0707_0707, 32'h700);
        write_key_stage(row_value);
        fork
          expect_command(OP_KEY_ROW, 7, 0, 0, 1'b0, "row 0 of SA 7 with no reset");
          begin
            wait (apb_psel === 1'b1);
            @(posedge pclk);
            setup_time = $realtime;
          end
        join
        end_time = $realtime;
        for (int step = 0; step * clk_period < 20.0; step++)
          delays.push_back(0.3 + step * clk_period);
        for (int cycle = 0; cycle * PCLK_PERIOD_NS < end_time - setup_time; cycle++)
          delays.push_back(cycle * PCLK_PERIOD_NS + stimulus.range(500, 9500) / 1000.0);

        taken = 0;
        foreach (delays[i]) begin
          string where;
          where = $sformatf("core reset %0.3f ns into row 0 of SA 7", delays[i]);
          write_key_stage(row_value);
          key_row_with_reset(7, 0, 1'b0, delays[i], error, aborted, setup_time, end_time, fall_time);
          taken += !error;
          $display("[%0.3f ns] %s: pslverr %0d", $realtime, where, error);
          if (aborted)
            fail($sformatf("%s: access aborted without presetn", where));
          else if (error && fall_time > end_time)
            fail($sformatf("%s: ended with pslverr before the reset fell", where));
          else if (fall_time < end_time && end_time > fall_time + core_reset_length)
            fail($sformatf("%s: ended only after the release", where));
          else if (fall_time < end_time && apb_reply_core_edges > CORE_ABORT_EDGE)
            fail($sformatf("%s: ended at pclk edge %0d of the reset", where, apb_reply_core_edges));
          wait_scrub();
          check_sa_maps(where);
          same_rows(7, 1, 15, where);
          expect_command(OP_ARM, 7, 0, 0, 1'b1, {where, ", ARM after rows 1 to 15"});
          expect_armed(7, 1'b0, where);
          if (i % 4 == 3) begin
            same_rows(7, 0, 15, where);
            expect_command(OP_ARM, 7, 0, 0, 1'b0, {where, ", ARM after a load from row 0"});
            expect_armed(7, 1'b1, where);
            run_command(OP_DISARM, 7, 0, 0);
          end
        end
        $display("[%0.3f ns] core reset in %0d places of a KEY_ROW crossing, row taken in %0d", $realtime,
                 delays.size(), taken);
        if (taken == 0 || taken == delays.size())
          fail("core resets in a KEY_ROW crossing: the row was taken in none or in all");

        // A load from row 0 after the last of them carries frames
        for (int i = 0; i < 8; i++)
          key[32 * i +: 32] = 32'(stimulus.next());
        load_key(7, key);
        arm_sa(7, 32'h7E90_0701, 32'h0707_0708, 32'h800);
        expect_armed(7, 1'b1, "SA 7 after the resets in its crossings");
        for (int i = 0; i < 3; i++)
          send(random_frame("after resets in a crossing", 7, 0, 256, 50));
        wait_idle("after resets in a crossing");
        run_command(OP_DISARM, 7, 0, 0);
      end

      // Core reset in the row that ends a load: row 15 of SA 6 after rows 0 to
      // 14, with rst_n falling once at 0.3 ns after the setup edge and then at a
      // random point in each pclk cycle of the access. Whether or not the row
      // ran, the reset ends the load and leaves the key stale, so ARM must be
      // refused until a load from row 0, which then carries frames.
      begin
        bit [127:0] row_value;
        bit [255:0] key;
        real delays[$];
        bit error;
        bit aborted;
        realtime setup_time;
        realtime end_time;
        realtime fall_time;
        int answered;
        row_value[127:64] = stimulus.next();
        row_value[63:0] = stimulus.next();
        write_context_stage(32'h7E90_0600, 32'h0606_0606, 32'h600);
        write_key_stage(row_value);
        same_rows(6, 0, 14, "SA 6 rows 0 to 14 with no reset");
        fork
          expect_command(OP_KEY_ROW, 6, 15, 0, 1'b0, "row 15 of SA 6 with no reset");
          begin
            wait (apb_psel === 1'b1);
            @(posedge pclk);
            setup_time = $realtime;
          end
        join
        end_time = $realtime;
        expect_command(OP_ARM, 6, 0, 0, 1'b0, "ARM of SA 6 after rows 0 to 15 with no reset");
        run_command(OP_DISARM, 6, 0, 0);
        delays.push_back(0.3);
        for (int cycle = 0; cycle * PCLK_PERIOD_NS < end_time - setup_time; cycle++)
          delays.push_back(cycle * PCLK_PERIOD_NS + stimulus.range(500, 9500) / 1000.0);

        answered = 0;
        foreach (delays[i]) begin
          string where;
          where = $sformatf("core reset %0.3f ns into row 15 of SA 6", delays[i]);
          write_key_stage(row_value);
          same_rows(6, 0, 14, where);
          key_row_with_reset(6, 15, 1'b0, delays[i], error, aborted, setup_time, end_time, fall_time);
          answered += !error;
          if (aborted)
            fail($sformatf("%s: access aborted without presetn", where));
          else if (error && fall_time > end_time)
            fail($sformatf("%s: ended with pslverr before the reset fell", where));
          wait_scrub();
          check_sa_maps(where);
          write_context_stage(32'h7E90_0601, 32'h0606_0607, 32'h601);
          expect_command(OP_ARM, 6, 0, 0, 1'b1, {where, ", ARM after the reset"});
          expect_armed(6, 1'b0, where);
        end
        $display("[%0.3f ns] core reset in %0d places of the last KEY_ROW of a load, answered in %0d", $realtime,
                 delays.size(), answered);
        if (answered == delays.size())
          fail("core resets in the last KEY_ROW of a load: every row was answered before the reset");

        for (int i = 0; i < 8; i++)
          key[32 * i +: 32] = 32'(stimulus.next());
        load_key(6, key);
        arm_sa(6, 32'h7E90_0602, 32'h0606_0608, 32'h680);
        expect_armed(6, 1'b1, "SA 6 after the resets in its last row");
        for (int i = 0; i < 3; i++)
          send(random_frame("after resets in the last row of a load", 6, 0, 256, 50));
        wait_idle("after resets in the last row of a load");
        run_command(OP_DISARM, 6, 0, 0);
      end

      // Core reset inside a key load
      begin
        bit [255:0] key;
        bit [127:0] rows[16];
        for (int i = 0; i < 8; i++)
          key[32 * i +: 32] = 32'(stimulus.next());
        frame_builder::rows(key, rows);
        write_rows(2, rows, 0, 7, "SA 2 rows 0 to 7 before the core reset");
        pulse_core_reset(core_reset_length, 1'b1);
        wait_scrub();
        check_sa_maps("core reset inside a key load");
        write_rows(2, rows, 8, 15, "SA 2 rows 8 to 15 after the core reset");
        arm_expect(2, 32'h3000, 1'b1, "ARM of SA 2 after a core reset inside its load");

        write_rows(2, rows, 0, 15, "SA 2 rows 0 to 15 after the core reset");
        arm_expect(2, 32'h3000, 1'b0, "ARM of SA 2 after a load from row 0");
        setup_sa(0, 32'h4000);
        setup_sa(1, 32'h5000);
      end

      for (int i = 0; i < 64; i++)
        send(frame_builder::make(stimulus, "after reset", i % 3, 1'b0, pooled_payload(pool, random_length(0, 192)),
                                 1'b0));
      wait_idle("after reset");
      check_counters("after reset");
      for (int sa = 0; sa < 3; sa++)
        check_sequence(sa, "after reset");
    endtask

    // Commands cut by presetn behind a stopped ring. One frame of 2,048
    // bytes with egress held stops the ring once its keystream fills the
    // ring's output, so a KEY_ROW then waits in the core until egress is
    // released. The ring stopped within 50 cycles of the frame's first word
    // reaching egress when this was written (function-10), and we wait 200.
    // A command answered before the reset shows a ring that still ran.
    static task automatic stop_ring(input int sa, input string kind);
      int guard;
      egress_hold = 1;
      send(data_frame(kind, sa, 2048, 1'b0));
      guard = 0;
      while (send_queue.size() != 0 || in_frame != null || egress_valid !== 1'b1) begin
        clk_step();
        guard++;
        if (guard > 5000) begin
          fail("a frame with egress held did not reach egress");
          finish_bench();
        end
      end
      repeat (200)
        clk_step();
    endtask

    // The command is set up with the ring stopped, so it waits in the core.
    // presetn falls eight pclk cycles after the setup edge and lasts five.
    // The master keeps the access through the reset, so it must be answered
    // with pslverr after the release, and not before the reset.
    static task automatic cut_held_command(input logic [31:0] word, input string where);
      bit error;
      bit aborted;
      bit after_reset;
      bit answered_early;
      apb_keep_through_reset = 1;
      fork
        begin
          logic [31:0] unused;
          int waits;
          apb_access(1'b1, REG_CMD, word, unused, error, waits, aborted);
          after_reset = apb_reply_after_reset;
        end
        begin
          wait (apb_psel === 1'b1);
          repeat (9)
            @(posedge pclk);
          answered_early = !apb_request;
          #1.0;
          pulse_apb_reset(5.0 * PCLK_PERIOD_NS);
        end
      join
      apb_keep_through_reset = 0;
      if (answered_early)
        fail($sformatf("%s: held command answered (pslverr %0d) before presetn, with egress held", where, error));
      else if (aborted)
        fail($sformatf("%s: held command cut by presetn aborted", where));
      else if (!after_reset)
        fail($sformatf("%s: held command cut by presetn ended before the release, pslverr %0d", where, error));
      else if (!error)
        fail($sformatf("%s: held command cut by presetn ended without pslverr after the release", where));
    endtask

    // The command's request reaches the core, where it waits behind the held
    // one. presetn falls just after the second pclk edge from its setup edge
    // and lasts six cycles, so the APB side drops the request at the reset's
    // fifth edge. Egress is released so that the first clk edge that takes a
    // word lies the given number of clk cycles before that edge (0 and below:
    // after it). The master keeps the access, which must end with pslverr
    // after the release.
    static task automatic cut_queued_command(input logic [31:0] word, input int offset, input string where);
      bit error;
      bit aborted;
      bit after_reset;
      int taken_offset;
      apb_keep_through_reset = 1;
      fork
        begin
          logic [31:0] unused;
          int waits;
          apb_access(1'b1, REG_CMD, word, unused, error, waits, aborted);
          after_reset = apb_reply_after_reset;
        end
        begin
          wait (apb_psel === 1'b1);
          repeat (3)
            @(posedge pclk);
          cut_fifth_edge = pclk_edge_time + RESET_QUIET_EDGE * PCLK_PERIOD_NS;
          #0.3;
          fork
            pulse_apb_reset(6.0 * PCLK_PERIOD_NS);
            begin
              int cycles;
              do begin
                clk_step();
                cycles = int'($ceil((cut_fifth_edge - clk_edge_time - 2.0 * clk_period) / clk_period));
              end while (cycles > offset);
              egress_hold = 0;
            end
          join
        end
      join
      apb_keep_through_reset = 0;
      if (aborted)
        fail($sformatf("%s: queued command cut by presetn aborted", where));
      else if (!after_reset)
        fail($sformatf("%s: queued command cut by presetn ended before the release, pslverr %0d", where, error));
      else if (!error)
        fail($sformatf("%s: queued command cut by presetn ended without pslverr after the release", where));

      // The release as the ports saw it
      taken_offset = int'($ceil((cut_fifth_edge - egress_resume_time) / clk_period));
      if (taken_offset != offset)
        fail($sformatf("%s: egress first taken at offset %0d", where, taken_offset));
    endtask

    // Offset 1 takes egress_ready high at the last clk edge before edge 5,
    // offset 0 at the first one after it
    static function automatic string release_text(int offset);
      if (offset > 0)
        return $sformatf("egress released %0d clk cycles before edge 5", offset);
      return $sformatf("egress released at clk edge %0d after edge 5", 1 - offset);
    endfunction

    static task automatic test_apb_reset();
      int cycles;
      real offset;
      start_up();
      setup_sa(0, 32'h300);
      setup_sa(1, 32'h400);
      write_ctrl(4, 1'b1);
      egress_ready_percent = 80;
      ingress_gap_percent = 20;
      for (int i = 0; i < 30; i++)
        send(random_frame("during APB resets", i % 2, 0, 320, 60));

      // Each kind of access (a crossing read, a harmless command, a staging
      // write) three ways: dropped by a master reset with the APB side, kept
      // waiting by a master outside that reset, and started while presetn is
      // asserted. A kept access must be answered once the APB side is out of
      // reset. The interface leaves open whether that answer refuses it, so
      // only an answer without pslverr is held to the register's contents.
      // Kept accesses meet the reset in their first cycle, so that a crossing
      // is still waiting when the port stops answering.
      for (int round = 0; round < 9; round++) begin
        logic [31:0] data;
        bit error;
        int kind;
        int mode;
        int unsigned counted_before;
        bit access_error;
        bit aborted;
        bit after_reset;
        logic [31:0] access_data;
        kind = round % 3;
        mode = round / 3;
        write_key_stage({4{32'hA5A5_0000 | 32'(round)}});
        write_context_stage(32'h1111_0000 | 32'(round), 32'h2222_0000, 32'h3333_0000);

        // Random numbers are drawn before the fork, whose branches start in
        // an order that each simulator picks
        cycles = stimulus.range(0, 9);
        offset = stimulus.range(500, 9500) / 1000.0;
        apb_keep_through_reset = mode != 0;
        counted_before = frames_checked;
        fork
          begin
            int waits;
            if (mode == 2) begin
              wait (!presetn);
              while (apb_reset_edges < RESET_QUIET_EDGE - 1 + cycles % 3)
                @(negedge pclk);
            end
            case (kind)
              0: apb_access(1'b0, REG_FRAMES_IN, 32'h0, access_data, access_error, waits, aborted);
              1: apb_access(1'b1, REG_CMD, command_word(OP_DISARM, 20, 0), access_data, access_error, waits, aborted);
              default: apb_access(1'b1, REG_SPI_STAGE, 32'hDEAD_0000, access_data, access_error, waits, aborted);
            endcase
            after_reset = apb_reply_after_reset;
          end
          begin
            if (mode == 0)
              repeat (cycles)
                @(posedge pclk);
            else if (mode == 1)
              repeat (cycles % 2)
                @(posedge pclk);
            #(offset);
            pulse_apb_reset(mode == 2 ? 2.0 * APB_RESET_NS : APB_RESET_NS);
          end
        join
        apb_keep_through_reset = 0;

        if (mode != 0 && !aborted) begin
          if (mode == 2 && !after_reset)
            fail($sformatf("APB access %0d started in presetn ended before its release", kind));
          if (after_reset && !access_error && kind == 0
              && (access_data < counted_before || access_data > model.frames_in))
            fail($sformatf("FRAMES_IN read waiting through presetn gave %0d, outside %0d to %0d", access_data,
                           counted_before, model.frames_in));
          if (after_reset && !access_error && kind == 2)
            stage_spi = 32'hDEAD_0000;
        end

        // After a dropped access this read starts at the release itself
        reg_read(REG_CTRL, data, error);
        if (error)
          fail("core read started at the release of presetn ended with pslverr");
        else if (data !== {16'h0, 8'(ctrl_margin), 7'h0, ctrl_compress})
          fail($sformatf("CTRL reads %08x right after presetn", data));
        for (int i = 0; i < 4; i++)
          read_expect(REG_KEY_STAGE0 + 12'(4 * i), 32'h0, "KEY_STAGE after presetn");
        read_expect(REG_SPI_STAGE, stage_spi, "SPI_STAGE after presetn");
        read_expect(REG_SALT_STAGE, 32'h0, "SALT_STAGE after presetn");
        read_expect(REG_SEQ_STAGE, 32'h0, "SEQ_STAGE after presetn");
        check_sa_maps("after presetn");
        read_expect(REG_ID, ID_VALUE, "ID after presetn");
        if (apb_irq !== 1'b0)
          fail("apb_irq high after presetn with IRQ_ENABLE clear");
      end

      // APB reset between two rows of a load: the load goes on
      begin
        bit [127:0] row_value;
        int last;
        row_value[127:64] = stimulus.next();
        row_value[63:0] = stimulus.next();
        last = stimulus.range(2, 12);
        write_key_stage(row_value);
        same_rows(8, 0, last, "SA 8 rows before presetn");
        pulse_apb_reset(APB_RESET_NS);
        write_key_stage(row_value);
        same_rows(8, last + 1, 15, "SA 8 rows after presetn");
        arm_expect(8, 32'h800, 1'b0, $sformatf("ARM of SA 8 after presetn between rows %0d and %0d", last, last + 1));
        run_command(OP_DISARM, 8, 0, 0);
      end

      // APB reset in each pclk cycle of a KEY_ROW crossing, from just before
      // the setup edge to the end of the access. The master drops the access.
      // Row 15 of SA 8 after rows 0 to 14 runs in the core once or not at all:
      // once makes ARM take the key, and not at all leaves the load waiting
      // for row 15. A row run twice would leave ARM refused both ways.
      begin
        bit [127:0] row_value;
        real delays[$];
        bit error;
        bit aborted;
        realtime setup_time;
        realtime end_time;
        realtime fall_time;
        int ran;
        row_value[127:64] = stimulus.next();
        row_value[63:0] = stimulus.next();
        write_key_stage(row_value);
        same_rows(8, 0, 14, "SA 8 rows 0 to 14");
        fork
          expect_command(OP_KEY_ROW, 8, 15, 0, 1'b0, "row 15 of SA 8 with no reset");
          begin
            wait (apb_psel === 1'b1);
            @(posedge pclk);
            setup_time = $realtime;
          end
        join
        end_time = $realtime;
        arm_expect(8, 32'h800, 1'b0, "ARM of SA 8 after rows 0 to 15");
        run_command(OP_DISARM, 8, 0, 0);
        delays.push_back(-1.0);
        for (int cycle = 0; cycle * PCLK_PERIOD_NS < end_time - setup_time; cycle++)
          delays.push_back(cycle * PCLK_PERIOD_NS + stimulus.range(500, 9500) / 1000.0);

        ran = 0;
        foreach (delays[i]) begin
          string where;
          bit arm_error;
          where = (delays[i] < 0.0) ? "presetn before the setup edge of row 15 of SA 8"
                                    : $sformatf("presetn %0.3f ns into row 15 of SA 8", delays[i]);
          write_key_stage(row_value);
          same_rows(8, 0, 14, where);
          key_row_with_reset(8, 15, 1'b1, delays[i], error, aborted, setup_time, end_time, fall_time);
          write_context_stage(32'h7E90_0800 | 32'(i), 32'h0808_0808, 32'h800);
          reg_write(REG_CMD, command_word(OP_ARM, 8, 0), arm_error);
          if (!arm_error) begin
            // Row 15 ran once: the model takes it now, then the ARM
            ran++;
            if (aborted && model.command(OP_KEY_ROW, 8, 15, row_value, stage_spi, stage_salt, stage_seq, 0))
              fail($sformatf("%s: model refuses row 15", where));
            if (model.command(OP_ARM, 8, 0, stage_key, stage_spi, stage_salt, stage_seq, 0))
              fail($sformatf("%s: ARM taken, model refuses it", where));
            sa_spi[8] = stage_spi;
            sa_salt[8] = stage_salt;
            if (fall_time < setup_time)
              fail($sformatf("%s: row 15 ran though presetn fell before its setup edge", where));
          end else begin
            // Not run: the load still waits for row 15
            if (!aborted)
              fail($sformatf("%s: ARM refused after row 15 was answered", where));
            write_key_stage(row_value);
            expect_command(OP_KEY_ROW, 8, 15, 0, 1'b0, where);
            expect_command(OP_ARM, 8, 0, 0, 1'b0, {where, ", ARM after row 15 again"});
          end
          if (arm_error)
            $display("[%0.3f ns] %s: row 15 not run", $realtime, where);
          else
            $display("[%0.3f ns] %s: row 15 ran", $realtime, where);
          expect_armed(8, 1'b1, where);
          run_command(OP_DISARM, 8, 0, 0);
        end
        if (ran == 0 || ran == delays.size())
          fail("APB resets in a KEY_ROW crossing: row 15 ran in none or in all");
      end
      wait_idle("apb_reset");
      check_counters("apb_reset");

      // APB reset while a KEY_ROW waits in the core behind a stopped ring.
      // Row 5 of SA 9 waits with egress held, presetn cuts it, and a new load
      // from row 0 follows. The cut row still runs once the ring moves, ahead
      // of the new row 0, and must not answer it: ARM then takes the new key.
      begin
        bit [255:0] old_key;
        bit [255:0] new_key;
        bit [127:0] old_rows[16];
        bit [127:0] new_rows[16];
        bit error;
        bit aborted;
        bit answered_held;
        realtime issue_time;
        realtime release_time;
        for (int i = 0; i < 8; i++)
          old_key[32 * i +: 32] = 32'(stimulus.next());
        for (int i = 0; i < 8; i++)
          new_key[32 * i +: 32] = 32'(stimulus.next());
        frame_builder::rows(old_key, old_rows);
        frame_builder::rows(new_key, new_rows);

        // Rows 0 to 4 with frames of SA 0 moving
        for (int i = 0; i < 8; i++)
          send(data_frame("behind a cut KEY_ROW", 0, 2048, 1'b0));
        write_rows(9, old_rows, 0, 4, "SA 9 rows 0 to 4 before the held egress");

        hold_egress();

        // Row 5 must wait for the ring, then presetn cuts it
        // The master's hang check is raised for the 4 us that row 5 is held
        write_key_stage(old_rows[5]);
        apb_wait_limit = 1000;
        answered_held = 0;
        fork
          begin
            logic [31:0] unused;
            int waits;
            apb_access(1'b1, REG_CMD, command_word(OP_KEY_ROW, 9, 5), unused, error, waits, aborted);
          end
          begin
            wait (apb_psel === 1'b1);
            issue_time = $realtime;
            for (int cycle = 0; cycle < 400 && apb_request; cycle++)
              @(negedge pclk);
            answered_held = !apb_request;
            $display("[%0.3f ns] KEY_ROW 5 of SA 9 %s after %0.1f ns with egress held, presetn falls",
                     $realtime, answered_held ? "answered" : "still waiting", $realtime - issue_time);
            pulse_apb_reset(APB_RESET_NS);
          end
        join
        if (answered_held)
          fail($sformatf("KEY_ROW 5 of SA 9 answered (pslverr %0d) with egress held and the ring stopped", error));
        else if (!aborted)
          fail("KEY_ROW 5 of SA 9 cut by presetn was answered");

        // The cut row runs in the core before any later access
        if (model.command(OP_KEY_ROW, 9, 5, old_rows[5], stage_spi, stage_salt, stage_seq, 0))
          fail("model refuses the cut KEY_ROW 5 of SA 9");
        sa_rows[9][5] = old_rows[5];

        // New load from row 0, which waits too until egress is released
        write_key_stage(new_rows[0]);
        answered_held = 0;
        fork
          expect_command(OP_KEY_ROW, 9, 0, 0, 1'b0, "SA 9 row 0 after presetn cut row 5");
          begin
            wait (apb_psel === 1'b1);
            repeat (100)
              @(negedge pclk);
            answered_held = !apb_request;
            release_time = $realtime;
            egress_hold = 0;
          end
        join
        $display("[%0.3f ns] KEY_ROW 0 of SA 9 after presetn answered %0.1f ns after egress was released", $realtime,
                 $realtime - release_time);
        apb_wait_limit = 200;
        if (answered_held)
          fail("KEY_ROW 0 of SA 9 answered with egress held behind the cut row 5");
        write_rows(9, new_rows, 1, 15, "SA 9 rows 1 to 15 after presetn cut row 5");
        arm_expect(9, 32'h900, 1'b0, "ARM of SA 9 after presetn cut row 5");
        for (int i = 0; i < 3; i++)
          send(random_frame("SA 9 after a cut KEY_ROW", 9, 64, 512, 50));
        wait_idle("apb_reset after the cut KEY_ROW");
        check_counters("apb_reset after the cut KEY_ROW");
        check_sequence(9, "apb_reset after the cut KEY_ROW");
      end

      // The same cut with the load carried on. Row 5 of SA 12 waits behind the
      // stopped ring and presetn cuts it, then row 6 follows on staging written
      // after the reset. The cut row must run first, with the staging that the
      // core took when its request arrived, so that rows 6 to 15 complete the
      // load, ARM is accepted and frames under the whole key match the model.
      begin
        bit [255:0] key;
        bit [127:0] rows[16];
        bit error;
        bit aborted;
        bit answered_held;
        for (int i = 0; i < 8; i++)
          key[32 * i +: 32] = 32'(stimulus.next());
        frame_builder::rows(key, rows);
        for (int i = 0; i < 8; i++)
          send(data_frame("behind a cut KEY_ROW, load kept", 0, 2048, 1'b0));
        write_rows(12, rows, 0, 4, "SA 12 rows 0 to 4 before the held egress");
        hold_egress();

        write_key_stage(rows[5]);
        apb_wait_limit = 1000;
        answered_held = 0;
        fork
          begin
            logic [31:0] unused;
            int waits;
            apb_access(1'b1, REG_CMD, command_word(OP_KEY_ROW, 12, 5), unused, error, waits, aborted);
          end
          begin
            wait (apb_psel === 1'b1);
            for (int cycle = 0; cycle < 400 && apb_request; cycle++)
              @(negedge pclk);
            answered_held = !apb_request;
            pulse_apb_reset(APB_RESET_NS);
          end
        join
        if (answered_held)
          fail($sformatf("KEY_ROW 5 of SA 12 answered (pslverr %0d) with egress held and the ring stopped", error));
        else if (!aborted)
          fail("KEY_ROW 5 of SA 12 cut by presetn was answered");
        if (model.command(OP_KEY_ROW, 12, 5, rows[5], stage_spi, stage_salt, stage_seq, 0))
          fail("model refuses the cut KEY_ROW 5 of SA 12");
        sa_rows[12][5] = rows[5];

        write_key_stage(rows[6]);
        answered_held = 0;
        fork
          expect_command(OP_KEY_ROW, 12, 6, 0, 1'b0, "SA 12 row 6 after presetn cut row 5");
          begin
            wait (apb_psel === 1'b1);
            repeat (100)
              @(negedge pclk);
            answered_held = !apb_request;
            egress_hold = 0;
          end
        join
        apb_wait_limit = 200;
        if (answered_held)
          fail("KEY_ROW 6 of SA 12 answered with egress held behind the cut row 5");
        write_rows(12, rows, 7, 15, "SA 12 rows 7 to 15 after presetn cut row 5");
        arm_expect(12, 32'hC00, 1'b0, "ARM of SA 12 after presetn cut row 5 of its load");
        for (int i = 0; i < 3; i++)
          send(random_frame("SA 12 after a cut KEY_ROW, load kept", 12, 64, 512, 50));
        wait_idle("apb_reset after the cut KEY_ROW, load kept");
        check_counters("apb_reset after the cut KEY_ROW, load kept");
        check_sequence(12, "apb_reset after the cut KEY_ROW, load kept");
      end

      // A KEY_ROW issued while presetn is asserted. The master stays outside
      // the reset and sets the access up once the APB port has stopped, so the
      // reset keeps it from being taken. It must be answered without pslverr
      // after the release and run on the staging as presetn left it: row 6 of
      // SA 10 takes zeros, still counts in the load, and frames under the key
      // with that row match the model.
      begin
        bit [255:0] key;
        bit [127:0] rows[16];
        bit error;
        bit aborted;
        bit after_reset;
        for (int i = 0; i < 8; i++)
          key[32 * i +: 32] = 32'(stimulus.next());
        frame_builder::rows(key, rows);
        write_rows(10, rows, 0, 5, "SA 10 rows 0 to 5 before presetn");
        write_key_stage(rows[6]);
        apb_keep_through_reset = 1;
        fork
          begin
            logic [31:0] unused;
            int waits;
            wait (!presetn);
            while (apb_reset_edges < RESET_QUIET_EDGE - 1)
              @(negedge pclk);
            apb_access(1'b1, REG_CMD, command_word(OP_KEY_ROW, 10, 6), unused, error, waits, aborted);
            after_reset = apb_reply_after_reset;
          end
          pulse_apb_reset(2.0 * APB_RESET_NS);
        join
        apb_keep_through_reset = 0;
        if (aborted || !after_reset)
          fail("KEY_ROW 6 of SA 10 issued in presetn was not answered after the release");
        else if (error)
          fail("KEY_ROW 6 of SA 10 issued in presetn ended with pslverr");
        else begin
          if (model.command(OP_KEY_ROW, 10, 6, stage_key, stage_spi, stage_salt, stage_seq, 0))
            fail("model refuses KEY_ROW 6 of SA 10 issued in presetn");
          sa_rows[10][6] = stage_key;
        end
        for (int i = 0; i < 4; i++)
          read_expect(REG_KEY_STAGE0 + 12'(4 * i), 32'h0, "KEY_STAGE after a KEY_ROW issued in presetn");
        write_rows(10, rows, 7, 15, "SA 10 rows 7 to 15 after a KEY_ROW issued in presetn");
        arm_expect(10, 32'hA00, 1'b0, "ARM of SA 10 after a KEY_ROW issued in presetn");
        for (int i = 0; i < 3; i++)
          send(random_frame("SA 10 with a row written in presetn", 10, 64, 512, 50));
        wait_idle("apb_reset after a KEY_ROW issued in presetn");
        check_counters("apb_reset after a KEY_ROW issued in presetn");
        check_sequence(10, "apb_reset after a KEY_ROW issued in presetn");
      end

      // A command queued behind a KEY_ROW that presetn cut. Row 0 of SA 13
      // waits in the core behind the stopped ring and a first presetn cuts
      // it. The staging is written again and ARM of SA 14 reaches the core
      // behind it, then a second presetn drops that request while egress is
      // released at each clk cycle from 14 before the reset's fifth edge to
      // the fifth clk edge after it. The core still sees the request for two
      // clk edges after that edge, so the ARM runs or not, but when it runs it
      // must take the staging written for it: SA_SEQ and a frame on SA 14 are
      // held to the model armed with those values.
      begin
        bit [127:0] key_row;
        bit [127:0] held_row;
        int armed_count;
        int offsets;
        key_row[127:64] = stimulus.next();
        key_row[63:0] = stimulus.next();
        held_row[127:64] = stimulus.next();
        held_row[63:0] = stimulus.next();
        write_key_stage(key_row);
        same_rows(14, 0, 15, "SA 14 rows before the queued ARM");
        egress_ready_percent = 100;
        ingress_gap_percent = 0;
        armed_count = 0;
        offsets = 0;
        for (int offset = 14; offset >= -4; offset--) begin
          string where;
          string outcome;
          bit [31:0] spi;
          bit [31:0] salt;
          bit [31:0] sequence_number;
          logic [31:0] armed;
          bit error;
          where = {"ARM of SA 14 queued behind a cut KEY_ROW, ", release_text(offset)};
          spi = 32'h7E90_0E00 | 32'(stimulus.below(256));
          salt = 32'(stimulus.next()) | 32'h1;
          sequence_number = 32'h0E00 + 32'(stimulus.below(256));

          stop_ring(0, "ahead of a queued ARM");
          write_key_stage(held_row);
          cut_held_command(command_word(OP_KEY_ROW, 13, 0), where);
          if (model.command(OP_KEY_ROW, 13, 0, held_row, stage_spi, stage_salt, stage_seq, 0))
            fail($sformatf("%s: model refuses the held KEY_ROW", where));
          sa_rows[13][0] = held_row;

          while (apb_release_edges < 8)
            @(negedge pclk);
          write_context_stage(spi, salt, sequence_number);
          cut_queued_command(command_word(OP_ARM, 14, 0), offset, where);
          wait_idle(where);

          // SA_ARMED tells whether the ARM ran
          reg_read(REG_SA_ARMED_LO, armed, error);
          if (error || $isunknown(armed[14]))
            fail($sformatf("%s: SA_ARMED_LO read %08x, pslverr %0d", where, armed, error));
          outcome = "not armed";
          if (armed[14] === 1'b1) begin
            outcome = "armed";
            armed_count++;
            if (model.command(OP_ARM, 14, 0, stage_key, spi, salt, sequence_number, 0))
              fail($sformatf("%s: ARM ran, model refuses it", where));
            sa_spi[14] = spi;
            sa_salt[14] = salt;
          end
          offsets++;
          $display("[%0.3f ns] %s: SA 14 %s", $realtime, where, outcome);
          check_sa_maps(where);
          check_sequence(14, where);
          if (armed[14] === 1'b1) begin
            send(random_frame("SA 14 after a queued ARM", 14, 64, 256, 50));
            wait_idle(where);
            check_sequence(14, where);
            run_command(OP_DISARM, 14, 0, 0);
            write_key_stage(key_row);
            same_rows(14, 0, 15, where);
          end
        end
        $display("[%0.3f ns] queued ARM cut by presetn at %0d release points, run at %0d", $realtime, offsets,
                 armed_count);
        if (armed_count == 0 || armed_count == offsets)
          fail("queued ARM cut by presetn: it ran at none or at all of the release points");
        check_counters("after queued ARMs cut by presetn");
      end

      // The same with a queued KEY_ROW, released from 12 clk cycles before
      // edge 5 to 4 before it. Rows 0 to 13 of SA 15 are written, row 14
      // waits in the core and is cut, and row 15 is queued behind it on
      // staging written after the first reset. Row 15 completes the load when
      // it runs, so ARM is accepted exactly then, and a frame on SA 15 shows
      // whether the row holds the value staged for it, since row 15 is the
      // hash subkey. Every step loads a new key, so a row left from the step
      // before cannot pass for the staged one. When row 15 did not run it is
      // written again before the ARM.
      begin
        int ran_count;
        int offsets;
        ran_count = 0;
        offsets = 0;
        for (int offset = 12; offset >= 4; offset--) begin
          string where;
          string outcome;
          bit [127:0] key_row;
          bit [127:0] hash_row;
          bit [31:0] spi;
          bit [31:0] salt;
          bit [31:0] sequence_number;
          bit arm_error;
          where = {"KEY_ROW 15 of SA 15 queued behind a cut row 14, ", release_text(offset)};
          key_row[127:64] = stimulus.next();
          key_row[63:0] = stimulus.next();
          hash_row[127:64] = stimulus.next();
          hash_row[63:0] = stimulus.next();
          spi = 32'h7E90_0F00 | 32'(stimulus.below(256));
          salt = 32'(stimulus.next()) | 32'h1;
          sequence_number = 32'h0F00 + 32'(stimulus.below(256));

          write_key_stage(key_row);
          same_rows(15, 0, 13, where);
          stop_ring(0, "ahead of a queued KEY_ROW");
          cut_held_command(command_word(OP_KEY_ROW, 15, 14), where);
          if (model.command(OP_KEY_ROW, 15, 14, key_row, stage_spi, stage_salt, stage_seq, 0))
            fail($sformatf("%s: model refuses the held row 14", where));
          sa_rows[15][14] = key_row;

          while (apb_release_edges < 8)
            @(negedge pclk);
          write_key_stage(hash_row);
          cut_queued_command(command_word(OP_KEY_ROW, 15, 15), offset, where);
          wait_idle(where);

          // ARM is accepted exactly when row 15 ran
          write_context_stage(spi, salt, sequence_number);
          reg_write(REG_CMD, command_word(OP_ARM, 15, 0), arm_error);
          outcome = "not run";
          if (!arm_error) begin
            outcome = "ran";
            ran_count++;
            if (model.command(OP_KEY_ROW, 15, 15, hash_row, stage_spi, stage_salt, stage_seq, 0))
              fail($sformatf("%s: row 15 ran, model refuses it", where));
            if (model.command(OP_ARM, 15, 0, stage_key, stage_spi, stage_salt, stage_seq, 0))
              fail($sformatf("%s: ARM taken, model refuses it", where));
            sa_spi[15] = spi;
            sa_salt[15] = salt;
          end else begin
            write_key_stage(hash_row);
            expect_command(OP_KEY_ROW, 15, 15, 0, 1'b0, {where, ", row 15 again"});
            expect_command(OP_ARM, 15, 0, 0, 1'b0, {where, ", ARM after row 15 again"});
          end
          offsets++;
          $display("[%0.3f ns] %s: row 15 %s", $realtime, where, outcome);
          check_sa_maps(where);
          send(random_frame("SA 15 after a queued KEY_ROW", 15, 64, 256, 50));
          wait_idle(where);
          check_sequence(15, where);
          run_command(OP_DISARM, 15, 0, 0);
        end
        $display("[%0.3f ns] queued KEY_ROW cut by presetn at %0d release points, run at %0d", $realtime, offsets,
                 ran_count);
        if (ran_count == 0 || ran_count == offsets)
          fail("queued KEY_ROW cut by presetn: it ran at none or at all of the release points");
        check_counters("after queued KEY_ROWs cut by presetn");
      end
    endtask

    static task automatic test_reset_pair();
      real offset;
      bit [255:0] key;
      // Run from whatever state the registers started in
      rst_n = 1'b1;
      presetn = 1'b1;
      repeat (stimulus.range(20, 200))
        clk_step();
      move_off_edges();
      rst_n = 1'b0;
      presetn = 1'b0;
      release_both($realtime);
      wait_scrub();
      setup_sa(0, 32'h10);
      egress_ready_percent = 70;

      // Both resets at their minimum lengths, alone and together
      for (int round = 0; round < 6; round++) begin
        int choice;
        choice = round < 3 ? round : stimulus.range(0, 2);
        send(data_frame("before reset", 0, random_length(0, 600), 1'b1));
        send(frame_builder::make(stimulus, "clear", 9, 1'b1, stimulus.bytes(random_length(0, 100)), 1'b0));
        repeat (stimulus.range(50, 500))
          clk_step();
        case (choice)
          0: pulse_core_reset(core_reset_length, 1'b1);
          1: pulse_apb_reset(APB_RESET_NS);
          default: begin
            offset = stimulus.range(0, 30000) / 1000.0;
            fork
              pulse_core_reset(core_reset_length, 1'b0);
              begin
                #(offset);
                pulse_apb_reset(APB_RESET_NS);
              end
            join
          end
        endcase
        wait_idle("after resets");
        read_expect(REG_ID, ID_VALUE, "ID after resets");
        read_expect(REG_CTRL, CTRL_RESET, "CTRL after resets");
        check_sa_maps("after resets");
        if (!model.armed[0])
          setup_sa(0, 32'(stimulus.below(4096)));
        send(data_frame("after resets", 0, random_length(0, 200), 1'b1));
        wait_idle("after resets");
        check_counters("after resets");
      end

      // The core reset in each cycle of one crossing: the access ends, and the
      // command is not run again after the release
      for (int cycle = 0; cycle < 12; cycle++) begin
        for (int i = 0; i < 8; i++)
          key[32 * i +: 32] = 32'(stimulus.next());
        load_key(3, key);
        write_context_stage(32'hC0DE_0000 | 32'(cycle), 32'h5A17, 32'h77);
        offset = stimulus.range(500, 9500) / 1000.0;
        fork
          begin
            logic [31:0] unused;
            bit error;
            int waits;
            bit aborted;
            realtime started;
            started = $realtime;
            apb_access(1'b1, REG_CMD, command_word(OP_ARM, 3, 0), unused, error, waits, aborted);
            if (aborted)
              fail("ARM aborted without presetn");
            else if (rst_n && core_fall_time > started)
              fail($sformatf("ARM met by a core reset %0d cycles in ended only after the release", cycle));
            else if (core_fall_time > started && apb_reply_core_edges > CORE_ABORT_EDGE)
              fail($sformatf("ARM met by a core reset %0d cycles in ended at pclk edge %0d of the reset", cycle,
                             apb_reply_core_edges));
          end
          begin
            repeat (cycle)
              @(posedge pclk);
            #(offset);
            pulse_core_reset(core_reset_length, 1'b0);
          end
        join
        wait_scrub();
        repeat (20)
          @(negedge pclk);
        check_sa_maps($sformatf("core reset %0d cycles into ARM", cycle));
        setup_sa(3, 32'h77);
        check_sa_maps("ARM after the crossing");
        run_command(OP_DISARM, 3, 0, 0);
      end

      // A core access that is waiting when the pclk copy of the core reset is
      // seen ends no later than one whose setup phase starts then, since both
      // end at once. The setup edge steps through the first five pclk edges.
      begin
        int first_refused;
        int finished_at[6];
        first_refused = 0;
        for (int setup = 1; setup <= 5; setup++) begin
          logic [31:0] data;
          bit error;
          int waits;
          bit aborted;
          realtime fall_time;
          move_off_edges();
          rst_n = 1'b0;
          fall_time = $realtime;
          if (setup > 1) begin
            repeat (setup - 1)
              @(posedge pclk);
            @(negedge pclk);
          end
          apb_access(1'b0, REG_STATUS, 32'h0, data, error, waits, aborted);
          finished_at[setup] = apb_reply_core_edges;
          if (first_refused == 0 && error && waits == 0 && apb_reply_core_edges == setup + 1)
            first_refused = setup;
          if (fall_time + core_reset_length > $realtime)
            #(fall_time + core_reset_length - $realtime);
          move_off_edges();
          rst_n = 1'b1;
          core_reset_seen();
          wait_scrub();
        end
        if (first_refused == 0)
          fail("no core access started in the first five pclk edges of a core reset ended at once");
        for (int setup = 1; setup < first_refused; setup++)
          if (finished_at[setup] > first_refused + 1)
            fail($sformatf("core access set up at pclk edge %0d of a core reset ended at edge %0d, after one set up at edge %0d",
                           setup, finished_at[setup], first_refused));
      end

      // Core accesses during a long core reset end at once with pslverr
      move_off_edges();
      rst_n = 1'b0;
      #(core_reset_length);
      begin
        logic [31:0] data;
        bit error;
        int waits;
        bit aborted;
        logic [11:0] core_addresses[$];
        core_addresses = {REG_CTRL, REG_CMD, REG_STATUS, REG_FRAMES_IN, REG_SA_SEQ + 12'h0C, REG_IRQ_ENABLE};
        foreach (core_addresses[i]) begin
          for (int write = 0; write < 2; write++) begin
            apb_access(write[0], core_addresses[i], command_word(OP_ARM, 0, 0), data, error, waits, aborted);
            if (!error || waits != 0 || (!write && data !== 32'h0))
              fail($sformatf("%s of 0x%03x in core reset: pslverr %0d after %0d wait states, data %08x",
                             write ? "write" : "read", core_addresses[i], error, waits, data));
          end
        end
        apb_access(1'b0, REG_ID, 32'h0, data, error, waits, aborted);
        if (error || waits != 0 || data !== ID_VALUE)
          fail("ID read during core reset");
        write_key_stage(128'h0123_4567_89AB_CDEF_0011_2233_4455_6677);
        read_expect(REG_KEY_STAGE0 + 12'h4, 32'h89AB_CDEF, "KEY_STAGE1 during core reset");
      end
      move_off_edges();
      rst_n = 1'b1;
      core_reset_seen();
      wait_scrub();
      repeat (20)
        @(negedge pclk);
      read_expect(REG_CTRL, CTRL_RESET, "CTRL after writes in core reset");
      check_sa_maps("after accesses in core reset");
      check_counters("after accesses in core reset");
    endtask

    static task automatic test_keys();
      bit [255:0] key;
      start_up();
      for (int sa = 0; sa < 4; sa++)
        setup_sa(sa, 32'(sa * 1000));
      egress_ready_percent = 100;
      for (int i = 0; i < 8; i++)
        send(random_frame("four keys", i % 4, 0, 256, 50));
      wait_idle("four keys");

      // New key for SA 1 while the other SAs carry traffic
      for (int i = 0; i < 24; i++)
        send(data_frame("other SAs during rekey", (i % 3 == 0) ? 0 : (i % 3 == 1) ? 2 : 3, random_length(64, 2048), 1'b1));
      for (int i = 0; i < 6; i++)
        check_busy_within(64'hF, "SAs 0 to 3 carry traffic");
      setup_sa(21, 32'h0000_2100);
      check_busy_within(64'hF, "SA 21 armed during traffic");
      run_command(OP_DISARM, 1, 0, 0);
      send(data_frame("disarmed", 1, 64, 1'b1));
      send(data_frame("disarmed", 1, 32, 1'b0));
      while (send_queue.size() != 0 || in_frame != null)
        clk_step();
      wait_sa_idle(1);
      for (int i = 0; i < 8; i++)
        key[32 * i +: 32] = 32'(stimulus.next());
      load_key(1, key);
      arm_sa(1, 32'hBEEF_0001, 32'h0BAD_CAFE, 32'h0000_0007);
      for (int i = 0; i < 4; i++)
        send(random_frame("new key", 1, 0, 256, 50));
      wait_idle("rekey");
      check_counters("rekey");

      // Commands on a busy SA: a frame held at egress keeps SA 2 busy
      egress_hold = 1;
      send(data_frame("held at egress", 2, 96, 1'b1));
      while (egress_valid !== 1'b1)
        clk_step();
      read_expect(REG_SA_BUSY_LO, 32'h4, "SA_BUSY_LO with a frame held");
      write_context_stage(32'hFEED_0002, 32'h1234_5678, 32'h0000_0100);
      run_command(OP_ARM, 2, 0, 1);
      write_key_stage(128'h1);
      run_command(OP_KEY_ROW, 2, 4, 1);
      run_command(OP_KEY_ROW, 3, 4, 0);
      write_context_stage(32'hFEED_0003, 32'h8765_4321, 32'h0000_0200);
      run_command(OP_ARM, 3, 0, 0);
      run_command(OP_DISARM, 2, 0, 1);
      send(data_frame("after DISARM", 2, 64, 1'b1));
      repeat (200)
        clk_step();
      run_command(OP_KEY_ROW, 2, 4, 1);
      check_sa_maps("SA 2 busy");
      egress_hold = 0;
      wait_idle("busy SA");

      // Rows out of order leave the key stale
      begin
        bit [127:0] rows[16];
        for (int i = 0; i < 8; i++)
          key[32 * i +: 32] = 32'(stimulus.next());
        frame_builder::rows(key, rows);
        for (int row = 0; row < 16; row++) begin
          int written;
          written = (row == 8) ? 9 : (row == 9) ? 8 : row;
          write_key_stage(rows[written]);
          run_command(OP_KEY_ROW, 2, written, 0);
        end
        arm_sa(2, 32'hFEED_0021, 32'h1357_9BDF, 32'h0000_0300);
        check_sa_maps("rows out of order");
      end

      // SA 2 idle and unarmed takes new rows
      load_key(2, key);
      arm_sa(2, 32'hFEED_0022, 32'h1357_9BDF, 32'h0000_0300);
      run_command(OP_KEY_ROW, 0, 0, 0);
      run_command(OP_RESERVED, 0, 0, 0);
      for (int i = 0; i < 8; i++)
        send(random_frame("after key changes", i % 4, 0, 256, 50));
      wait_idle("after key changes");

      // Fresh-key rule on SAs 4 and 5, idle and unarmed
      begin
        bit [127:0] first_rows[16];
        bit [127:0] second_rows[16];
        bit [127:0] third_rows[16];
        for (int i = 0; i < 8; i++)
          key[32 * i +: 32] = 32'(stimulus.next());
        frame_builder::rows(key, first_rows);
        for (int i = 0; i < 8; i++)
          key[32 * i +: 32] = 32'(stimulus.next());
        frame_builder::rows(key, second_rows);
        for (int i = 0; i < 8; i++)
          key[32 * i +: 32] = 32'(stimulus.next());
        frame_builder::rows(key, third_rows);

        // Partial rewrites of a complete key
        write_rows(4, first_rows, 0, 15, "first key");
        write_rows(4, second_rows, 0, 7, "rows 0 to 7 rewritten");
        arm_expect(4, 32'h40, 1'b1, "ARM after rows 0 to 7 rewritten");
        write_rows(4, second_rows, 0, 15, "second key");
        write_rows(4, second_rows, 5, 5, "row 5 rewritten");
        arm_expect(4, 32'h40, 1'b1, "ARM after row 5 rewritten with its own value");
        write_rows(4, second_rows, 0, 15, "second key again");
        write_rows(4, second_rows, 15, 15, "row 15 rewritten");
        arm_expect(4, 32'h40, 1'b1, "ARM after row 15 rewritten");
        send(data_frame("SA with a stale key", 4, 64, 1'b1));
        wait_idle("SA with a stale key");

        // An accepted row of another SA inside the load breaks the order
        write_rows(4, third_rows, 0, 7, "third key, rows 0 to 7");
        write_key_stage(first_rows[0]);
        expect_command(OP_KEY_ROW, 5, 0, 0, 1'b0, "SA 5 row 0 inside SA 4's load");
        write_rows(4, third_rows, 8, 15, "third key, rows 8 to 15");
        arm_expect(4, 32'h40, 1'b1, "ARM after another SA's row inside the load");
        arm_expect(5, 32'h50, 1'b1, "ARM of SA 5 after its row 0 alone");

        // Refused rows inside the load do not count: SA 4 busy with a clear
        // frame held at egress, and SA 0 armed
        write_rows(4, third_rows, 0, 7, "third key again, rows 0 to 7");
        egress_hold = 1;
        send(frame_builder::make(stimulus, "clear on SA 4", 4, 1'b1, stimulus.bytes(40), 1'b0));
        while (egress_valid !== 1'b1)
          clk_step();
        write_key_stage(third_rows[8]);
        expect_command(OP_KEY_ROW, 4, 8, 1, 1'b1, "row 8 of busy SA 4");
        egress_hold = 0;
        wait_idle("clear on SA 4");
        write_key_stage(first_rows[3]);
        expect_command(OP_KEY_ROW, 0, 3, 0, 1'b1, "row 3 of armed SA 0 inside SA 4's load");
        write_rows(4, third_rows, 8, 15, "third key again, rows 8 to 15");

        // A complete load of SA 5 after it leaves SA 4 fresh
        write_rows(5, first_rows, 0, 15, "SA 5 key");
        arm_expect(4, 32'h400, 1'b0, "ARM of SA 4 after a complete load");
        arm_expect(5, 32'h500, 1'b0, "ARM of SA 5 after a complete load");
        for (int i = 0; i < 8; i++)
          send(random_frame("after a complete reload", 4 + i % 2, 0, 256, 50));
        wait_idle("after a complete reload");

        // ARM consumes the key
        expect_command(OP_DISARM, 5, 0, 0, 1'b0, "DISARM of SA 5");
        arm_expect(5, 32'h600, 1'b1, "second ARM of SA 5 with no new key");
      end

      // An earlier row of the same SA inside the load ends it, even when the
      // rows after it go on in order from where the load had reached
      begin
        bit [127:0] rows[16];
        for (int i = 0; i < 8; i++)
          key[32 * i +: 32] = 32'(stimulus.next());
        frame_builder::rows(key, rows);
        write_rows(6, rows, 0, 9, "SA 6 rows 0 to 9");
        write_rows(6, rows, 3, 3, "SA 6 row 3 again after row 9");
        write_rows(6, rows, 10, 15, "SA 6 rows 10 to 15 after row 3 again");
        arm_expect(6, 32'h6000, 1'b1, "ARM of SA 6 after its own row 3 inside the load");
        send(data_frame("SA 6 refused", 6, 64, 1'b1));
        wait_idle("SA 6 refused");

        write_rows(6, rows, 0, 15, "SA 6 rows 0 to 15 in order");
        arm_expect(6, 32'h6000, 1'b0, "ARM of SA 6 after a load in order");
        for (int i = 0; i < 6; i++)
          send(random_frame("SA 6 after a load in order", 6, 0, 256, 50));
        wait_idle("SA 6 after a load in order");
      end
      check_counters("keys");
      check_sa_maps("keys");
      for (int sa = 0; sa < 7; sa++)
        check_sequence(sa, "keys");
    endtask

    // Registers at their reset values before any other access. A command left
    // in the APB request register at power-up runs if rst_n ends too soon, and
    // shows here as CTRL or IRQ_ENABLE written.
    static task automatic check_power_up_state();
      read_expect(REG_CTRL, CTRL_RESET, "CTRL after power-up");
      read_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after power-up");
      read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after power-up");
      read_expect(REG_STATUS, 32'h0, "STATUS after power-up");
      read_expect(REG_SA_BUSY_LO, 32'h0, "SA_BUSY_LO after power-up");
      read_expect(REG_SA_BUSY_HI, 32'h0, "SA_BUSY_HI after power-up");
      check_sa_maps("after power-up");
      check_counters("after power-up");
      foreach (model.seq[sa])
        if (sa % 9 == 0 || sa == 63)
          check_sequence(sa, "after power-up");
      for (int i = 0; i < 4; i++)
        read_expect(REG_KEY_STAGE0 + 12'(4 * i), 32'h0, "KEY_STAGE after power-up");
      read_expect(REG_SPI_STAGE, 32'h0, "SPI_STAGE after power-up");
      read_expect(REG_SALT_STAGE, 32'h0, "SALT_STAGE after power-up");
      read_expect(REG_SEQ_STAGE, 32'h0, "SEQ_STAGE after power-up");
      if (apb_irq !== 1'b0)
        fail("apb_irq high after power-up");
    endtask

    static task automatic test_config();
      logic [31:0] data;
      bit error;
      int waits;
      bit aborted;
      logic [11:0] unmapped[$];
      unmapped = {12'h004, 12'h00C, 12'h02C, 12'h0FC, 12'h114, 12'h118, 12'h138, 12'h15C, 12'h300, 12'hFFC};
      start_up_late_pclk();
      check_power_up_state();

      // ID and pclk registers answer with no wait state
      apb_access(1'b0, REG_ID, 32'h0, data, error, waits, aborted);
      if (data !== ID_VALUE || error || waits != 0)
        fail($sformatf("ID reads %08x, pslverr %0d, %0d wait states", data, error, waits));
      read_expect(12'h003, ID_VALUE, "ID at byte address 3");
      write_ok(REG_ID, 32'h0);
      read_expect(REG_ID, ID_VALUE, "ID after a write");
      foreach (unmapped[i]) begin
        for (int write = 0; write < 2; write++) begin
          apb_access(write[0], unmapped[i], 32'hFFFF_FFFF, data, error, waits, aborted);
          if (!error || waits != 0)
            fail($sformatf("%s of unmapped 0x%03x: pslverr %0d after %0d wait states", write ? "write" : "read",
                           unmapped[i], error, waits));
        end
      end
      write_key_stage(128'hDEAD_BEEF_0BAD_F00D_CAFE_BABE_1234_5678);
      write_context_stage(32'h0102_0304, 32'h0506_0708, 32'h090A_0B0C);
      for (int i = 0; i < 4; i++)
        read_expect(REG_KEY_STAGE0 + 12'(4 * i), stage_key[127 - 32 * i -: 32], "KEY_STAGE readback");
      read_expect(REG_SPI_STAGE, stage_spi, "SPI_STAGE readback");
      read_expect(REG_SALT_STAGE, stage_salt, "SALT_STAGE readback");
      read_expect(REG_SEQ_STAGE, stage_seq, "SEQ_STAGE readback");

      // Writes to read-only core registers change nothing and raise no error
      write_ok(REG_STATUS, 32'hFFFF_FFFF);
      write_ok(REG_FRAMES_IN, 32'h1234);
      write_ok(REG_SA_ARMED_LO, 32'hFFFF_FFFF);
      write_ok(REG_SA_SEQ + 12'h8, 32'h55);
      read_expect(REG_STATUS, 32'h0, "STATUS after a write");
      check_counters("after read-only writes");
      check_sa_maps("after read-only writes");
      check_sequence(2, "after read-only writes");
      write_ok(REG_IRQ_ENABLE, 32'h1);
      read_expect(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE readback");
      write_ok(REG_IRQ_ENABLE, 32'h0);

      // SAs in both halves of the maps, one with most sequence bits set
      setup_sa(2, 32'h0000_0020);
      setup_sa(40, 32'h7FFF_0000);
      setup_sa(62, 32'h3FFF_FFC0);
      check_sa_maps("three SAs armed");
      run_command(OP_RESERVED, 2, 0, 0);
      egress_ready_percent = 90;

      // Compression disabled, a large margin and no margin
      for (int setting = 0; setting < 4; setting++) begin
        case (setting)
          0: write_ctrl(8, 1'b0);
          1: write_ctrl(255, 1'b1);
          2: write_ctrl(0, 1'b1);
          default: write_ctrl(8, 1'b1);
        endcase
        read_expect(REG_CTRL, {16'h0, 8'(ctrl_margin), 7'h0, ctrl_compress}, "CTRL readback");
        for (int i = 0; i < 4; i++)
          send(data_frame($sformatf("CTRL setting %0d", setting), (i == 3) ? 62 : (i % 2 == 0) ? 2 : 40,
                          random_length(16, 600), i != 3));
        wait_idle("CTRL setting");
      end
      check_counters("config");
      foreach (model.seq[sa])
        check_sequence(sa, "config");
      check_sequence(40, "config");
    endtask

    static task automatic test_backpressure();
      start_up();
      for (int sa = 0; sa < 4; sa++)
        setup_sa(sa, 32'(stimulus.below(1 << 20)));
      egress_ready_percent = 15;
      ingress_gap_percent = 50;
      for (int i = 0; i < 20; i++) begin
        int choice;
        choice = stimulus.range(0, 19);
        send(mixed_frame(i, choice == 0 ? 0 : choice == 1 ? 2 : choice == 2 ? 8 : 9));
      end
      wait_idle("sparse egress");

      // Egress stopped while ingress keeps offering
      egress_ready_percent = 100;
      ingress_gap_percent = 0;
      for (int i = 0; i < 10; i++)
        send(random_frame("egress stopped", i % 4, 256, 1024, 50));
      egress_hold = 1;
      repeat (3000)
        clk_step();
      egress_hold = 0;
      wait_idle("egress stopped");

      // Egress held on a compressed frame whose copy takes 126 words, while
      // random 2,048-byte frames queue behind it and fill the compressed ring
      // as far as the framer and compressor let them
      begin
        byte_q payload;
        payload = stimulus.bytes(2048);
        for (int p = 40; p + 8 < 2048; p += 40)
          for (int i = 0; i < 8; i++)
            payload[p + i] = payload[p - 20 + i];
        write_ctrl(0, 1'b1);
        egress_hold = 1;
        send(frame_builder::make(stimulus, "compressed, held at egress", 1, 1'b0, payload, 1'b0));
        for (int i = 0; i < 5; i++)
          send(data_frame("queued behind a held frame", i % 4, 2048, 1'b0));
        repeat (4000)
          clk_step();
        egress_hold = 0;
      end
      wait_idle("held compressed frame");
      check_counters("backpressure");
    endtask

    // Capture in test mode with scan_en low: each reset input drives its
    // domain directly, so the release edge counts of func do not apply, and
    // the block must work as in func
    static task automatic test_test_mode();
      test_mode = 1'b1;
      start_up();
      read_expect(REG_ID, ID_VALUE, "ID in test mode");
      write_context_stage(32'h7E57_0001, 32'h0BAD_0001, 32'h0000_0010);
      read_expect(REG_SALT_STAGE, stage_salt, "SALT_STAGE in test mode");
      read_expect(REG_CTRL, CTRL_RESET, "CTRL in test mode");
      setup_sa(0, 32'h0000_0010);
      setup_sa(33, 32'h0100_0000);
      egress_ready_percent = 80;
      ingress_gap_percent = 10;
      for (int i = 0; i < 8; i++)
        send(random_frame("test mode", (i % 2 == 0) ? 0 : 33, 0, 400, 50));
      wait_idle("test mode");
      check_counters("test mode");

      // Each reset alone in mid-traffic, then traffic again
      for (int i = 0; i < 8; i++)
        send(random_frame("test mode, cut by the core reset", (i % 2 == 0) ? 0 : 33, 0, 400, 50));
      repeat (stimulus.range(100, 600))
        clk_step();
      move_off_edges();
      rst_n = 1'b0;
      send_queue.delete();
      #(core_reset_length);
      move_off_edges();
      rst_n = 1'b1;
      core_reset_seen();
      access_after_core_reset();
      wait_scrub();
      check_sa_maps("test mode, after the core reset");
      check_counters("test mode, after the core reset");
      pulse_apb_reset(APB_RESET_NS);
      read_expect(REG_SEQ_STAGE, 32'h0, "SEQ_STAGE in test mode after presetn");
      read_expect(REG_ID, ID_VALUE, "ID in test mode after presetn");
      setup_sa(0, 32'h0000_0100);
      for (int i = 0; i < 4; i++)
        send(random_frame("test mode, after both resets", 0, 0, 400, 50));
      wait_idle("test mode, after both resets");
      check_counters("test mode, after both resets");
      check_sequence(0, "test mode");
    endtask

    static task automatic test_limits();
      int cycles;
      real rate;
      byte_q payload;
      int compressed_length;
      start_up();
      setup_sa(0, 32'h0);
      setup_sa(1, 32'h8000_0000);
      egress_ready_percent = 100;

      // Lengths at each limit
      send(data_frame("L=0", 0, 0, 1'b0));
      send(data_frame("L=4", 1, 4, 1'b0));
      send(data_frame("L=2044", 0, 2044, 1'b0));
      send(data_frame("L=2048 raw", 1, 2048, 1'b0));
      send(data_frame("L=2048 compressible", 0, 2048, 1'b1));
      send(data_frame("L=2052", 1, 2052, 1'b1));
      send(data_frame("L=2112", 0, 2112, 1'b0));
      send(frame_builder::make(stimulus, "clear L=2112", 0, 1'b1, stimulus.bytes(2112), 1'b0));
      send(frame_builder::make(stimulus, "clear L=2112 bad CRC", 1, 1'b1, stimulus.bytes(2112), 1'b1));
      send(frame_builder::make(stimulus, "clear L=2116", 0, 1'b1, stimulus.bytes(2116), 1'b0));
      send(frame_builder::make(stimulus, "clear L=0", 1, 1'b1, stimulus.bytes(0), 1'b0));
      send(frame_builder::make_short(stimulus, 0, 1'b1, 24));
      send(frame_builder::make_short(stimulus, 1, 1'b0, 24));
      send(frame_builder::make_short(stimulus, 0, 1'b1, 4));
      send(frame_builder::make_short(stimulus, 1, 1'b0, 20));
      wait_idle("limits");

      // Margin at the length monitor's boundary
      payload = stimulus.compressible(256);
      compressed_length = model.lz_compress(payload).size();
      if (compressed_length < 1 || 256 - compressed_length > 255) begin
        fail($sformatf("margin case: payload compresses to %0d bytes", compressed_length));
      end else begin
        write_ctrl(256 - compressed_length, 1'b1);
        send(frame_builder::make(stimulus, "margin met exactly", 0, 1'b0, payload, 1'b0));
        wait_idle("margin met");
        write_ctrl(256 - compressed_length + 1, 1'b1);
        send(frame_builder::make(stimulus, "margin missed by one", 0, 1'b0, payload, 1'b0));
        wait_idle("margin missed");
        write_ctrl(8, 1'b1);
      end

      // Back-to-back empty payloads, timed at egress from the 8th frame on
      for (int i = 0; i < 32; i++)
        send(data_frame("minimum", i % 2, 0, 1'b0));
      egress_frame_cycles(8, 24, cycles);
      wait_idle("minimum frames");
      rate = 24.0 / (cycles * clk_period / 1000.0);
      $display("FIGURE minimum_frames_per_us %0.1f", rate);
      if (2 * cycles > 24 * MINIMUM_PAIR_CYCLES)
        fail($sformatf("24 minimum frames took %0d cycles, more than %0d", cycles, 12 * MINIMUM_PAIR_CYCLES));
      if (rate < LINK_MINIMUM_FRAMES_PER_US)
        fail($sformatf("%0.1f minimum frames per us is below the link's %0.1f", rate, LINK_MINIMUM_FRAMES_PER_US));

      // Back-to-back random 2,048-byte payloads, timed as above
      begin
        frame_record raw[$];
        int compressed_before;
        compressed_before = frames_compressed_seen;
        for (int i = 0; i < 32; i++) begin
          raw.push_back(data_frame("incompressible", i % 2, 2048, 1'b0));
          send(raw[i]);
        end
        egress_frame_cycles(8, 24, cycles);
        wait_idle("incompressible frames");
        rate = 24.0 * 2048.0 / (cycles * clk_period / 1000.0);
        $display("incompressible frames: %0.2f cycles a frame, %0.1f MB/s", cycles / 24.0, rate);
        foreach (raw[i])
          if (raw[i].compressed)
            fail($sformatf("incompressible frame %0d: the model sends it compressed", i));
        if (frames_compressed_seen != compressed_before)
          fail($sformatf("%0d incompressible frames left compressed", frames_compressed_seen - compressed_before));
        if (cycles > 24 * RAW_FRAME_CYCLES)
          fail($sformatf("24 incompressible frames took %0d cycles, more than %0d", cycles, 24 * RAW_FRAME_CYCLES));
      end

      // Egress held on a frame: two more 2,048-byte frames go in whole, and
      // ingress stops inside the next. Random payloads give copies of 128
      // words, so the compressed ring holds its most.
      begin
        frame_record held[$];
        int whole;
        bit next_started;
        egress_hold = 1;
        for (int i = 0; i < 5; i++) begin
          held.push_back(data_frame("behind held egress", i % 2, 2048, 1'b0));
          send(held[i]);
        end
        repeat (4000)
          clk_step();
        whole = 0;
        foreach (held[i])
          whole += (held[i].last_time != 0.0);
        next_started = whole < held.size() && held[whole].started;
        if (whole != HELD_EGRESS_FRAMES)
          fail($sformatf("with egress held, %0d frames of 2,048 bytes were taken whole, not %0d", whole,
                         HELD_EGRESS_FRAMES));
        else if (!next_started)
          fail("with egress held, the frame after the whole ones was not started");
        egress_hold = 0;
      end
      wait_idle("held egress");
      check_counters("limits");
      check_sa_maps("limits");
    endtask
  endclass

  // Main
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    ingress_valid = 1'b0;
    ingress_data = 64'h0;
    ingress_keep = 2'b11;
    ingress_first = 1'b0;
    ingress_last = 1'b0;
    ingress_sa = 6'h0;
    ingress_clear = 1'b0;
    egress_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0;
    errors = 0;
    finished = 0;
    checks_on = 0;
    ingress_on = 0;
    monitor_on = 0;
    ingress_gap_percent = 0;
    egress_ready_percent = 100;
    egress_hold = 0;
    resume_cut_frames = 0;
    apb_release_edges = 100;
    apb_keep_through_reset = 0;
    apb_wait_limit = 200;
    clk_edge_time = 0.0;
    pclk_edge_time = 0.0;
    pclk_start_time = 0.0;
    core_reset_edges = 0;
    apb_reset_edges = 0;
    core_epoch = 0;
    core_fall_time = 0.0;
    pclk_edges_since_core_fall = 0;
    cycles_since_release = 0;
    in_frame = null;
    in_word = 0;
    in_offered = 0;
    in_take = 0;
    frame_count = 0;
    words_moved = 0;
    frames_checked = 0;
    frames_compressed_seen = 0;
    out_in_frame = 0;
    out_stalled = 0;
    out_stalled_word = 0;
    out_stalled_epoch = 0;
    stage_key = 0;
    stage_spi = 0;
    stage_salt = 0;
    stage_seq = 0;
    ctrl_margin = 8;
    ctrl_compress = 1;
    irq_enable = 0;
    for (int sa = 0; sa < 64; sa++) begin
      sa_spi[sa] = 0;
      sa_salt[sa] = 0;
      for (int row = 0; row < 16; row++)
        sa_rows[sa][row] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    pclk_late_ns = (test_name == "config") ? 4.0 * PCLK_PERIOD_NS : 0.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 5;
    clk_period = 0.909;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.909;
    clk_low = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    clk_high = clk_period - clk_low;
    core_reset_length = CORE_RESET_NS;
    if (CORE_RESET_CYCLES * clk_period > core_reset_length)
      core_reset_length = CORE_RESET_CYCLES * clk_period;
    power_up_core_ns = core_reset_length;
    if ($value$plusargs("power_up_release_ns=%f", power_up_core_ns) && test_name != "config")
      fail("power_up_release_ns is taken by the config run alone");
    stimulus = new(longint'(seed) * 1000 + 1);
    ingress_random = new(longint'(seed) * 1000 + 2);
    egress_random = new(longint'(seed) * 1000 + 3);
    apb_random = new(longint'(seed) * 1000 + 4);
    model = new(0);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);

    begin
      byte_q check;
      string digits;
      digits = "123456789";
      for (int i = 0; i < 9; i++)
        check.push_back(digits[i]);
      if (crc32(check) != 32'hCBF4_3926)
        fail("model CRC-32 of 123456789 is not CBF43926");
    end

    fork
      begin
        #(250000.0);
        fail("watchdog: the run did not finish in time");
        finish_bench();
      end
    join_none

    case (test_name)
      "workload": bench_sequence::test_workload();
      "mixed": bench_sequence::test_mixed();
      "close_match": bench_sequence::test_close_match();
      "seq_wrap": bench_sequence::test_seq_wrap();
      "core_reset": bench_sequence::test_core_reset();
      "apb_reset": bench_sequence::test_apb_reset();
      "reset_pair": bench_sequence::test_reset_pair();
      "keys": bench_sequence::test_keys();
      "config": bench_sequence::test_config();
      "backpressure": bench_sequence::test_backpressure();
      "limits": bench_sequence::test_limits();
      "test_mode": bench_sequence::test_test_mode();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (send_queue.size() != 0 || expected_frames.size() != 0)
      fail("run ended with frames outstanding");
    finish_bench();
  end
endmodule
