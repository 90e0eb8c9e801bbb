// Ingress: takes frames from the queue, checks and strips the CRC, and fans the
// payload out to the raw ring and the compressor. The port registers feed a
// four-word FIFO, and a frame stage takes words from it one half-word a cycle
// for the compressor (full words for headers and clear frames). The last
// payload half is held back until the next half shows whether it was the last.
// The port looks at ingress_first only between frames: a word there without it
// is taken and dropped before the FIFO, and inside a frame the flag is ignored.
module ingress_port (
  input  logic                clk,
  input  logic                rst,
  input  logic                hold,
  input  logic                scrub_busy,

  input  logic                ingress_valid,
  output logic                ingress_ready,
  input  logic [63:0]         ingress_data,
  input  logic [1:0]          ingress_keep,
  input  logic                ingress_first,
  input  logic                ingress_last,
  input  logic [5:0]          ingress_sa,
  input  logic                ingress_clear,

  output logic                cmp_valid,
  input  logic                cmp_ready,
  output logic [31:0]         cmp_data,
  output logic                cmp_word,
  output logic                cmp_first,
  output logic                cmp_last,

  output logic                raw_wr_valid,
  input  logic                raw_wr_ready,
  output logic [127:0]        raw_wr_data,
  input  logic [8:0]          raw_wr_ptr,

  output logic                desc_valid,
  input  logic                desc_ready,
  output logic [191:0]        desc_header,
  output logic [5:0]          desc_sa,
  output logic                desc_clear,
  output logic [11:0]         desc_len,
  output logic                desc_short,
  output logic                desc_crc_ok,
  output logic [31:0]         desc_rx_crc,
  output logic [8:0]          desc_raw_start,
  output logic [8:0]          desc_raw_words,

  output logic [4:0]          busy_sa_valid,
  output logic [4:0][5:0]     busy_sa,

  output logic                frame_in
);

  localparam int FIFO_DEPTH = 4;
  localparam int RAW_LIMIT = 132;
  localparam int HALF_LIMIT = 512;

  // port registers
  logic        take;
  logic        frame_open;
  logic        frame_word;
  logic        port_valid;
  logic [63:0] port_data;
  logic [1:0]  port_keep;
  logic        port_first;
  logic        port_last;
  logic [5:0]  port_sa_word;
  logic        port_clear_word;

  assign take = ingress_valid & ingress_ready;
  assign frame_word = frame_open | ingress_first;

  always_ff @(posedge clk) begin
    port_data <= ingress_data;
    port_keep <= ingress_keep;
    port_first <= ingress_first & ~frame_open;
    port_last <= ingress_last;
    port_sa_word <= ingress_sa;
    port_clear_word <= ingress_clear;
  end

  // A word taken between frames without ingress_first never reaches the port
  // register's valid, so the tail of a frame cut by a reset leaves no trace.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      frame_open <= 1'b0;
    end else begin
      port_valid <= take & frame_word;
      if (take) begin
        frame_open <= frame_word & ~ingress_last;
      end
    end
  end

  // Frame tracking at the port. The word count and the clear bit are kept from
  // the port register, so the ready path sees only valid, first and last.
  logic [1:0] port_count;
  logic       port_clear;
  logic       port_wait;
  logic [5:0] port_sa;
  logic       index_past_header;
  logic       clear_now;
  logic       payload_taken;
  logic       port_wait_next;
  logic       desc_push;

  assign index_past_header = port_valid ? (~port_first & (port_count >= 2'd2)) : (port_count == 2'd3);
  assign clear_now = (port_valid & port_first) ? port_clear_word : port_clear;
  assign payload_taken = take & frame_open & ~ingress_last & index_past_header & ~clear_now;
  assign port_wait_next = (port_wait & ~desc_push) | (take & frame_word & ingress_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_count <= '0;
      port_clear <= 1'b0;
      port_wait <= 1'b0;
    end else begin
      port_wait <= port_wait_next;
      if (port_valid) begin
        if (port_first) begin
          port_count <= 2'd1;
          port_clear <= port_clear_word;
        end else if (port_count != 2'd3) begin
          port_count <= port_count + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid & port_first) begin
      port_sa <= port_sa_word;
    end
  end

  // word FIFO
  logic [FIFO_DEPTH-1:0][63:0] fifo_data;
  logic [FIFO_DEPTH-1:0][1:0]  fifo_keep;
  logic [FIFO_DEPTH-1:0]       fifo_first;
  logic [FIFO_DEPTH-1:0]       fifo_last;
  logic [FIFO_DEPTH-1:0][5:0]  fifo_sa;
  logic [FIFO_DEPTH-1:0]       fifo_clear;
  logic [1:0]                  fifo_write;
  logic [1:0]                  fifo_read;
  logic [2:0]                  fifo_count;
  logic                        fifo_pop;
  logic [2:0]                  fifo_fill;

  always_ff @(posedge clk) begin
    if (port_valid) begin
      fifo_data[fifo_write] <= port_data;
      fifo_keep[fifo_write] <= port_keep;
      fifo_first[fifo_write] <= port_first;
      fifo_last[fifo_write] <= port_last;
      fifo_sa[fifo_write] <= port_sa_word;
      fifo_clear[fifo_write] <= port_clear_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (port_valid) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + {2'b00, port_valid} - {2'b00, fifo_pop};
    end
  end

  // Ready is registered, so it must leave room for the word in the port
  // register and one more. The pop is left out of the fill to keep the
  // buffer's ready off this path.
  assign fifo_fill = fifo_count + {2'b00, port_valid};

  always_ff @(posedge clk) begin
    if (hold | rst) begin
      ingress_ready <= 1'b0;
    end else begin
      ingress_ready <= ~scrub_busy & ~port_wait_next & ~payload_taken & (fifo_fill <= 3'(FIFO_DEPTH - 2));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_in <= 1'b0;
    end else begin
      frame_in <= take & frame_word & ingress_last;
    end
  end

  // frame stage: word decode
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_both;
  logic        head_first;
  logic        head_last;
  logic [5:0]  head_sa;
  logic        head_clear;

  assign head_valid = fifo_count != 3'd0;
  assign head_data = fifo_data[fifo_read];
  assign head_both = fifo_keep[fifo_read][0];
  assign head_first = fifo_first[fifo_read];
  assign head_last = fifo_last[fifo_read];
  assign head_sa = fifo_sa[fifo_read];
  assign head_clear = fifo_clear[fifo_read];

  logic        frame_phase;
  logic [1:0]  frame_count;
  logic        frame_clear_reg;
  logic [5:0]  frame_sa;
  logic [10:0] frame_halves;
  logic [31:0] frame_crc;
  logic [2:0][63:0] frame_header;
  logic [31:0] held_half;
  logic        held_valid;
  logic        pending_first;
  logic [63:0] raw_upper;
  logic        raw_upper_valid;
  logic [8:0]  raw_words;
  logic [8:0]  raw_start;

  logic        in_payload;
  logic        frame_clear;
  logic        upper_payload;
  logic        lower_payload;
  logic        two_phase;
  logic        final_phase;
  logic [31:0] half_data;
  logic        half_payload;
  logic        half_end;
  logic        under_limit;
  logic [1:0]  halves_added;
  logic [10:0] halves_next;

  assign in_payload = ~head_first & (frame_count == 2'd3);
  assign frame_clear = head_first ? head_clear : frame_clear_reg;
  assign upper_payload = in_payload & ~(head_last & ~head_both);
  assign lower_payload = in_payload & ~head_last;
  assign two_phase = ~frame_clear & in_payload & (~head_last | head_both);
  assign final_phase = ~two_phase | frame_phase;

  assign half_data = frame_phase ? head_data[31:0] : head_data[63:32];
  assign half_payload = frame_phase ? lower_payload : upper_payload;
  assign half_end = head_last & final_phase & ~half_payload;
  assign under_limit = frame_halves < 11'(HALF_LIMIT);

  always_comb begin
    if (frame_clear) begin
      halves_added = {1'b0, upper_payload} + {1'b0, lower_payload};
    end else begin
      halves_added = {1'b0, half_payload};
    end
  end

  always_comb begin
    logic [10:0] base;
    base = head_first ? 11'd0 : frame_halves;
    if (base[10]) begin
      halves_next = base;
    end else begin
      halves_next = base + {9'd0, halves_added};
    end
  end

  // compressor beat
  logic        cmp_emit;
  logic [31:0] cmp_emit_data;
  logic        cmp_emit_word;
  logic        cmp_emit_last;
  logic        cmp_free;

  assign cmp_free = ~cmp_valid | cmp_ready;
  assign cmp_emit = ~frame_clear & (half_end | (half_payload & held_valid));
  assign cmp_emit_data = held_half;
  assign cmp_emit_word = held_valid;
  assign cmp_emit_last = half_end;

  // raw ring word
  logic        raw_room;
  logic        raw_contrib;
  logic [63:0] raw_contrib_data;
  logic        raw_issue;
  logic [127:0] raw_issue_data;
  logic        raw_free;
  logic [8:0]  raw_next_address;

  assign raw_free = ~raw_wr_valid | raw_wr_ready;
  assign raw_room = raw_words < 9'(RAW_LIMIT);
  assign raw_contrib = upper_payload;
  assign raw_contrib_data = lower_payload ? head_data : {head_data[63:32], 32'h0};
  assign raw_next_address = raw_wr_ptr + {8'd0, raw_wr_valid};

  always_comb begin
    raw_issue = 1'b0;
    raw_issue_data = {raw_upper, 64'h0};
    if (final_phase & in_payload & raw_room) begin
      if (raw_upper_valid) begin
        raw_issue = raw_contrib | head_last;
        raw_issue_data = {raw_upper, raw_contrib ? raw_contrib_data : 64'h0};
      end else begin
        raw_issue = raw_contrib & head_last;
        raw_issue_data = {raw_contrib_data, 64'h0};
      end
    end
  end

  // crc check
  logic [31:0] crc_base;
  logic [31:0] crc_after_word;
  logic [31:0] crc_after_half;
  logic [31:0] crc_final;
  logic [31:0] rx_crc;

  assign crc_base = head_first ? 32'hFFFFFFFF : frame_crc;

  crc32_step #(.BYTES(8)) u_crc_word (
    .crc_in  (crc_base),
    .data    (head_data),
    .crc_out (crc_after_word)
  );

  crc32_step #(.BYTES(4)) u_crc_half (
    .crc_in  (crc_base),
    .data    (head_data[63:32]),
    .crc_out (crc_after_half)
  );

  assign crc_final = head_both ? crc_after_half : crc_base;
  assign rx_crc = head_both ? head_data[31:0] : head_data[63:32];

  // descriptor
  localparam int DESC_WIDTH = 192 + 1 + 12 + 1 + 1 + 32 + 9 + 9;

  logic [2:0][63:0]      header_next;
  logic                  queue_room;
  logic                  desc_need;
  logic [DESC_WIDTH-1:0] push_data;
  logic [DESC_WIDTH-1:0] pop_data;
  logic [11:0]           length_bytes;
  logic [8:0]            raw_words_next;
  logic [8:0]            frame_raw_start;
  logic [5:0]            push_sa;

  always_comb begin
    header_next = frame_header;
    if (~in_payload) begin
      header_next[head_first ? 2'd2 : 2'd2 - frame_count] = head_data;
    end
  end

  assign length_bytes = halves_next[10] ? 12'hFFF : {halves_next[9:0], 2'b00};
  assign raw_words_next = (head_first ? 9'd0 : raw_words) + {8'd0, raw_issue};
  assign frame_raw_start = head_first ? raw_next_address : raw_start;
  assign push_sa = head_first ? head_sa : frame_sa;
  assign desc_need = head_last & final_phase;

  assign push_data = {
    header_next,
    frame_clear,
    length_bytes,
    ~in_payload,
    (~crc_final) == rx_crc,
    rx_crc,
    frame_raw_start,
    raw_words_next
  };

  // step control
  logic step;

  assign step = head_valid & (~cmp_emit | cmp_free) & (~raw_issue | raw_free) & (~desc_need | queue_room);
  assign fifo_pop = step & final_phase;
  assign desc_push = step & desc_need;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_phase <= 1'b0;
      held_valid <= 1'b0;
      raw_upper_valid <= 1'b0;
    end else if (step) begin
      frame_phase <= ~final_phase;
      if (~frame_clear & (half_payload | half_end)) begin
        held_valid <= half_payload & under_limit;
      end
      if (final_phase & in_payload & raw_room) begin
        if (raw_upper_valid) begin
          raw_upper_valid <= ~(raw_contrib | head_last);
        end else begin
          raw_upper_valid <= raw_contrib & ~head_last;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      if (head_first) begin
        frame_clear_reg <= head_clear;
        frame_sa <= head_sa;
        raw_start <= raw_next_address;
      end
      frame_halves <= halves_next;
      if (final_phase) begin
        frame_crc <= crc_after_word;
        frame_header <= header_next;
        raw_words <= raw_words_next;
        if (head_first) begin
          frame_count <= 2'd1;
        end else if (frame_count != 2'd3) begin
          frame_count <= frame_count + 2'd1;
        end
      end
      if (half_payload & under_limit) begin
        held_half <= half_data;
      end
      if (head_first | cmp_emit) begin
        pending_first <= head_first & ~cmp_emit;
      end
      if (final_phase & in_payload & raw_room & ~raw_upper_valid & raw_contrib & ~head_last) begin
        raw_upper <= raw_contrib_data;
      end
    end
  end

  // compressor output register
  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_valid <= 1'b0;
    end else if (cmp_free) begin
      cmp_valid <= step & cmp_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (cmp_free & step & cmp_emit) begin
      cmp_data <= cmp_emit_word ? cmp_emit_data : 32'h0;
      cmp_word <= cmp_emit_word;
      cmp_first <= head_first | pending_first;
      cmp_last <= cmp_emit_last;
    end
  end

  // raw ring output register
  always_ff @(posedge clk) begin
    if (rst) begin
      raw_wr_valid <= 1'b0;
    end else if (raw_free) begin
      raw_wr_valid <= step & raw_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_free & step & raw_issue) begin
      raw_wr_data <= raw_issue_data;
    end
  end

  // descriptor queue
  logic [3:0]      queue_valid;
  logic [3:0][5:0] queue_sa;

  header_queue #(.WIDTH(DESC_WIDTH)) u_queue (
    .clk         (clk),
    .rst         (rst),
    .push_valid  (desc_push),
    .push_data   (push_data),
    .push_sa     (push_sa),
    .push_room   (queue_room),
    .pop_valid   (desc_valid),
    .pop_ready   (desc_ready),
    .pop_data    (pop_data),
    .pop_sa      (desc_sa),
    .entry_valid (queue_valid),
    .entry_sa    (queue_sa)
  );

  assign {desc_header, desc_clear, desc_len, desc_short, desc_crc_ok, desc_rx_crc, desc_raw_start, desc_raw_words} = pop_data;

  // busy tracking
  assign busy_sa_valid = {queue_valid, (port_valid & port_first) | frame_open | port_wait};
  assign busy_sa = {queue_sa, (port_valid & port_first) ? port_sa_word : port_sa};

endmodule
