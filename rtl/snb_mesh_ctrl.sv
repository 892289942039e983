// ============================================================================
// snb_mesh_ctrl.sv
// Mesh-side trackers, scheduling, responses and return
// ============================================================================

module snb_mesh_ctrl
  import snb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               link_up,
  input  logic               mem_up,
  input  logic               mem_wdrain,
  input  logic               rxreq_valid,
  input  req_flit_t          rxreq_flit,
  output logic               rxreq_pop,
  input  logic               rxdat_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  dat_flit_t          rxdat_flit,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               txrsp_credit,
  output logic               txrsp_send,
  output rsp_flit_t          txrsp_flit,
  input  logic               txdat_credit,
  output logic               txdat_send,
  output dat_flit_t          txdat_flit,
  output logic               reqf_push,
  output reqf_entry_t        reqf_entry,
  input  logic               reqf_full,
  input  logic               rcmpl_valid,
  input  logic [5:0]         rcmpl_id,
  input  logic [1:0]         rcmpl_resp,
  output logic               rcmpl_pop,
  input  logic               wcmpl_valid,
  input  logic [4:0]         wcmpl_id,
  input  logic [1:0]         wcmpl_resp,
  input  logic [1:0]         wcmpl_wbuf_ue_beats,
  output logic               wcmpl_pop,
  input  logic               wbuf_done_valid,
  // Decode counts write data from RXDAT itself
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0]         wbuf_done_dbid,
  input  logic               wbuf_done_half,
  input  logic               wbuf_done_cancel,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               wbuf_done_dchk_err,
  output logic               rbuf_rd_en,
  output logic [6:0]         rbuf_rd_row,
  input  logic [DATA_W-1:0]  rbuf_rd_data,
  input  logic [BE_W-1:0]    rbuf_rd_check,
  input  logic [3:0]         rbuf_rd_poison,
  input  logic               rbuf_rd_ce,
  input  logic               rbuf_rd_ue,
  output logic [1:0]         inj_wbuf,
  input  logic               inj_wbuf_done
);

  localparam int RD_IDX_W = $clog2(RD_TRACKERS);
  localparam int WR_IDX_W = $clog2(WR_TRACKERS);

  // --------------------------------------------------------------------------
  // Internal signals
  // --------------------------------------------------------------------------
  logic                    imm_room;
  logic                    imm_push;
  rsp_flit_t               imm_flit;

  logic                    rhdr_wr_en;
  logic [RD_IDX_W-1:0]     rhdr_wr_addr;
  logic [127:0]            rhdr_wr_data;
  logic                    whdr_wr_en;
  logic [WR_IDX_W-1:0]     whdr_wr_addr;
  logic [91:0]             whdr_wr_data;
  logic [127:0]            rhdr_rd_data;
  logic [91:0]             whdr_rd_data;

  logic                    cfg_wr_valid;
  logic [6:0]              cfg_wr_block;
  logic [6:0]              cfg_rd_block;
  logic [DATA_W-1:0]       cfg_rd_data;
  logic [1:0]              inj_rbuf;
  logic                    inj_rbuf_taken;

  logic                    rd_free;
  logic [RD_IDX_W-1:0]     rd_free_id;
  logic [RD_TRACKERS-1:0]  rd_push_start;
  logic                    rd_new_valid;
  logic [RD_IDX_W-1:0]     rd_new_id;
  logic [47:5]             rd_new_addr;
  logic                    rd_new_two;
  logic [8:0]              rd_new_attr;
  logic [RD_TRACKERS-1:0]  rd_local_start;
  logic [RD_TRACKERS-1:0]  rd_local_poison;
  logic [RD_TRACKERS-1:0]  rd_two_flits;
  logic [RD_TRACKERS-1:0]  rd_crit_chunk;

  logic [WR_TRACKERS-1:0]  wr_push_start;
  logic [WR_TRACKERS-1:0]  wr_two_flits;
  logic [LINE_W-1:0]       wr_line [WR_TRACKERS];
  logic [WR_TRACKERS-1:0]  wr_half;
  logic [8:0]              wr_attr [WR_TRACKERS];
  logic [WR_TRACKERS-1:0]  wr_atomic_start;
  logic                    wr_atomic_free;
  logic [WR_IDX_W-1:0]     wr_atomic_free_id;
  logic [WR_TRACKERS-1:0]  wr_comp_pending;
  logic [WR_TRACKERS-1:0]  wr_comp_persist;
  logic                    wr_comp_sent;
  logic [WR_IDX_W-1:0]     wr_comp_sent_id;
  logic [1:0]              wr_comp_resp [WR_TRACKERS];
  logic                    b_comp_valid;
  logic [WR_IDX_W-1:0]     b_comp_id;
  logic [1:0]              b_comp_resp;
  logic                    wr_comp_launch;
  logic [WR_IDX_W-1:0]     wr_comp_launch_id;

  logic                    ret_rhdr_req;
  logic [RD_IDX_W-1:0]     ret_rhdr_addr;
  logic                    ret_whdr_req;
  logic [WR_IDX_W-1:0]     ret_whdr_addr;
  logic                    sched_rhdr_req;
  logic [RD_IDX_W-1:0]     sched_rhdr_addr;
  logic                    sched_rhdr_gnt;
  logic                    rsp_whdr_req;
  logic [WR_IDX_W-1:0]     rsp_whdr_addr;
  logic                    rsp_whdr_gnt;

  logic                    ce_event;
  logic                    ue_event;
  logic [ADDR_W-1:0]       ue_addr;

  // --------------------------------------------------------------------------
  // Decode and trackers
  // --------------------------------------------------------------------------
  snb_req_decode u_req_decode (
    .clk               (clk),
    .rst_n             (rst_n),
    .mem_up            (mem_up),
    .mem_wdrain        (mem_wdrain),
    .rxreq_valid       (rxreq_valid),
    .rxreq_flit        (rxreq_flit),
    .rxreq_pop         (rxreq_pop),
    .imm_room          (imm_room),
    .imm_push          (imm_push),
    .imm_flit          (imm_flit),
    .rhdr_wr_en        (rhdr_wr_en),
    .rhdr_wr_addr      (rhdr_wr_addr),
    .rhdr_wr_data      (rhdr_wr_data),
    .whdr_wr_en        (whdr_wr_en),
    .whdr_wr_addr      (whdr_wr_addr),
    .whdr_wr_data      (whdr_wr_data),
    .rxdat_valid       (rxdat_valid),
    .rxdat_txn_id      (rxdat_flit.txn_id[4:0]),
    .rxdat_opcode      (rxdat_flit.opcode),
    .rxdat_half        (rxdat_flit.data_id[1]),
    .cfg_wr_valid      (cfg_wr_valid),
    .cfg_wr_block      (cfg_wr_block),
    .wcmpl_valid       (wcmpl_valid),
    .wcmpl_id          (wcmpl_id),
    .wcmpl_resp        (wcmpl_resp),
    .wcmpl_wbuf_err    (wcmpl_wbuf_ue_beats != 2'd0),
    .wcmpl_pop         (wcmpl_pop),
    .rcmpl_pop         (rcmpl_pop),
    .rcmpl_id          (rcmpl_id),
    .rd_free           (rd_free),
    .rd_free_id        (rd_free_id),
    .rd_push_start     (rd_push_start),
    .rd_new_valid      (rd_new_valid),
    .rd_new_id         (rd_new_id),
    .rd_new_addr       (rd_new_addr),
    .rd_new_two        (rd_new_two),
    .rd_new_attr       (rd_new_attr),
    .rd_local_start    (rd_local_start),
    .rd_local_poison   (rd_local_poison),
    .rd_two_flits      (rd_two_flits),
    .rd_crit_chunk     (rd_crit_chunk),
    .wr_push_start     (wr_push_start),
    .wr_two_flits      (wr_two_flits),
    .wr_line           (wr_line),
    .wr_half           (wr_half),
    .wr_attr           (wr_attr),
    .wr_atomic_start   (wr_atomic_start),
    .wr_atomic_free    (wr_atomic_free),
    .wr_atomic_free_id (wr_atomic_free_id),
    .wr_comp_pending   (wr_comp_pending),
    .wr_comp_persist   (wr_comp_persist),
    .wr_comp_resp      (wr_comp_resp),
    .b_comp_valid      (b_comp_valid),
    .b_comp_id         (b_comp_id),
    .b_comp_resp       (b_comp_resp),
    .wr_comp_launch    (wr_comp_launch),
    .wr_comp_launch_id (wr_comp_launch_id),
    .wr_comp_sent      (wr_comp_sent),
    .wr_comp_sent_id   (wr_comp_sent_id)
  );

  // --------------------------------------------------------------------------
  // Header SRAMs
  // --------------------------------------------------------------------------
  // The return path always wins both read ports. Comp generation takes the
  // rest of the write header port, and released reads the rest of the read
  // header port.
  logic                rhdr_rd_en;
  logic [RD_IDX_W-1:0] rhdr_rd_addr;
  logic                whdr_rd_en;
  logic [WR_IDX_W-1:0] whdr_rd_addr;

  assign sched_rhdr_gnt = !ret_rhdr_req;
  assign rsp_whdr_gnt   = !ret_whdr_req;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rhdr_rd_en <= 1'b0;
      whdr_rd_en <= 1'b0;
    end else begin
      rhdr_rd_en <= ret_rhdr_req || sched_rhdr_req;
      whdr_rd_en <= ret_whdr_req || rsp_whdr_req;
    end
  end

  always_ff @(posedge clk) begin
    rhdr_rd_addr <= ret_rhdr_req ? ret_rhdr_addr : sched_rhdr_addr;
    whdr_rd_addr <= ret_whdr_req ? ret_whdr_addr : rsp_whdr_addr;
  end

  snb_sram_2p_64x64 u_rhdr_lo (
    .wr_clk  (clk),
    .wr_en   (rhdr_wr_en),
    .wr_addr (rhdr_wr_addr),
    .wr_data (rhdr_wr_data[63:0]),
    .wr_mask ('1),
    .rd_clk  (clk),
    .rd_en   (rhdr_rd_en),
    .rd_addr (rhdr_rd_addr),
    .rd_data (rhdr_rd_data[63:0])
  );

  snb_sram_2p_64x64 u_rhdr_hi (
    .wr_clk  (clk),
    .wr_en   (rhdr_wr_en),
    .wr_addr (rhdr_wr_addr),
    .wr_data (rhdr_wr_data[127:64]),
    .wr_mask ('1),
    .rd_clk  (clk),
    .rd_en   (rhdr_rd_en),
    .rd_addr (rhdr_rd_addr),
    .rd_data (rhdr_rd_data[127:64])
  );

  snb_sram_2p_32x46 u_whdr_lo (
    .wr_clk  (clk),
    .wr_en   (whdr_wr_en),
    .wr_addr (5'(whdr_wr_addr)),
    .wr_data (whdr_wr_data[45:0]),
    .wr_mask ('1),
    .rd_clk  (clk),
    .rd_en   (whdr_rd_en),
    .rd_addr (5'(whdr_rd_addr)),
    .rd_data (whdr_rd_data[45:0])
  );

  snb_sram_2p_32x46 u_whdr_hi (
    .wr_clk  (clk),
    .wr_en   (whdr_wr_en),
    .wr_addr (5'(whdr_wr_addr)),
    .wr_data (whdr_wr_data[91:46]),
    .wr_mask ('1),
    .rd_clk  (clk),
    .rd_en   (whdr_rd_en),
    .rd_addr (5'(whdr_rd_addr)),
    .rd_data (whdr_rd_data[91:46])
  );

  // --------------------------------------------------------------------------
  // Request scheduler
  // --------------------------------------------------------------------------
  snb_req_sched u_req_sched (
    .clk               (clk),
    .rst_n             (rst_n),
    .mem_up            (mem_up),
    .rd_push_start     (rd_push_start),
    .rd_new_valid      (rd_new_valid),
    .rd_new_id         (rd_new_id),
    .rd_new_addr       (rd_new_addr),
    .rd_new_two        (rd_new_two),
    .rd_new_attr       (rd_new_attr),
    .wr_push_start     (wr_push_start),
    .wr_two_flits      (wr_two_flits),
    .wr_line           (wr_line),
    .wr_half           (wr_half),
    .wr_attr           (wr_attr),
    .rhdr_req          (sched_rhdr_req),
    .rhdr_addr         (sched_rhdr_addr),
    .rhdr_gnt          (sched_rhdr_gnt),
    .rhdr_data         (rhdr_rd_data),
    .rbuf_inject       (inj_rbuf),
    .rbuf_inject_taken (inj_rbuf_taken),
    .reqf_push         (reqf_push),
    .reqf_entry        (reqf_entry),
    .reqf_full         (reqf_full)
  );

  // --------------------------------------------------------------------------
  // Read return
  // --------------------------------------------------------------------------
  snb_rd_return u_rd_return (
    .clk               (clk),
    .rst_n             (rst_n),
    .mem_up            (mem_up),
    .link_up           (link_up),
    .rcmpl_valid       (rcmpl_valid),
    .rcmpl_id          (rcmpl_id),
    .rcmpl_resp        (rcmpl_resp),
    .rcmpl_pop         (rcmpl_pop),
    .rd_local_start    (rd_local_start),
    .rd_local_poison   (rd_local_poison),
    .rd_two_flits      (rd_two_flits),
    .rd_crit_chunk     (rd_crit_chunk),
    .rd_free           (rd_free),
    .rd_free_id        (rd_free_id),
    .wr_atomic_start   (wr_atomic_start),
    .wr_atomic_free    (wr_atomic_free),
    .wr_atomic_free_id (wr_atomic_free_id),
    .rhdr_req          (ret_rhdr_req),
    .rhdr_addr         (ret_rhdr_addr),
    .rhdr_data         (rhdr_rd_data),
    .whdr_req          (ret_whdr_req),
    .whdr_addr         (ret_whdr_addr),
    .whdr_data         (whdr_rd_data),
    .rbuf_rd_en        (rbuf_rd_en),
    .rbuf_rd_row       (rbuf_rd_row),
    .rbuf_rd_data      (rbuf_rd_data),
    .rbuf_rd_check     (rbuf_rd_check),
    .rbuf_rd_poison    (rbuf_rd_poison),
    .rbuf_rd_ce        (rbuf_rd_ce),
    .rbuf_rd_ue        (rbuf_rd_ue),
    .cfg_rd_block      (cfg_rd_block),
    .cfg_rd_data       (cfg_rd_data),
    .ce_event          (ce_event),
    .ue_event          (ue_event),
    .ue_addr           (ue_addr),
    .txdat_credit      (txdat_credit),
    .txdat_send        (txdat_send),
    .txdat_flit        (txdat_flit)
  );

  // --------------------------------------------------------------------------
  // Response generation
  // --------------------------------------------------------------------------
  snb_rsp_gen u_rsp_gen (
    .clk               (clk),
    .rst_n             (rst_n),
    .link_up           (link_up),
    .imm_push          (imm_push),
    .imm_flit          (imm_flit),
    .imm_room          (imm_room),
    .wr_comp_pending   (wr_comp_pending),
    .wr_comp_persist   (wr_comp_persist),
    .wr_comp_resp      (wr_comp_resp),
    .b_comp_valid      (b_comp_valid),
    .b_comp_id         (b_comp_id),
    .b_comp_resp       (b_comp_resp),
    .wr_comp_launch    (wr_comp_launch),
    .wr_comp_launch_id (wr_comp_launch_id),
    .wr_comp_sent      (wr_comp_sent),
    .wr_comp_sent_id   (wr_comp_sent_id),
    .whdr_req          (rsp_whdr_req),
    .whdr_addr         (rsp_whdr_addr),
    .whdr_gnt          (rsp_whdr_gnt),
    .whdr_data         (whdr_rd_data),
    .txrsp_credit      (txrsp_credit),
    .txrsp_send        (txrsp_send),
    .txrsp_flit        (txrsp_flit)
  );

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  snb_cfg u_cfg (
    .clk              (clk),
    .rst_n            (rst_n),
    .wr_valid         (cfg_wr_valid),
    .wr_block         (cfg_wr_block),
    .wr_data          (rxdat_flit.data),
    .wr_be            (rxdat_flit.be),
    .rd_block         (cfg_rd_block),
    .rd_data          (cfg_rd_data),
    .inj_wbuf         (inj_wbuf),
    .inj_wbuf_done    (inj_wbuf_done),
    .inj_rbuf         (inj_rbuf),
    .inj_rbuf_taken   (inj_rbuf_taken),
    .dchk_event       (wbuf_done_valid && wbuf_done_dchk_err),
    .rbuf_ce_event    (ce_event),
    .rbuf_ue_event    (ue_event),
    .rbuf_ue_addr     (ue_addr),
    .wbuf_ue_beats    (wcmpl_pop ? wcmpl_wbuf_ue_beats : 2'd0),
    .axi_rd_err_event (rcmpl_pop && rcmpl_resp[1]),
    .axi_wr_err_event (wcmpl_pop && wcmpl_resp[1])
  );

endmodule
