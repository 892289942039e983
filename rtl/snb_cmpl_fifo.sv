// ============================================================================
// snb_cmpl_fifo.sv
// Line completion and write response FIFOs
// ============================================================================

module snb_cmpl_fifo (
  input  logic       mem_clk,
  input  logic       mem_rst_n,
  input  logic       mem_run,
  input  logic       mem_clear,
  input  logic       rc_push,
  input  logic [5:0] rc_push_id,
  input  logic [1:0] rc_push_resp,
  input  logic       wc_push,
  input  logic [4:0] wc_push_id,
  input  logic [1:0] wc_push_resp,
  input  logic [1:0] wc_push_wbuf_ue_beats,
  input  logic       mesh_clk,
  input  logic       mesh_rst_n,
  input  logic       mesh_run,
  input  logic       mesh_clear,
  output logic       rc_valid,
  output logic [5:0] rc_id,
  output logic [1:0] rc_resp,
  input  logic       rc_pop,
  output logic       wc_valid,
  output logic [4:0] wc_id,
  output logic [1:0] wc_resp,
  output logic [1:0] wc_wbuf_ue_beats,
  input  logic       wc_pop
);

  // Pushes are taken only while the mem side runs
  logic rc_write;
  logic wc_write;

  always_comb begin
    rc_write = rc_push && mem_run && mem_rst_n;
    wc_write = wc_push && mem_run && mem_rst_n;
  end

  // Line completions, 64 entries
  snb_xing_fifo #(
    .DEPTH_LOG2 (6),
    .WIDTH      (8)
  ) u_rc_fifo (
    .wr_clk     (mem_clk),
    .wr_clear   (mem_clear),
    .push       (rc_write),
    .push_data  ({rc_push_id, rc_push_resp}),
    .rd_clk     (mesh_clk),
    .rd_rst_n   (mesh_rst_n),
    .rd_run     (mesh_run),
    .rd_clear   (mesh_clear),
    .pop        (rc_pop),
    .pop_valid  (rc_valid),
    .head_data  ({rc_id, rc_resp})
  );

  // Write responses, 32 entries
  snb_xing_fifo #(
    .DEPTH_LOG2 (5),
    .WIDTH      (9)
  ) u_wc_fifo (
    .wr_clk     (mem_clk),
    .wr_clear   (mem_clear),
    .push       (wc_write),
    .push_data  ({wc_push_id, wc_push_resp, wc_push_wbuf_ue_beats}),
    .rd_clk     (mesh_clk),
    .rd_rst_n   (mesh_rst_n),
    .rd_run     (mesh_run),
    .rd_clear   (mesh_clear),
    .pop        (wc_pop),
    .pop_valid  (wc_valid),
    .head_data  ({wc_id, wc_resp, wc_wbuf_ue_beats})
  );

endmodule
