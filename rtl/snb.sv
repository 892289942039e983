// ============================================================================
// snb.sv
// CHI subordinate node to AXI4 bridge, top level
// ============================================================================

module snb
  import snb_pkg::*;
(
  // Clocks, resets and set point
  input  logic                    mesh_clk,
  input  logic                    mesh_rst_n,
  input  logic                    mem_pll_a,
  input  logic                    mem_pll_b,
  input  logic                    mem_rst_n,
  input  logic                    mem_clk_sel,

  // Test
  input  logic                    scan_clk,
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out,

  // CHI link control
  input  logic                    chi_rx_linkactivereq,
  output logic                    chi_rx_linkactiveack,
  output logic                    chi_tx_linkactivereq,
  input  logic                    chi_tx_linkactiveack,
  input  logic                    chi_rx_sactive,
  output logic                    chi_tx_sactive,

  // CHI RXREQ
  input  logic                    chi_rxreq_flitpend,
  input  logic                    chi_rxreq_flitv,
  input  logic [REQ_FLIT_W-1:0]   chi_rxreq_flit,
  output logic                    chi_rxreq_lcrdv,

  // CHI RXDAT
  input  logic                    chi_rxdat_flitpend,
  input  logic                    chi_rxdat_flitv,
  input  logic [DAT_FLIT_W-1:0]   chi_rxdat_flit,
  output logic                    chi_rxdat_lcrdv,

  // CHI TXRSP
  output logic                    chi_txrsp_flitpend,
  output logic                    chi_txrsp_flitv,
  output logic [RSP_FLIT_W-1:0]   chi_txrsp_flit,
  input  logic                    chi_txrsp_lcrdv,

  // CHI TXDAT
  output logic                    chi_txdat_flitpend,
  output logic                    chi_txdat_flitv,
  output logic [DAT_FLIT_W-1:0]   chi_txdat_flit,
  input  logic                    chi_txdat_lcrdv,

  // AXI AR
  output logic [AXI_ID_W-1:0]     axi_arid,
  output logic [ADDR_W-1:0]       axi_araddr,
  output logic [7:0]              axi_arlen,
  output logic [2:0]              axi_arsize,
  output logic [1:0]              axi_arburst,
  output logic                    axi_arlock,
  output logic [3:0]              axi_arcache,
  output logic [2:0]              axi_arprot,
  output logic [3:0]              axi_arqos,
  output logic                    axi_arvalid,
  input  logic                    axi_arready,

  // AXI R
  input  logic [AXI_ID_W-1:0]     axi_rid,
  input  logic [DATA_W-1:0]       axi_rdata,
  input  logic [1:0]              axi_rresp,
  input  logic                    axi_rlast,
  input  logic [3:0]              axi_ruser,
  input  logic                    axi_rvalid,
  output logic                    axi_rready,

  // AXI AW
  output logic [AXI_ID_W-1:0]     axi_awid,
  output logic [ADDR_W-1:0]       axi_awaddr,
  output logic [7:0]              axi_awlen,
  output logic [2:0]              axi_awsize,
  output logic [1:0]              axi_awburst,
  output logic                    axi_awlock,
  output logic [3:0]              axi_awcache,
  output logic [2:0]              axi_awprot,
  output logic [3:0]              axi_awqos,
  output logic                    axi_awvalid,
  input  logic                    axi_awready,

  // AXI W
  output logic [DATA_W-1:0]       axi_wdata,
  output logic [BE_W-1:0]         axi_wstrb,
  output logic [3:0]              axi_wuser,
  output logic                    axi_wlast,
  output logic                    axi_wvalid,
  input  logic                    axi_wready,

  // AXI B
  input  logic [AXI_ID_W-1:0]     axi_bid,
  input  logic [1:0]              axi_bresp,
  input  logic                    axi_bvalid,
  output logic                    axi_bready
);

  // --------------------------------------------------------------------------
  // Clock roots and resets
  // --------------------------------------------------------------------------
  logic mesh_clock;
  logic mem_mux_clock;
  logic mem_clock;
  logic mesh_rst_sync_n;
  logic mem_rst_sync_n;

  snb_clk_test_mux u_mesh_test_mux (
    .func_clk  (mesh_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (mesh_clock)
  );

  snb_clk_mux u_mem_clk_mux (
    .clk_a     (mem_pll_a),
    .clk_b     (mem_pll_b),
    .sel       (mem_clk_sel),
    .rst_n     (mem_rst_n),
    .scan_mode (scan_mode),
    .clk_out   (mem_mux_clock)
  );

  snb_clk_test_mux u_mem_test_mux (
    .func_clk  (mem_mux_clock),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (mem_clock)
  );

  snb_reset_sync u_mesh_reset_sync (
    .clk       (mesh_clock),
    .rst_in_n  (mesh_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (mesh_rst_sync_n)
  );

  snb_reset_sync u_mem_reset_sync (
    .clk       (mem_clock),
    .rst_in_n  (mem_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (mem_rst_sync_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Crossing control
  // --------------------------------------------------------------------------
  logic mesh_xing_run;
  logic mesh_xing_clear;
  logic mem_xing_run;
  logic mem_xing_clear;
  logic mem_up_m;
  logic mem_wdrain_m;
  logic mem_stale_wbeats;

  snb_xing_ctrl u_xing_ctrl (
    .mesh_clk           (mesh_clock),
    .mesh_rst_n         (mesh_rst_sync_n),
    .mem_clk            (mem_clock),
    .mem_rst_n          (mem_rst_sync_n),
    .mem_stale_wbeats   (mem_stale_wbeats),
    .mesh_xing_run      (mesh_xing_run),
    .mesh_xing_clear    (mesh_xing_clear),
    .mem_xing_run       (mem_xing_run),
    .mem_xing_clear     (mem_xing_clear),
    .mem_up_m           (mem_up_m),
    .mem_wdrain_m       (mem_wdrain_m)
  );

  // --------------------------------------------------------------------------
  // CHI link layer and pin registers
  // --------------------------------------------------------------------------
  logic                  rxreq_valid;
  req_flit_t             rxreq_flit;
  logic                  rxreq_pop;
  logic                  rxdat_valid;
  dat_flit_t             rxdat_flit;
  logic                  txrsp_credit;
  logic                  txrsp_send;
  rsp_flit_t             txrsp_flit;
  logic                  txdat_credit;
  logic                  txdat_send;
  dat_flit_t             txdat_flit;
  logic                  link_up;

  snb_chi_link u_chi_link (
    .clk                   (mesh_clock),
    .rst_n                 (mesh_rst_sync_n),
    .chi_rx_linkactivereq  (chi_rx_linkactivereq),
    .chi_rx_linkactiveack  (chi_rx_linkactiveack),
    .chi_tx_linkactivereq  (chi_tx_linkactivereq),
    .chi_tx_linkactiveack  (chi_tx_linkactiveack),
    .chi_rx_sactive        (chi_rx_sactive),
    .chi_tx_sactive        (chi_tx_sactive),
    .chi_rxreq_flitpend    (chi_rxreq_flitpend),
    .chi_rxreq_flitv       (chi_rxreq_flitv),
    .chi_rxreq_flit        (chi_rxreq_flit),
    .chi_rxreq_lcrdv       (chi_rxreq_lcrdv),
    .chi_rxdat_flitpend    (chi_rxdat_flitpend),
    .chi_rxdat_flitv       (chi_rxdat_flitv),
    .chi_rxdat_flit        (chi_rxdat_flit),
    .chi_rxdat_lcrdv       (chi_rxdat_lcrdv),
    .chi_txrsp_flitpend    (chi_txrsp_flitpend),
    .chi_txrsp_flitv       (chi_txrsp_flitv),
    .chi_txrsp_flit        (chi_txrsp_flit),
    .chi_txrsp_lcrdv       (chi_txrsp_lcrdv),
    .chi_txdat_flitpend    (chi_txdat_flitpend),
    .chi_txdat_flitv       (chi_txdat_flitv),
    .chi_txdat_flit        (chi_txdat_flit),
    .chi_txdat_lcrdv       (chi_txdat_lcrdv),
    .rxreq_valid           (rxreq_valid),
    .rxreq_flit            (rxreq_flit),
    .rxreq_pop             (rxreq_pop),
    .rxdat_valid           (rxdat_valid),
    .rxdat_flit            (rxdat_flit),
    .txrsp_credit          (txrsp_credit),
    .txrsp_send            (txrsp_send),
    .txrsp_flit            (txrsp_flit),
    .txdat_credit          (txdat_credit),
    .txdat_send            (txdat_send),
    .txdat_flit            (txdat_flit),
    .link_up               (link_up)
  );

  // --------------------------------------------------------------------------
  // Mesh-side control: decode, trackers, scheduling, responses, return path
  // --------------------------------------------------------------------------
  logic                  reqf_push;
  reqf_entry_t           reqf_entry;
  logic                  reqf_full;
  logic                  rcmpl_valid;
  logic [5:0]            rcmpl_id;
  logic [1:0]            rcmpl_resp;
  logic                  rcmpl_pop;
  logic                  wcmpl_valid;
  logic [4:0]            wcmpl_id;
  logic [1:0]            wcmpl_resp;
  logic [1:0]            wcmpl_wbuf_ue_beats;
  logic                  wcmpl_pop;
  logic                  wbuf_done_valid;
  logic [4:0]            wbuf_done_dbid;
  logic                  wbuf_done_half;
  logic                  wbuf_done_cancel;
  logic                  wbuf_done_dchk_err;
  logic                  rbuf_rd_en;
  logic [6:0]            rbuf_rd_row;
  logic [DATA_W-1:0]     rbuf_rd_data;
  logic [BE_W-1:0]       rbuf_rd_check;
  logic [3:0]            rbuf_rd_poison;
  logic                  rbuf_rd_ce;
  logic                  rbuf_rd_ue;
  logic [1:0]            inj_wbuf;
  logic                  inj_wbuf_done;

  snb_mesh_ctrl u_mesh_ctrl (
    .clk                (mesh_clock),
    .rst_n              (mesh_rst_sync_n),
    .link_up            (link_up),
    .mem_up             (mem_up_m),
    .mem_wdrain         (mem_wdrain_m),
    .rxreq_valid        (rxreq_valid),
    .rxreq_flit         (rxreq_flit),
    .rxreq_pop          (rxreq_pop),
    .rxdat_valid        (rxdat_valid),
    .rxdat_flit         (rxdat_flit),
    .txrsp_credit       (txrsp_credit),
    .txrsp_send         (txrsp_send),
    .txrsp_flit         (txrsp_flit),
    .txdat_credit       (txdat_credit),
    .txdat_send         (txdat_send),
    .txdat_flit         (txdat_flit),
    .reqf_push          (reqf_push),
    .reqf_entry         (reqf_entry),
    .reqf_full          (reqf_full),
    .rcmpl_valid        (rcmpl_valid),
    .rcmpl_id           (rcmpl_id),
    .rcmpl_resp         (rcmpl_resp),
    .rcmpl_pop          (rcmpl_pop),
    .wcmpl_valid        (wcmpl_valid),
    .wcmpl_id           (wcmpl_id),
    .wcmpl_resp         (wcmpl_resp),
    .wcmpl_wbuf_ue_beats (wcmpl_wbuf_ue_beats),
    .wcmpl_pop          (wcmpl_pop),
    .wbuf_done_valid    (wbuf_done_valid),
    .wbuf_done_dbid     (wbuf_done_dbid),
    .wbuf_done_half     (wbuf_done_half),
    .wbuf_done_cancel   (wbuf_done_cancel),
    .wbuf_done_dchk_err (wbuf_done_dchk_err),
    .rbuf_rd_en         (rbuf_rd_en),
    .rbuf_rd_row        (rbuf_rd_row),
    .rbuf_rd_data       (rbuf_rd_data),
    .rbuf_rd_check      (rbuf_rd_check),
    .rbuf_rd_poison     (rbuf_rd_poison),
    .rbuf_rd_ce         (rbuf_rd_ce),
    .rbuf_rd_ue         (rbuf_rd_ue),
    .inj_wbuf           (inj_wbuf),
    .inj_wbuf_done      (inj_wbuf_done)
  );

  // --------------------------------------------------------------------------
  // Write buffer
  // --------------------------------------------------------------------------
  logic                  wb_rd_en;
  logic [5:0]            wb_rd_row;
  logic [DATA_W-1:0]     wb_rd_data;
  logic [BE_W-1:0]       wb_rd_strb;
  logic [3:0]            wb_rd_poison;
  logic                  wb_rd_ue;
  logic                  wb_rd_ce;

  snb_wbuf u_wbuf (
    .mesh_clk           (mesh_clock),
    .mesh_rst_n         (mesh_rst_sync_n),
    .rxdat_valid        (rxdat_valid),
    .rxdat_flit         (rxdat_flit),
    .inj_wbuf           (inj_wbuf),
    .inj_wbuf_done      (inj_wbuf_done),
    .done_valid         (wbuf_done_valid),
    .done_dbid          (wbuf_done_dbid),
    .done_half          (wbuf_done_half),
    .done_cancel        (wbuf_done_cancel),
    .done_dchk_err      (wbuf_done_dchk_err),
    .mem_clk            (mem_clock),
    .mem_rst_n          (mem_rst_sync_n),
    .rd_en              (wb_rd_en),
    .rd_row             (wb_rd_row),
    .rd_data            (wb_rd_data),
    .rd_strb            (wb_rd_strb),
    .rd_poison          (wb_rd_poison),
    .rd_ue              (wb_rd_ue),
    .rd_ce              (wb_rd_ce)
  );

  // --------------------------------------------------------------------------
  // Read buffer
  // --------------------------------------------------------------------------
  logic                  rb_wr_en;
  logic [6:0]            rb_wr_row;
  logic [DATA_W-1:0]     rb_wr_data;
  logic [3:0]            rb_wr_poison;
  logic [1:0]            rb_wr_inject;

  snb_rbuf u_rbuf (
    .mem_clk            (mem_clock),
    .mem_rst_n          (mem_rst_sync_n),
    .wr_en              (rb_wr_en),
    .wr_row             (rb_wr_row),
    .wr_data            (rb_wr_data),
    .wr_poison          (rb_wr_poison),
    .wr_inject          (rb_wr_inject),
    .mesh_clk           (mesh_clock),
    .mesh_rst_n         (mesh_rst_sync_n),
    .rd_en              (rbuf_rd_en),
    .rd_row             (rbuf_rd_row),
    .rd_data            (rbuf_rd_data),
    .rd_check           (rbuf_rd_check),
    .rd_poison          (rbuf_rd_poison),
    .rd_ce              (rbuf_rd_ce),
    .rd_ue              (rbuf_rd_ue)
  );

  // --------------------------------------------------------------------------
  // Request FIFO, mesh to mem
  // --------------------------------------------------------------------------
  logic                  reqf_pop;
  logic                  reqf_pop_valid;
  reqf_entry_t           reqf_pop_entry;

  snb_req_fifo u_req_fifo (
    .wr_clk             (mesh_clock),
    .wr_rst_n           (mesh_rst_sync_n),
    .wr_run             (mesh_xing_run),
    .wr_clear           (mesh_xing_clear),
    .push               (reqf_push),
    .push_entry         (reqf_entry),
    .full               (reqf_full),
    .rd_clk             (mem_clock),
    .rd_rst_n           (mem_rst_sync_n),
    .rd_run             (mem_xing_run),
    .rd_clear           (mem_xing_clear),
    .pop                (reqf_pop),
    .pop_valid          (reqf_pop_valid),
    .pop_entry          (reqf_pop_entry)
  );

  // --------------------------------------------------------------------------
  // Completion FIFOs, mem to mesh
  // --------------------------------------------------------------------------
  logic                  rc_push;
  logic [5:0]            rc_push_id;
  logic [1:0]            rc_push_resp;
  logic                  wc_push;
  logic [4:0]            wc_push_id;
  logic [1:0]            wc_push_resp;
  logic [1:0]            wc_push_wbuf_ue_beats;

  snb_cmpl_fifo u_cmpl_fifo (
    .mem_clk            (mem_clock),
    .mem_rst_n          (mem_rst_sync_n),
    .mem_run            (mem_xing_run),
    .mem_clear          (mem_xing_clear),
    .rc_push            (rc_push),
    .rc_push_id         (rc_push_id),
    .rc_push_resp       (rc_push_resp),
    .wc_push            (wc_push),
    .wc_push_id         (wc_push_id),
    .wc_push_resp       (wc_push_resp),
    .wc_push_wbuf_ue_beats (wc_push_wbuf_ue_beats),
    .mesh_clk           (mesh_clock),
    .mesh_rst_n         (mesh_rst_sync_n),
    .mesh_run           (mesh_xing_run),
    .mesh_clear         (mesh_xing_clear),
    .rc_valid           (rcmpl_valid),
    .rc_id              (rcmpl_id),
    .rc_resp            (rcmpl_resp),
    .rc_pop             (rcmpl_pop),
    .wc_valid           (wcmpl_valid),
    .wc_id              (wcmpl_id),
    .wc_resp            (wcmpl_resp),
    .wc_wbuf_ue_beats   (wcmpl_wbuf_ue_beats),
    .wc_pop             (wcmpl_pop)
  );

  // --------------------------------------------------------------------------
  // AXI issue, mem domain
  // --------------------------------------------------------------------------
  snb_axi_issue u_axi_issue (
    .clk                (mem_clock),
    .rst_n              (mem_rst_sync_n),
    .run                (mem_xing_run),
    .clear              (mem_xing_clear),
    .stale_wbeats       (mem_stale_wbeats),
    .reqf_valid         (reqf_pop_valid),
    .reqf_entry         (reqf_pop_entry),
    .reqf_pop           (reqf_pop),
    .wb_rd_en           (wb_rd_en),
    .wb_rd_row          (wb_rd_row),
    .wb_rd_data         (wb_rd_data),
    .wb_rd_strb         (wb_rd_strb),
    .wb_rd_poison       (wb_rd_poison),
    .wb_rd_ue           (wb_rd_ue),
    .wb_rd_ce           (wb_rd_ce),
    .rb_wr_en           (rb_wr_en),
    .rb_wr_row          (rb_wr_row),
    .rb_wr_data         (rb_wr_data),
    .rb_wr_poison       (rb_wr_poison),
    .rb_wr_inject       (rb_wr_inject),
    .rc_push            (rc_push),
    .rc_push_id         (rc_push_id),
    .rc_push_resp       (rc_push_resp),
    .wc_push            (wc_push),
    .wc_push_id         (wc_push_id),
    .wc_push_resp       (wc_push_resp),
    .wc_push_wbuf_ue_beats (wc_push_wbuf_ue_beats),
    .axi_arid           (axi_arid),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_arlock         (axi_arlock),
    .axi_arcache        (axi_arcache),
    .axi_arprot         (axi_arprot),
    .axi_arqos          (axi_arqos),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rid            (axi_rid),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .axi_ruser          (axi_ruser),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_awid           (axi_awid),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_awlock         (axi_awlock),
    .axi_awcache        (axi_awcache),
    .axi_awprot         (axi_awprot),
    .axi_awqos          (axi_awqos),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wuser          (axi_wuser),
    .axi_wlast          (axi_wlast),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bid            (axi_bid),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready)
  );

endmodule
