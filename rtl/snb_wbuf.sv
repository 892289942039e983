// ============================================================================
// snb_wbuf.sv
// Write buffer with DataCheck and SEC-DED
// ============================================================================

module snb_wbuf
  import snb_pkg::*;
(
  input  logic               mesh_clk,
  input  logic               mesh_rst_n,
  input  logic               rxdat_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  dat_flit_t          rxdat_flit,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]         inj_wbuf,
  output logic               inj_wbuf_done,
  output logic               done_valid,
  output logic [4:0]         done_dbid,
  output logic               done_half,
  output logic               done_cancel,
  output logic               done_dchk_err,
  input  logic               mem_clk,
  input  logic               mem_rst_n,
  input  logic               rd_en,
  input  logic [5:0]         rd_row,
  output logic [DATA_W-1:0]  rd_data,
  output logic [BE_W-1:0]    rd_strb,
  output logic [3:0]         rd_poison,
  output logic               rd_ue,
  output logic               rd_ce
);

  // A row holds four 80-bit words {check, byte enables, data}, word 0 lowest,
  // and macro m holds bits 64*m+63 to 64*m.
  localparam int WORDS  = 4;
  localparam int MACROS = 5;
  localparam int ROW_W  = 64 * MACROS;

  // ==========================================================================
  // Mesh side
  // ==========================================================================
  logic              is_cancel;
  logic              write_en;
  logic [5:0]        write_row;
  logic [BE_W-1:0]   byte_error;
  logic [WORDS-1:0]  word_poison;
  logic [7:0]        write_check [WORDS];
  logic [63:0]       inject_mask;
  logic              inject_apply;
  logic              inject_used;
  logic [ROW_W-1:0]  write_data;

  assign is_cancel = (rxdat_flit.opcode == DAT_WRITEDATACANCEL);
  assign write_en  = rxdat_valid & ~is_cancel;
  assign write_row = {rxdat_flit.txn_id[4:0], rxdat_flit.data_id[1]};

  // DataCheck, odd parity per byte, on every byte whatever its BE
  for (genvar b = 0; b < BE_W; b++) begin : g_dchk
    assign byte_error[b] = ~(^{rxdat_flit.data_check[b], rxdat_flit.data[8*b +: 8]});
  end

  // Error injection
  // The configuration register clears the field at the edge after the done
  // pulse, so inject_used blocks the one flit after the applying flit. A
  // window write that sets the field at that same edge wins over the clear,
  // and the next flit takes the new injection.
  assign inject_apply = write_en & (|inj_wbuf) & ~inject_used;
  assign inject_mask  = {55'd0, inject_apply & inj_wbuf[1], 7'd0, inject_apply};

  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      inject_used   <= 1'b0;
      inj_wbuf_done <= 1'b0;
    end else begin
      inject_used   <= inject_apply;
      inj_wbuf_done <= inject_apply;
    end
  end

  // Encode
  for (genvar w = 0; w < WORDS; w++) begin : g_encode
    assign word_poison[w] = rxdat_flit.poison[w] | (|byte_error[8*w +: 8]);

    snb_secded_enc u_enc (
      .data   ({rxdat_flit.be[8*w +: 8], rxdat_flit.data[64*w +: 64]}),
      .poison (word_poison[w]),
      .check  (write_check[w])
    );

    if (w == 0) begin : g_inject
      assign write_data[79:0] = {write_check[0], rxdat_flit.be[7:0], rxdat_flit.data[63:0] ^ inject_mask};
    end else begin : g_plain
      assign write_data[80*w +: 80] = {write_check[w], rxdat_flit.be[8*w +: 8], rxdat_flit.data[64*w +: 64]};
    end
  end

  // Arrival report
  always_ff @(posedge mesh_clk) begin
    if (!mesh_rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= rxdat_valid;
    end
  end

  always_ff @(posedge mesh_clk) begin
    done_dbid     <= rxdat_flit.txn_id[4:0];
    done_half     <= rxdat_flit.data_id[1];
    done_cancel   <= is_cancel;
    done_dchk_err <= ~is_cancel & (|byte_error);
  end

  // ==========================================================================
  // Storage
  // ==========================================================================
  logic [ROW_W-1:0] read_data;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    snb_sram_2p_64x64 u_sram (
      .wr_clk  (mesh_clk),
      .wr_en   (write_en),
      .wr_addr (write_row),
      .wr_data (write_data[64*m +: 64]),
      .wr_mask ({64{1'b1}}),
      .rd_clk  (mem_clk),
      .rd_en   (rd_en),
      .rd_addr (rd_row),
      .rd_data (read_data[64*m +: 64])
    );
  end

  // ==========================================================================
  // Poison marks
  // ==========================================================================
  // A word's poison also lives in a flop store outside the macros, one bit per
  // word per row, written with the row. Two upsets in the 80 stored bits can
  // turn the syndrome mark into a correctable pattern, but they cannot reach
  // this bit. The store needs no reset: like the macros, a row is always
  // written before the mem side reads it, and the read follows the same
  // synchronized pointer as the row's data.
  logic [WORDS-1:0]  mark_store [64];
  logic [WORDS-1:0]  mark_read;
  logic [WORDS-1:0]  held_mark;

  always_ff @(posedge mesh_clk) begin
    if (write_en) begin
      mark_store[write_row] <= word_poison;
    end
  end

  // The read register loads with the macro read and holds between reads, as
  // the macro output does, and held_mark lines it up with held_syndrome.
  always_ff @(posedge mem_clk) begin
    if (rd_en) begin
      mark_read <= mark_store[rd_row];
    end
    held_mark <= mark_read;
  end

  // ==========================================================================
  // Mem side
  // ==========================================================================
  logic [7:0]        read_recomputed [WORDS];
  logic [71:0]       held_data [WORDS];
  logic [7:0]        held_syndrome [WORDS];
  logic [1:0]        read_valid;
  logic [71:0]       read_fixed [WORDS];
  logic [WORDS-1:0]  word_ce;
  logic [WORDS-1:0]  word_ue;
  logic [WORDS-1:0]  word_mark;
  logic [WORDS-1:0]  word_ue_all;
  logic [WORDS-1:0]  word_ce_clean;

  // Syndrome trees
  // The register sits beside the macros and loads every cycle, because the
  // macro output holds between reads. Correction is left to the next cycle,
  // since the derated macro output leaves no room for it in this one.
  for (genvar w = 0; w < WORDS; w++) begin : g_syndrome
    snb_secded_enc u_syndrome (
      .data   (read_data[80*w +: 72]),
      .poison (1'b0),
      .check  (read_recomputed[w])
    );
  end

  always_ff @(posedge mem_clk) begin
    for (int w = 0; w < WORDS; w++) begin
      held_data[w]     <= read_data[80*w +: 72];
      held_syndrome[w] <= read_data[80*w+72 +: 8] ^ read_recomputed[w];
    end
  end

  always_ff @(posedge mem_clk) begin
    if (!mem_rst_n) begin
      read_valid <= 2'b00;
    end else begin
      read_valid <= {read_valid[0], rd_en};
    end
  end

  // Correction and output
  // An uncorrectable word leaves with every strobe set, so that the whole
  // word is poisoned in memory rather than written under damaged enables.
  // A word whose stored mark is set is poisoned whatever its syndrome. It is
  // uncorrectable when its syndrome is not the poison mark, that is after one
  // or two upsets, and it is never counted as corrected.
  for (genvar w = 0; w < WORDS; w++) begin : g_correct
    snb_secded_dec u_dec (
      .data          (held_data[w]),
      .syndrome      (held_syndrome[w]),
      .data_out      (read_fixed[w]),
      .corrected     (word_ce[w]),
      .uncorrectable (word_ue[w]),
      .poison        (word_mark[w])
    );

    assign word_ue_all[w]      = held_mark[w] ? ~word_mark[w] : word_ue[w];
    assign word_ce_clean[w]    = ~held_mark[w] & word_ce[w];
    assign rd_data[64*w +: 64] = read_fixed[w][63:0];
    assign rd_strb[8*w +: 8]   = read_fixed[w][71:64] | {8{word_ue_all[w]}};
    assign rd_poison[w]        = word_ue_all[w] | word_mark[w] | held_mark[w];
  end

  assign rd_ue = read_valid[1] & (|word_ue_all);
  assign rd_ce = read_valid[1] & (|word_ce_clean);

endmodule
