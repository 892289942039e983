// ============================================================================
// snb_rbuf.sv
// Read buffer with byte parity and SEC-DED
// ============================================================================

module snb_rbuf
  import snb_pkg::*;
(
  input  logic               mem_clk,
  input  logic               mem_rst_n,
  input  logic               wr_en,
  input  logic [6:0]         wr_row,
  input  logic [DATA_W-1:0]  wr_data,
  input  logic [3:0]         wr_poison,
  input  logic [1:0]         wr_inject,
  input  logic               mesh_clk,
  input  logic               mesh_rst_n,
  input  logic               rd_en,
  input  logic [6:0]         rd_row,
  output logic [DATA_W-1:0]  rd_data,
  output logic [BE_W-1:0]    rd_check,
  output logic [3:0]         rd_poison,
  output logic               rd_ce,
  output logic               rd_ue
);

  // A row holds four 80-bit words {check, DataCheck, data}, word 0 lowest,
  // and macro m holds bits 64*m+63 to 64*m.
  localparam int WORDS  = 4;
  localparam int MACROS = 5;
  localparam int ROW_W  = 64 * MACROS;

  // ==========================================================================
  // Mem side
  // ==========================================================================
  logic [BE_W-1:0]   write_parity;
  logic [BE_W-1:0]   write_dchk;
  logic [7:0]        write_check [WORDS];
  logic [63:0]       inject_mask;
  logic [ROW_W-1:0]  write_word;
  logic              stage_en;
  logic [6:0]        stage_row;
  logic [ROW_W-1:0]  stage_data;

  // DataCheck, odd parity per byte
  for (genvar b = 0; b < BE_W; b++) begin : g_parity
    assign write_parity[b] = ~(^wr_data[8*b +: 8]);
  end

  // Error injection into word 0
  assign inject_mask = {55'd0, wr_inject[1], 7'd0, |wr_inject};

  // Encode
  // A poisoned word is stored with its DataCheck bits inverted, 8 parity
  // mismatches away from every clean word, and with check bits that give the
  // syndrome mark 0x7F for that stored word. The check bits are those of the
  // true parity XOR 0x80, since the eight DataCheck columns XOR to 0xFF and
  // 0xFF XOR 0x7F is 0x80, so the inversion adds no gate ahead of the trees.
  for (genvar w = 0; w < WORDS; w++) begin : g_encode
    logic [7:0] parity_check;

    snb_secded_enc u_enc (
      .data   ({write_parity[8*w +: 8], wr_data[64*w +: 64]}),
      .poison (1'b0),
      .check  (parity_check)
    );

    assign write_dchk[8*w +: 8] = write_parity[8*w +: 8] ^ {8{wr_poison[w]}};
    assign write_check[w]       = parity_check ^ {wr_poison[w], 7'd0};

    if (w == 0) begin : g_inject
      assign write_word[79:0] = {write_check[0], write_dchk[7:0], wr_data[63:0] ^ inject_mask};
    end else begin : g_plain
      assign write_word[80*w +: 80] = {write_check[w], write_dchk[8*w +: 8], wr_data[64*w +: 64]};
    end
  end

  // Write stage
  always_ff @(posedge mem_clk) begin
    if (!mem_rst_n) begin
      stage_en <= 1'b0;
    end else begin
      stage_en <= wr_en;
    end
  end

  always_ff @(posedge mem_clk) begin
    stage_row  <= wr_row;
    stage_data <= write_word;
  end

  // ==========================================================================
  // Storage
  // ==========================================================================
  logic [ROW_W-1:0] read_data;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    snb_sram_2p_128x64 u_sram (
      .wr_clk  (mem_clk),
      .wr_en   (stage_en),
      .wr_addr (stage_row),
      .wr_data (stage_data[64*m +: 64]),
      .wr_mask ({64{1'b1}}),
      .rd_clk  (mesh_clk),
      .rd_en   (rd_en),
      .rd_addr (rd_row),
      .rd_data (read_data[64*m +: 64])
    );
  end

  // ==========================================================================
  // Mesh side
  // ==========================================================================
  logic [7:0]        read_recomputed [WORDS];
  logic [71:0]       held_data [WORDS];
  logic [7:0]        held_syndrome [WORDS];
  logic [7:0]        held_mismatch [WORDS];
  logic [1:0]        read_valid;
  logic [71:0]       fixed [WORDS];
  logic [WORDS-1:0]  word_ce;
  logic [WORDS-1:0]  word_ue;
  logic [WORDS-1:0]  word_mark;
  logic [WORDS-1:0]  word_bad;
  logic [WORDS-1:0]  word_flag;
  logic [WORDS-1:0]  word_ue_all;
  logic [WORDS-1:0]  word_ce_clean;

  // Syndrome trees
  // The register sits beside the macros and loads every cycle, because the
  // macro output holds between reads.
  for (genvar w = 0; w < WORDS; w++) begin : g_syndrome
    snb_secded_enc u_syndrome (
      .data   (read_data[80*w +: 72]),
      .poison (1'b0),
      .check  (read_recomputed[w])
    );
  end

  // DataCheck mismatches
  // Bit b is set when stored DataCheck bit b disagrees with the odd parity of
  // stored data byte b. An upset changes at most one of them, so a clean word
  // shows at most k and a poisoned word at least 8-k after k upsets.
  always_ff @(posedge mesh_clk) begin
    for (int w = 0; w < WORDS; w++) begin
      held_data[w]     <= read_data[80*w +: 72];
      held_syndrome[w] <= read_data[80*w+72 +: 8] ^ read_recomputed[w];
      for (int b = 0; b < 8; b++) begin
        held_mismatch[w][b] <= ~^{read_data[80*w+64+b], read_data[80*w+8*b +: 8]};
      end
    end
  end

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      read_valid <= 2'b00;
    end else begin
      read_valid <= {read_valid[0], rd_en};
    end
  end

  // Correction and output
  // A poisoned or uncorrectable word leaves as zero data, whose odd byte
  // parity is all ones. A word with four or more mismatches is poisoned
  // whatever its syndrome: it is uncorrectable when its syndrome is not the
  // poison mark, and never counted as corrected.
  for (genvar w = 0; w < WORDS; w++) begin : g_correct
    snb_secded_dec u_dec (
      .data          (held_data[w]),
      .syndrome      (held_syndrome[w]),
      .data_out      (fixed[w]),
      .corrected     (word_ce[w]),
      .uncorrectable (word_ue[w]),
      .poison        (word_mark[w])
    );

    assign word_flag[w]         = ($countones(held_mismatch[w]) >= 4);
    assign word_ue_all[w]       = word_flag[w] ? ~word_mark[w] : word_ue[w];
    assign word_ce_clean[w]     = ~word_flag[w] & word_ce[w];
    assign word_bad[w]          = word_ue[w] | word_mark[w] | word_flag[w];
    assign rd_data[64*w +: 64]  = word_bad[w] ? 64'd0 : fixed[w][63:0];
    assign rd_check[8*w +: 8]   = word_bad[w] ? 8'hFF : fixed[w][71:64];
  end

  assign rd_poison = word_bad;
  assign rd_ce     = read_valid[1] & (|word_ce_clean);
  assign rd_ue     = read_valid[1] & (|word_ue_all);

endmodule
