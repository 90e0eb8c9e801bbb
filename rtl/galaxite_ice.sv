// Galaxite-ICE: LZ compression and ESP with AES-256-GCM on a Fibre Channel ISL.
// The top holds the units, the two reset synchronizers, the core reset as seen
// in pclk, and the SA busy vector gathered from the frames in flight.
module galaxite_ice #(
  parameter bit LAZY = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ingress_valid,
  output logic        ingress_ready,
  input  logic [63:0] ingress_data,
  input  logic [1:0]  ingress_keep,
  input  logic        ingress_first,
  input  logic        ingress_last,
  input  logic [5:0]  ingress_sa,
  input  logic        ingress_clear,

  output logic        egress_valid,
  input  logic        egress_ready,
  output logic [63:0] egress_data,
  output logic [1:0]  egress_keep,
  output logic        egress_first,
  output logic        egress_last,
  output logic        egress_error,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int INGRESS_ENTRIES = 5;

  // Resets
  logic core_hold;
  logic core_rst;
  logic apb_hold;
  logic apb_rst;
  logic core_rst_n_pclk;
  logic core_rst_seen_in_pclk;

  // Ingress to compressor
  logic        cmp_valid;
  logic        cmp_ready;
  logic [31:0] cmp_data;
  logic        cmp_word;
  logic        cmp_first;
  logic        cmp_last;
  logic        scrub_busy;

  // Raw ring
  logic         raw_wr_valid;
  logic         raw_wr_ready;
  logic [127:0] raw_wr_data;
  logic [8:0]   raw_wr_ptr;
  logic         raw_rd_en;
  logic [8:0]   raw_rd_addr;
  logic [127:0] raw_rd_data;
  logic         raw_free_valid;
  logic [8:0]   raw_free_words;

  // Compressed ring
  logic         cmp_wr_valid;
  logic         cmp_wr_ready;
  logic [127:0] cmp_wr_data;
  logic [8:0]   cmp_wr_ptr;
  logic         cmp_rd_en;
  logic [8:0]   cmp_rd_addr;
  logic [127:0] cmp_rd_data;
  logic         cmp_free_valid;
  logic [8:0]   cmp_free_words;

  // Descriptors
  logic         desc_valid;
  logic         desc_ready;
  logic [191:0] desc_header;
  logic [5:0]   desc_sa;
  logic         desc_clear;
  logic [11:0]  desc_len;
  logic         desc_short;
  logic         desc_crc_ok;
  logic [31:0]  desc_rx_crc;
  logic [8:0]   desc_raw_start;
  logic [8:0]   desc_raw_words;

  // Compression results
  logic         res_valid;
  logic         res_ready;
  logic         res_compressed;
  logic [11:0]  res_len;
  logic [8:0]   res_start;
  logic [8:0]   res_words;

  // SA context, framer side
  logic [5:0]   ctx_sa;
  logic         ctx_armed;
  logic         ctx_exhausted;
  logic [31:0]  ctx_spi;
  logic [31:0]  ctx_salt;
  logic [31:0]  ctx_seq;
  logic         ctx_update;
  logic [31:0]  ctx_update_seq;
  logic         ctx_update_exhausted;
  logic         ctx_grant;

  // AES jobs and keystream
  logic         job_valid;
  logic         job_ready;
  logic [5:0]   job_sa;
  logic [95:0]  job_nonce;
  logic [7:0]   job_blocks;
  logic         ks_valid;
  logic         ks_ready;
  logic [127:0] ks_data;

  // GHASH
  logic         gh_start;
  logic [127:0] gh_h;
  logic         gh_valid;
  logic         gh_ready;
  logic [127:0] gh_data;
  logic         gh_last;
  logic         gh_done;
  logic [127:0] gh_result;

  // Commands and key rows
  logic         cmd_valid;
  logic [1:0]   cmd_op;
  logic [5:0]   cmd_sa;
  logic [31:0]  cmd_spi;
  logic [31:0]  cmd_salt;
  logic [31:0]  cmd_seq;
  logic         cmd_busy_in;
  logic         cmd_done;
  logic         cmd_refused;
  logic         kw_valid;
  logic         kw_ready;
  logic [5:0]   kw_sa;
  logic [3:0]   kw_row;
  logic [127:0] kw_data;

  // Control and status
  logic         ctrl_compress_en;
  logic [7:0]   ctrl_margin;
  logic [63:0]  sa_armed;
  logic [63:0]  sa_exhausted;
  logic [63:0]  sa_busy;
  logic [5:0]   seq_rd_sa;
  logic [31:0]  seq_rd_data;
  logic [3:0]   frames_in_flight;

  // Frames in flight
  logic [INGRESS_ENTRIES-1:0]      ingress_busy_valid;
  logic [INGRESS_ENTRIES-1:0][5:0] ingress_busy_sa;
  logic                            framer_busy_valid;
  logic [5:0]                      framer_busy_sa;

  // Events
  logic frame_in;
  logic ev_encrypted;
  logic ev_compressed;
  logic ev_clear;
  logic ev_crc_error;
  logic ev_drop_format;
  logic ev_drop_sa;
  logic ev_exhausted;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .hold      (core_hold),
    .rst       (core_rst)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .hold      (apb_hold),
    .rst       (apb_rst)
  );

  // The raw core reset in pclk, so that it is seen within two pclk cycles
  sync_2ff u_core_reset_pclk (
    .clk (pclk),
    .d   (rst_n),
    .q   (core_rst_n_pclk)
  );

  assign core_rst_seen_in_pclk = !core_rst_n_pclk;

  // ---------------------------------------------------------------------------
  // Data path
  // ---------------------------------------------------------------------------

  ingress_port u_ingress (
    .clk            (clk),
    .rst            (core_rst),
    .hold           (core_hold),
    .scrub_busy     (scrub_busy),
    .ingress_valid  (ingress_valid),
    .ingress_ready  (ingress_ready),
    .ingress_data   (ingress_data),
    .ingress_keep   (ingress_keep),
    .ingress_first  (ingress_first),
    .ingress_last   (ingress_last),
    .ingress_sa     (ingress_sa),
    .ingress_clear  (ingress_clear),
    .cmp_valid      (cmp_valid),
    .cmp_ready      (cmp_ready),
    .cmp_data       (cmp_data),
    .cmp_word       (cmp_word),
    .cmp_first      (cmp_first),
    .cmp_last       (cmp_last),
    .raw_wr_valid   (raw_wr_valid),
    .raw_wr_ready   (raw_wr_ready),
    .raw_wr_data    (raw_wr_data),
    .raw_wr_ptr     (raw_wr_ptr),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_header    (desc_header),
    .desc_sa        (desc_sa),
    .desc_clear     (desc_clear),
    .desc_len       (desc_len),
    .desc_short     (desc_short),
    .desc_crc_ok    (desc_crc_ok),
    .desc_rx_crc    (desc_rx_crc),
    .desc_raw_start (desc_raw_start),
    .desc_raw_words (desc_raw_words),
    .busy_sa_valid  (ingress_busy_valid),
    .busy_sa        (ingress_busy_sa),
    .frame_in       (frame_in)
  );

  lz_compressor #(
    .LAZY (LAZY)
  ) u_compressor (
    .clk              (clk),
    .rst              (core_rst),
    .cmp_valid        (cmp_valid),
    .cmp_ready        (cmp_ready),
    .cmp_data         (cmp_data),
    .cmp_word         (cmp_word),
    .cmp_first        (cmp_first),
    .cmp_last         (cmp_last),
    .ctrl_margin      (ctrl_margin),
    .ctrl_compress_en (ctrl_compress_en),
    .scrub_busy       (scrub_busy),
    .cmp_wr_valid     (cmp_wr_valid),
    .cmp_wr_ready     (cmp_wr_ready),
    .cmp_wr_data      (cmp_wr_data),
    .cmp_wr_ptr       (cmp_wr_ptr),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_compressed   (res_compressed),
    .res_len          (res_len),
    .res_start        (res_start),
    .res_words        (res_words)
  );

  payload_buffer u_buffer (
    .clk            (clk),
    .rst            (core_rst),
    .raw_wr_valid   (raw_wr_valid),
    .raw_wr_ready   (raw_wr_ready),
    .raw_wr_data    (raw_wr_data),
    .raw_wr_ptr     (raw_wr_ptr),
    .raw_rd_en      (raw_rd_en),
    .raw_rd_addr    (raw_rd_addr),
    .raw_rd_data    (raw_rd_data),
    .raw_free_valid (raw_free_valid),
    .raw_free_words (raw_free_words),
    .cmp_wr_valid   (cmp_wr_valid),
    .cmp_wr_ready   (cmp_wr_ready),
    .cmp_wr_data    (cmp_wr_data),
    .cmp_wr_ptr     (cmp_wr_ptr),
    .cmp_rd_en      (cmp_rd_en),
    .cmp_rd_addr    (cmp_rd_addr),
    .cmp_rd_data    (cmp_rd_data),
    .cmp_free_valid (cmp_free_valid),
    .cmp_free_words (cmp_free_words)
  );

  esp_framer u_framer (
    .clk                  (clk),
    .rst                  (core_rst),
    .hold                 (core_hold),
    .desc_valid           (desc_valid),
    .desc_ready           (desc_ready),
    .desc_header          (desc_header),
    .desc_sa              (desc_sa),
    .desc_clear           (desc_clear),
    .desc_len             (desc_len),
    .desc_short           (desc_short),
    .desc_crc_ok          (desc_crc_ok),
    .desc_rx_crc          (desc_rx_crc),
    .desc_raw_start       (desc_raw_start),
    .desc_raw_words       (desc_raw_words),
    .res_valid            (res_valid),
    .res_ready            (res_ready),
    .res_compressed       (res_compressed),
    .res_len              (res_len),
    .res_start            (res_start),
    .res_words            (res_words),
    .raw_rd_en            (raw_rd_en),
    .raw_rd_addr          (raw_rd_addr),
    .raw_rd_data          (raw_rd_data),
    .raw_free_valid       (raw_free_valid),
    .raw_free_words       (raw_free_words),
    .cmp_rd_en            (cmp_rd_en),
    .cmp_rd_addr          (cmp_rd_addr),
    .cmp_rd_data          (cmp_rd_data),
    .cmp_free_valid       (cmp_free_valid),
    .cmp_free_words       (cmp_free_words),
    .ctx_sa               (ctx_sa),
    .ctx_armed            (ctx_armed),
    .ctx_exhausted        (ctx_exhausted),
    .ctx_spi              (ctx_spi),
    .ctx_salt             (ctx_salt),
    .ctx_seq              (ctx_seq),
    .ctx_update           (ctx_update),
    .ctx_update_seq       (ctx_update_seq),
    .ctx_update_exhausted (ctx_update_exhausted),
    .ctx_grant            (ctx_grant),
    .job_valid            (job_valid),
    .job_ready            (job_ready),
    .job_sa               (job_sa),
    .job_nonce            (job_nonce),
    .job_blocks           (job_blocks),
    .ks_valid             (ks_valid),
    .ks_ready             (ks_ready),
    .ks_data              (ks_data),
    .gh_start             (gh_start),
    .gh_h                 (gh_h),
    .gh_valid             (gh_valid),
    .gh_ready             (gh_ready),
    .gh_data              (gh_data),
    .gh_last              (gh_last),
    .gh_done              (gh_done),
    .gh_result            (gh_result),
    .egress_valid         (egress_valid),
    .egress_ready         (egress_ready),
    .egress_data          (egress_data),
    .egress_keep          (egress_keep),
    .egress_first         (egress_first),
    .egress_last          (egress_last),
    .egress_error         (egress_error),
    .busy_sa_valid        (framer_busy_valid),
    .busy_sa              (framer_busy_sa),
    .ev_encrypted         (ev_encrypted),
    .ev_compressed        (ev_compressed),
    .ev_clear             (ev_clear),
    .ev_crc_error         (ev_crc_error),
    .ev_drop_format       (ev_drop_format),
    .ev_drop_sa           (ev_drop_sa),
    .ev_exhausted         (ev_exhausted)
  );

  aes_ring u_ring (
    .clk        (clk),
    .rst        (core_rst),
    .job_valid  (job_valid),
    .job_ready  (job_ready),
    .job_sa     (job_sa),
    .job_nonce  (job_nonce),
    .job_blocks (job_blocks),
    .ks_valid   (ks_valid),
    .ks_ready   (ks_ready),
    .ks_data    (ks_data),
    .kw_valid   (kw_valid),
    .kw_ready   (kw_ready),
    .kw_sa      (kw_sa),
    .kw_row     (kw_row),
    .kw_data    (kw_data)
  );

  ghash u_ghash (
    .clk       (clk),
    .rst       (core_rst),
    .gh_start  (gh_start),
    .gh_h      (gh_h),
    .gh_valid  (gh_valid),
    .gh_ready  (gh_ready),
    .gh_data   (gh_data),
    .gh_last   (gh_last),
    .gh_done   (gh_done),
    .gh_result (gh_result)
  );

  sa_context u_context (
    .clk                  (clk),
    .rst                  (core_rst),
    .ctx_sa               (ctx_sa),
    .ctx_armed            (ctx_armed),
    .ctx_exhausted        (ctx_exhausted),
    .ctx_spi              (ctx_spi),
    .ctx_salt             (ctx_salt),
    .ctx_seq              (ctx_seq),
    .ctx_update           (ctx_update),
    .ctx_update_seq       (ctx_update_seq),
    .ctx_update_exhausted (ctx_update_exhausted),
    .ctx_grant            (ctx_grant),
    .cmd_valid            (cmd_valid),
    .cmd_op               (cmd_op),
    .cmd_sa               (cmd_sa),
    .cmd_row              (kw_row),
    .cmd_spi              (cmd_spi),
    .cmd_salt             (cmd_salt),
    .cmd_seq              (cmd_seq),
    .cmd_busy_in          (cmd_busy_in),
    .cmd_done             (cmd_done),
    .cmd_refused          (cmd_refused),
    .armed                (sa_armed),
    .exhausted            (sa_exhausted),
    .seq_rd_sa            (seq_rd_sa),
    .seq_rd_data          (seq_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  apb_regs u_regs (
    .pclk                  (pclk),
    .apb_hold              (apb_hold),
    .apb_rst               (apb_rst),
    .core_rst_seen_in_pclk (core_rst_seen_in_pclk),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .apb_irq               (apb_irq),
    .clk                   (clk),
    .core_hold             (core_hold),
    .core_rst              (core_rst),
    .ctrl_compress_en      (ctrl_compress_en),
    .ctrl_margin           (ctrl_margin),
    .cmd_valid             (cmd_valid),
    .cmd_op                (cmd_op),
    .cmd_sa                (cmd_sa),
    .cmd_spi               (cmd_spi),
    .cmd_salt              (cmd_salt),
    .cmd_seq               (cmd_seq),
    .cmd_done              (cmd_done),
    .cmd_refused           (cmd_refused),
    .kw_valid              (kw_valid),
    .kw_ready              (kw_ready),
    .kw_sa                 (kw_sa),
    .kw_row                (kw_row),
    .kw_data               (kw_data),
    .busy                  (sa_busy),
    .armed                 (sa_armed),
    .exhausted             (sa_exhausted),
    .seq_rd_sa             (seq_rd_sa),
    .seq_rd_data           (seq_rd_data),
    .scrub_busy            (scrub_busy),
    .frames_in_flight      (frames_in_flight),
    .frame_in              (frame_in),
    .ev_encrypted          (ev_encrypted),
    .ev_compressed         (ev_compressed),
    .ev_clear              (ev_clear),
    .ev_crc_error          (ev_crc_error),
    .ev_drop_format        (ev_drop_format),
    .ev_drop_sa            (ev_drop_sa),
    .ev_exhausted          (ev_exhausted)
  );

  // ---------------------------------------------------------------------------
  // SA busy vector and frames in flight
  // ---------------------------------------------------------------------------

  // Left unregistered, because a command must see a frame as busy from the
  // cycle after its first word is taken.
  always_comb begin
    sa_busy = 64'd0;
    for (int i = 0; i < INGRESS_ENTRIES; i++) begin
      if (ingress_busy_valid[i]) begin
        sa_busy[ingress_busy_sa[i]] = 1'b1;
      end
    end
    if (framer_busy_valid) begin
      sa_busy[framer_busy_sa] = 1'b1;
    end
  end

  // The command's SA compared with each entry, which is shallower than a
  // select from the vector
  always_comb begin
    cmd_busy_in = framer_busy_valid && framer_busy_sa == cmd_sa;
    for (int i = 0; i < INGRESS_ENTRIES; i++) begin
      cmd_busy_in = cmd_busy_in || (ingress_busy_valid[i] && ingress_busy_sa[i] == cmd_sa);
    end
  end

  always_comb begin
    frames_in_flight = {3'd0, framer_busy_valid};
    for (int i = 0; i < INGRESS_ENTRIES; i++) begin
      frames_in_flight = frames_in_flight + {3'd0, ingress_busy_valid[i]};
    end
  end

  // Scan chains are stitched after the floorplan
  assign scan_out = 16'd0;

endmodule
