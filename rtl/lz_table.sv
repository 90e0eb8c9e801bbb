// Hash table of the compressor: bank arbitration, bucket read, insert and candidate.
// Window k reads its buckets in the cycle in which window k - 1 writes its own, so
// when both fall on one bank row the read is skipped and the bucket is taken from
// the register that holds the bank's last write. After reset every bank is written
// empty, one row a cycle.
module lz_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic [4:0]  epoch,
  input  logic [8:0]  window,
  input  logic [3:0]  hash_valid,
  input  logic [7:0]  hash_bank,
  input  logic [27:0] hash_row,
  output logic        scrub_busy,
  output logic [3:0]  cand_valid,
  output logic [43:0] cand_pos
);

  // arbitration, lowest lane wins
  logic [3:0]  win;
  logic [3:0]  claim;
  logic [6:0]  claim_row [4];
  logic [10:0] claim_pos [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      win[i] = hash_valid[i];
      for (int j = 0; j < i; j++) begin
        if (hash_valid[j] && hash_bank[2*j +: 2] == hash_bank[2*i +: 2]) begin
          win[i] = 1'b0;
        end
      end
    end

    for (int b = 0; b < 4; b++) begin
      claim[b] = 1'b0;
      claim_row[b] = '0;
      claim_pos[b] = '0;
      for (int i = 3; i >= 0; i--) begin
        if (win[i] && hash_bank[2*i +: 2] == 2'(b)) begin
          claim[b] = 1'b1;
          claim_row[b] = hash_row[7*i +: 7];
          claim_pos[b] = {window, 2'(i)};
        end
      end
    end
  end

  // read stage registers
  logic [3:0]  read_claim;
  logic [6:0]  read_row [4];
  logic [10:0] read_pos [4];
  logic [4:0]  read_epoch;
  logic [3:0]  read_win;
  logic [7:0]  read_bank;

  // data stage registers
  logic [3:0]  data_claim;
  logic [6:0]  data_row [4];
  logic [10:0] data_pos [4];
  logic [4:0]  data_epoch;
  logic [3:0]  data_bypass;
  logic [3:0]  data_win;
  logic [7:0]  data_bank;

  // candidate stage registers, one-hot bank of each winning lane
  logic [3:0]  found;
  logic [10:0] found_pos [4];
  logic [3:0]  pick [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_claim <= '0;
      read_win <= '0;
      data_claim <= '0;
      data_win <= '0;
      for (int i = 0; i < 4; i++) begin
        pick[i] <= '0;
      end
    end else if (advance) begin
      read_claim <= claim;
      read_win <= win;
      data_claim <= read_claim;
      data_win <= read_win;
      for (int i = 0; i < 4; i++) begin
        for (int b = 0; b < 4; b++) begin
          pick[i][b] <= data_win[i] && data_bank[2*i +: 2] == 2'(b);
        end
      end
    end
  end

  // bucket read, bypass from the previous window's insert
  logic [3:0]  bypass;
  logic [3:0]  read_en;
  logic [63:0] read_data [4];
  logic [63:0] merged [4];
  logic [63:0] last_write [4];
  logic [3:0]  write_en;
  logic [6:0]  write_addr [4];
  logic [63:0] write_data [4];
  logic [3:0]  hit;
  logic [10:0] hit_pos [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bypass[b] = data_claim[b] && read_claim[b] && data_row[b] == read_row[b];
      read_en[b] = advance && read_claim[b] && !bypass[b];
    end
  end

  // insert and candidate
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      merged[b] = data_bypass[b] ? last_write[b] : read_data[b];
      hit[b] = 1'b0;
      hit_pos[b] = '0;
      for (int w = 3; w >= 0; w--) begin
        if (merged[b][16*w+11 +: 5] == data_epoch && merged[b][16*w +: 11] < data_pos[b]) begin
          hit[b] = 1'b1;
          hit_pos[b] = merged[b][16*w +: 11];
        end
      end
    end
  end

  // scrub after reset
  logic [6:0] scrub_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_busy <= 1'b1;
      scrub_row <= '0;
    end else if (scrub_busy) begin
      scrub_row <= scrub_row + 7'd1;
      if (scrub_row == 7'd127) begin
        scrub_busy <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (scrub_busy) begin
        write_en[b] = !rst;
        write_addr[b] = scrub_row;
        write_data[b] = '0;
      end else begin
        write_en[b] = advance && data_claim[b];
        write_addr[b] = data_row[b];
        write_data[b] = {merged[b][47:0], data_epoch, data_pos[b]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int b = 0; b < 4; b++) begin
        read_row[b] <= claim_row[b];
        read_pos[b] <= claim_pos[b];
        data_row[b] <= read_row[b];
        data_pos[b] <= read_pos[b];
        found_pos[b] <= hit_pos[b];
        if (data_claim[b]) begin
          last_write[b] <= write_data[b];
        end
      end
      read_epoch <= epoch;
      read_bank <= hash_bank;
      data_epoch <= read_epoch;
      data_bypass <= bypass;
      data_bank <= read_bank;
      found <= hit & data_claim;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_2p_128x64 u_bank (
      .clk     (clk),
      .rd_en   (read_en[b]),
      .rd_addr (read_row[b]),
      .rd_data (read_data[b]),
      .wr_en   (write_en[b]),
      .wr_addr (write_addr[b]),
      .wr_data (write_data[b])
    );
  end

  // candidate of each lane from its bank
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      cand_valid[i] = |(pick[i] & found);
      cand_pos[11*i +: 11] = '0;
      for (int b = 0; b < 4; b++) begin
        cand_pos[11*i +: 11] = cand_pos[11*i +: 11] | (found_pos[b] & {11{pick[i][b]}});
      end
    end
  end

endmodule
