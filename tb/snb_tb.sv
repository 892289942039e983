// ============================================================================
// snb_tb.sv
// Self-checking top-level testbench of snb
// ============================================================================

`timescale 1ns / 1ps

module snb_tb;

  import snb_pkg::*;
  import snb_ref_pkg::*;
  import snb_tb_pkg::*;

  // ==========================================================================
  // Node IDs and run settings
  // ==========================================================================

  string  test_name       = "workload";
  real    mesh_period     = 1.0;
  real    pll_a_period    = 0.938;
  real    pll_b_period    = 1.25;
  real    scan_period     = 10.0;
  real    limit_ns        = 30000.0;
  int     hang_limit      = 20000;
  bit     verbose         = 0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic mesh_clk    = 1'b0;
  logic mem_pll_a   = 1'b0;
  logic mem_pll_b   = 1'b0;
  logic scan_clk    = 1'b0;
  logic mesh_rst_n  = 1'b0;
  logic mem_rst_n   = 1'b0;
  logic mem_clk_sel = 1'b0;
  logic scan_mode   = 1'b0;
  logic axi_sel     = 1'b0;
  logic axi_clk;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    sb.verbose = verbose;
    void'($value$plusargs("period_ns=%f", mesh_period));
    #0.2;
    forever begin
      #(mesh_period / 2.0) mesh_clk = ~mesh_clk;
    end
  end

  // The PLL outputs start at unrelated phases, as they do in the SoC.
  initial begin
    #0.137;
    forever begin
      #(pll_a_period / 2.0) mem_pll_a = ~mem_pll_a;
    end
  end

  initial begin
    #0.391;
    forever begin
      #(pll_b_period / 2.0) mem_pll_b = ~mem_pll_b;
    end
  end

  initial begin
    forever begin
      #(scan_period / 2.0) scan_clk = ~scan_clk;
    end
  end

  // The controller's own clock follows the set point it has chosen. It is
  // switched only while both PLL outputs are low, so it never glitches.
  assign axi_clk = axi_sel ? mem_pll_b : mem_pll_a;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                    chi_rx_linkactivereq;
  logic                    chi_rx_linkactiveack;
  logic                    chi_tx_linkactivereq;
  logic                    chi_tx_linkactiveack;
  logic                    chi_rx_sactive;
  logic                    chi_tx_sactive;
  logic                    chi_rxreq_flitpend;
  logic                    chi_rxreq_flitv;
  logic [REQ_FLIT_W-1:0]   chi_rxreq_flit;
  logic                    chi_rxreq_lcrdv;
  logic                    chi_rxdat_flitpend;
  logic                    chi_rxdat_flitv;
  logic [DAT_FLIT_W-1:0]   chi_rxdat_flit;
  logic                    chi_rxdat_lcrdv;
  logic                    chi_txrsp_flitpend;
  logic                    chi_txrsp_flitv;
  logic [RSP_FLIT_W-1:0]   chi_txrsp_flit;
  logic                    chi_txrsp_lcrdv;
  logic                    chi_txdat_flitpend;
  logic                    chi_txdat_flitv;
  logic [DAT_FLIT_W-1:0]   chi_txdat_flit;
  logic                    chi_txdat_lcrdv;

  logic [AXI_ID_W-1:0]     axi_arid;
  logic [ADDR_W-1:0]       axi_araddr;
  logic [7:0]              axi_arlen;
  logic [2:0]              axi_arsize;
  logic [1:0]              axi_arburst;
  logic                    axi_arlock;
  logic [3:0]              axi_arcache;
  logic [2:0]              axi_arprot;
  logic [3:0]              axi_arqos;
  logic                    axi_arvalid;
  logic                    axi_arready;
  logic [AXI_ID_W-1:0]     axi_rid;
  logic [DATA_W-1:0]       axi_rdata;
  logic [1:0]              axi_rresp;
  logic                    axi_rlast;
  logic [3:0]              axi_ruser;
  logic                    axi_rvalid;
  logic                    axi_rready;
  logic [AXI_ID_W-1:0]     axi_awid;
  logic [ADDR_W-1:0]       axi_awaddr;
  logic [7:0]              axi_awlen;
  logic [2:0]              axi_awsize;
  logic [1:0]              axi_awburst;
  logic                    axi_awlock;
  logic [3:0]              axi_awcache;
  logic [2:0]              axi_awprot;
  logic [3:0]              axi_awqos;
  logic                    axi_awvalid;
  logic                    axi_awready;
  logic [DATA_W-1:0]       axi_wdata;
  logic [BE_W-1:0]         axi_wstrb;
  logic [3:0]              axi_wuser;
  logic                    axi_wlast;
  logic                    axi_wvalid;
  logic                    axi_wready;
  logic [AXI_ID_W-1:0]     axi_bid;
  logic [1:0]              axi_bresp;
  logic                    axi_bvalid;
  logic                    axi_bready;
  logic [15:0]             scan_out;

  snb dut (
    .mesh_clk             (mesh_clk),
    .mesh_rst_n           (mesh_rst_n),
    .mem_pll_a            (mem_pll_a),
    .mem_pll_b            (mem_pll_b),
    .mem_rst_n            (mem_rst_n),
    .mem_clk_sel          (mem_clk_sel),
    .scan_clk             (scan_clk),
    .scan_mode            (scan_mode),
    .scan_en              (1'b0),
    .scan_in              (16'h0000),
    .scan_out             (scan_out),
    .chi_rx_linkactivereq (chi_rx_linkactivereq),
    .chi_rx_linkactiveack (chi_rx_linkactiveack),
    .chi_tx_linkactivereq (chi_tx_linkactivereq),
    .chi_tx_linkactiveack (chi_tx_linkactiveack),
    .chi_rx_sactive       (chi_rx_sactive),
    .chi_tx_sactive       (chi_tx_sactive),
    .chi_rxreq_flitpend   (chi_rxreq_flitpend),
    .chi_rxreq_flitv      (chi_rxreq_flitv),
    .chi_rxreq_flit       (chi_rxreq_flit),
    .chi_rxreq_lcrdv      (chi_rxreq_lcrdv),
    .chi_rxdat_flitpend   (chi_rxdat_flitpend),
    .chi_rxdat_flitv      (chi_rxdat_flitv),
    .chi_rxdat_flit       (chi_rxdat_flit),
    .chi_rxdat_lcrdv      (chi_rxdat_lcrdv),
    .chi_txrsp_flitpend   (chi_txrsp_flitpend),
    .chi_txrsp_flitv      (chi_txrsp_flitv),
    .chi_txrsp_flit       (chi_txrsp_flit),
    .chi_txrsp_lcrdv      (chi_txrsp_lcrdv),
    .chi_txdat_flitpend   (chi_txdat_flitpend),
    .chi_txdat_flitv      (chi_txdat_flitv),
    .chi_txdat_flit       (chi_txdat_flit),
    .chi_txdat_lcrdv      (chi_txdat_lcrdv),
    .axi_arid             (axi_arid),
    .axi_araddr           (axi_araddr),
    .axi_arlen            (axi_arlen),
    .axi_arsize           (axi_arsize),
    .axi_arburst          (axi_arburst),
    .axi_arlock           (axi_arlock),
    .axi_arcache          (axi_arcache),
    .axi_arprot           (axi_arprot),
    .axi_arqos            (axi_arqos),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_rid              (axi_rid),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .axi_rlast            (axi_rlast),
    .axi_ruser            (axi_ruser),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_awid             (axi_awid),
    .axi_awaddr           (axi_awaddr),
    .axi_awlen            (axi_awlen),
    .axi_awsize           (axi_awsize),
    .axi_awburst          (axi_awburst),
    .axi_awlock           (axi_awlock),
    .axi_awcache          (axi_awcache),
    .axi_awprot           (axi_awprot),
    .axi_awqos            (axi_awqos),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_wuser            (axi_wuser),
    .axi_wlast            (axi_wlast),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_bid              (axi_bid),
    .axi_bresp            (axi_bresp),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready)
  );

  // ==========================================================================
  // Mesh-side agent and memory controller
  // ==========================================================================

  snb_tb_chi u_chi (
    .clk              (mesh_clk),
    .rst_n            (mesh_rst_n),
    .rx_linkactivereq (chi_rx_linkactivereq),
    .rx_linkactiveack (chi_rx_linkactiveack),
    .tx_linkactivereq (chi_tx_linkactivereq),
    .tx_linkactiveack (chi_tx_linkactiveack),
    .rx_sactive       (chi_rx_sactive),
    .tx_sactive       (chi_tx_sactive),
    .rxreq_flitpend   (chi_rxreq_flitpend),
    .rxreq_flitv      (chi_rxreq_flitv),
    .rxreq_flit       (chi_rxreq_flit),
    .rxreq_lcrdv      (chi_rxreq_lcrdv),
    .rxdat_flitpend   (chi_rxdat_flitpend),
    .rxdat_flitv      (chi_rxdat_flitv),
    .rxdat_flit       (chi_rxdat_flit),
    .rxdat_lcrdv      (chi_rxdat_lcrdv),
    .txrsp_flitpend   (chi_txrsp_flitpend),
    .txrsp_flitv      (chi_txrsp_flitv),
    .txrsp_flit       (chi_txrsp_flit),
    .txrsp_lcrdv      (chi_txrsp_lcrdv),
    .txdat_flitpend   (chi_txdat_flitpend),
    .txdat_flitv      (chi_txdat_flitv),
    .txdat_flit       (chi_txdat_flit),
    .txdat_lcrdv      (chi_txdat_lcrdv)
  );

  snb_tb_axi_mem u_mem (
    .clk     (axi_clk),
    .rst_n   (mem_rst_n),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .ruser   (axi_ruser),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wuser   (axi_wuser),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  snb_tb_board sb = new();
  longint      mesh_cycle = 0;
  longint      mem_cycle  = 0;
  bit          done       = 0;

  function automatic void fail(string text);
    sb.fail(text);
  endfunction

  function automatic void check(bit condition, string text);
    sb.check(condition, text);
  endfunction

  always @(negedge mesh_rst_n) begin
    if (verbose) begin
      $display("%0t mesh_rst_n falls", $time);
    end
    sb.mesh_reset_event();
  end

  always @(negedge mem_rst_n) begin
    if (verbose) begin
      $display("%0t mem_rst_n falls", $time);
    end
    sb.mem_reset_event();
  end

  // ==========================================================================
  // Monitors, mesh side
  // ==========================================================================

  int     mesh_reset_edges  = 0;
  int     mesh_run_edges    = 0;
  int     rx_req_edges      = 0;
  int     rx_not_run_edges  = 0;
  int     tx_stop_edges     = 0;
  logic   last_sactive      = 1'b0;

  always @(posedge mesh_clk) begin
    mesh_cycle++;
    sb.cycle = mesh_cycle;
    while (sb.to_send.size() > 0) begin
      u_chi.dat_queue.push_back(sb.to_send.pop_front());
    end
    if (!mesh_rst_n) begin
      mesh_reset_edges++;
      mesh_run_edges = 0;
      if (mesh_reset_edges >= 2) begin
        check(!chi_rx_linkactiveack && !chi_tx_linkactivereq && !chi_rxreq_lcrdv && !chi_rxdat_lcrdv
              && !chi_txrsp_flitv && !chi_txdat_flitv,
              $sformatf("review row 5: with mesh_rst_n low for %0d edges: rx ack %0d, tx req %0d, lcrdv %0d%0d, flitv %0d%0d",
                        mesh_reset_edges, chi_rx_linkactiveack, chi_tx_linkactivereq, chi_rxreq_lcrdv,
                        chi_rxdat_lcrdv, chi_txrsp_flitv, chi_txdat_flitv));
      end
    end else begin
      mesh_reset_edges = 0;
      mesh_run_edges++;

      // Requests and write data as the block samples them
      if (chi_rxreq_flitv && chi_rxreq_flit[REQ_OPCODE_LO +: 7] != REQ_LCRDRETURN) begin
        if (u_chi.sent_queue.size() == 0) begin
          fail("bench lost track of a request it sent");
        end else begin
          sb.on_request(u_chi.sent_queue.pop_front());
        end
      end
      if (chi_rxdat_flitv && chi_rxdat_flit[52:49] != DAT_LCRDRETURN) begin
        sb.on_write_data(dat_flit_t'(chi_rxdat_flit));
      end

      // Responses and read data
      if (chi_txrsp_flitv) begin
        rsp_flit_t f;
        f = rsp_flit_t'(chi_txrsp_flit);
        if (f.opcode == RSP_LCRDRETURN) begin
          check(f == '0, $sformatf("TXRSP link flit with nonzero fields %h", f));
        end else begin
          check(chi_tx_linkactivereq && chi_tx_linkactiveack, "TXRSP protocol flit outside RUN");
          sb.on_response(f);
        end
      end
      if (chi_txdat_flitv) begin
        dat_flit_t f;
        f = dat_flit_t'(chi_txdat_flit);
        if (f.opcode == DAT_LCRDRETURN) begin
          check(f == '0, "TXDAT link flit with nonzero fields");
        end else begin
          check(chi_tx_linkactivereq && chi_tx_linkactiveack, "TXDAT protocol flit outside RUN");
          sb.on_read_data(f);
        end
      end

      // Link handshakes
      rx_req_edges     = (chi_rx_linkactivereq && !chi_rx_linkactiveack) ? rx_req_edges + 1 : 0;
      rx_not_run_edges = (chi_rx_linkactivereq && chi_rx_linkactiveack) ? 0 : rx_not_run_edges + 1;
      tx_stop_edges    = (u_chi.rx_run() && !chi_tx_linkactivereq && !chi_tx_linkactiveack) ? tx_stop_edges + 1 : 0;
      if (mesh_run_edges > 4) begin
        check(rx_req_edges <= 5 || mesh_run_edges <= 8, "RX link acknowledge later than three cycles");
        check(tx_stop_edges <= 5, "TX link not requested with the RX link in RUN");
        check(!(chi_tx_linkactivereq && rx_not_run_edges > 5), "TX link still requested after the RX link left RUN");
      end
      if (mesh_run_edges < 3) begin
        check(!chi_rx_linkactiveack, "RX link acknowledged before mesh edge 3");
      end

      // Activity indication
      if (verbose && chi_tx_sactive != last_sactive) begin
        $display("%0t chi_tx_sactive %0d, %0d requests owed", $time, chi_tx_sactive, sb.fresh_owed);
      end
      last_sactive = chi_tx_sactive;
      if (mesh_run_edges > 8 && u_chi.rx_run()) begin
        if (sb.fresh_owed > 0 && mesh_cycle - sb.last_chi_event > 2 && sb.oldest_fresh_age() > 6) begin
          check(chi_tx_sactive, "chi_tx_sactive low while a response is owed");
        end
        if (sb.fresh_owed == 0 && mesh_cycle - sb.last_chi_event > 16 && u_chi.req_queue.size() == 0
            && u_chi.sent_queue.size() == 0) begin
          check(!chi_tx_sactive, "chi_tx_sactive high with nothing owed");
        end
      end
    end
  end


  // ==========================================================================
  // Monitors, memory side
  // ==========================================================================

  int        mem_reset_edges   = 0;
  int        mem_run_edges     = 0;
  logic      last_arvalid      = 1'b0;
  logic      last_arready      = 1'b0;
  axi_addr_t last_ar           = '0;
  logic [5:0] last_arid        = '0;
  logic      last_awvalid      = 1'b0;
  logic      last_awready      = 1'b0;
  axi_addr_t last_aw           = '0;
  logic [5:0] last_awid        = '0;
  logic      last_wvalid       = 1'b0;
  logic      last_wready       = 1'b0;
  logic [292:0] last_w         = '0;

  always @(posedge axi_clk) begin
    mem_cycle++;
    if (!mem_rst_n) begin
      mem_reset_edges++;
      mem_run_edges = 0;
      if (mem_reset_edges >= 2) begin
        check(!axi_arvalid && !axi_awvalid && !axi_wvalid && !axi_rready && !axi_bready,
              $sformatf("review row 5: at mem edge %0d after mem_rst_n fell: arvalid %0d awvalid %0d wvalid %0d rready %0d bready %0d",
                        mem_reset_edges, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready));
      end
      last_arvalid = 1'b0;
      last_awvalid = 1'b0;
      last_wvalid  = 1'b0;
    end else begin
      axi_addr_t ar;
      axi_addr_t aw;
      mem_reset_edges = 0;
      mem_run_edges++;
      ar = '{addr: axi_araddr, len: axi_arlen, size: axi_arsize, burst: axi_arburst, lock: axi_arlock,
             cache: axi_arcache, prot: axi_arprot, qos: axi_arqos};
      aw = '{addr: axi_awaddr, len: axi_awlen, size: axi_awsize, burst: axi_awburst, lock: axi_awlock,
             cache: axi_awcache, prot: axi_awprot, qos: axi_awqos};

      // Ready outputs of the block
      if (verbose && mem_run_edges < 12) begin
        $display("%0t mem edge %0d rready=%0d bready=%0d", $time, mem_run_edges, axi_rready, axi_bready);
      end
      // Mem edge 3 is the third PLL edge after a pulse too short to stop
      // mem_clk, else the fourth or fifth by the phase of the rise
      if (mem_run_edges <= 2) begin
        check(!axi_rready && !axi_bready,
              $sformatf("axi_rready %0d axi_bready %0d sampled at PLL edge %0d after mem_rst_n rose, before mem edge 3 has set them",
                        axi_rready, axi_bready, mem_run_edges));
      end else if (mem_run_edges >= 6) begin
        check(axi_rready && axi_bready,
              $sformatf("axi_rready %0d axi_bready %0d sampled at PLL edge %0d after mem_rst_n rose, expected 1 from mem edge 3",
                        axi_rready, axi_bready, mem_run_edges));
      end

      // A presented request holds until its handshake
      if (last_arvalid && !last_arready) begin
        check(axi_arvalid && ar == last_ar && axi_arid == last_arid, "AR changed or withdrawn before its handshake");
      end
      if (last_awvalid && !last_awready) begin
        check(axi_awvalid && aw == last_aw && axi_awid == last_awid, "AW changed or withdrawn before its handshake");
      end
      if (last_wvalid && !last_wready) begin
        check(axi_wvalid && {axi_wdata, axi_wstrb, axi_wuser, axi_wlast} == last_w,
              "W beat changed or withdrawn before its handshake");
      end
      last_arvalid = axi_arvalid;
      last_arready = axi_arready;
      last_ar      = ar;
      last_arid    = axi_arid;
      last_awvalid = axi_awvalid;
      last_awready = axi_awready;
      last_aw      = aw;
      last_awid    = axi_awid;
      last_wvalid  = axi_wvalid;
      last_wready  = axi_wready;
      last_w       = {axi_wdata, axi_wstrb, axi_wuser, axi_wlast};

      // Handshakes
      begin
        if (axi_arvalid && axi_arready) begin
          sb.on_ar(int'(axi_arid), ar);
        end
        if (axi_awvalid && axi_awready) begin
          sb.on_aw(int'(axi_awid), aw);
        end
        if (axi_wvalid && axi_wready) begin
          sb.on_w(axi_wdata, axi_wstrb, axi_wuser, axi_wlast);
        end
        if (axi_rvalid && axi_rready) begin
          sb.on_r(int'(axi_rid), axi_rlast);
        end
        if (axi_bvalid && axi_bready) begin
          sb.on_b(int'(axi_bid));
        end
      end
    end
  end

  function automatic void send(snb_ref_req r);
    u_chi.req_queue.push_back(r);
  endfunction

  // ==========================================================================
  // Test utilities
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(posedge mesh_clk);
  endtask

  task automatic mem_cycles(int count);
    repeat (count) @(posedge axi_clk);
  endtask

  function automatic bit bench_idle();
    return sb.live.size() == 0 && u_chi.req_queue.size() == 0 && u_chi.sent_queue.size() == 0
           && u_chi.dat_queue.size() == 0;
  endfunction


  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (!bench_idle() && waited < limit) begin
      @(posedge mesh_clk);
      waited++;
    end
    if (!bench_idle()) begin
      sb.report_open($sformatf("%s: not idle after %0d cycles", what, limit));
    end
  endtask

  task automatic wait_complete(snb_ref_req r, int limit, string what);
    int waited;
    waited = 0;
    while (!r.complete && waited < limit) begin
      @(posedge mesh_clk);
      waited++;
    end
    check(r.complete, $sformatf("%s: %s not complete after %0d cycles", what, r.describe(), limit));
  endtask

  task automatic wait_dbids(snb_ref_req group[$], int limit, string what);
    int waited;
    bit ready;
    waited = 0;
    ready  = 0;
    while (!ready && waited < limit) begin
      @(posedge mesh_clk);
      waited++;
      ready = 1;
      foreach (group[k]) begin
        ready &= group[k].has_dbid;
      end
    end
    check(ready, $sformatf("%s: DBIDResp missing after %0d cycles", what, limit));
  endtask

  // Data flits in chosen cycles
  // Flit k leaves gaps[k] cycles after flit k-1. The flits are handed over
  // only once the bench holds a credit for each, so that no credit wait can
  // stretch a gap. Their requests must hold their data.
  task automatic send_timed(dat_flit_t flits[$], int gaps[$], string what);
    int waited;

    waited = 0;
    while (u_chi.rxdat_credits < flits.size() && waited < 400) begin
      @(posedge mesh_clk);
      waited++;
    end
    u_chi.timed_cycle.delete();
    foreach (flits[k]) begin
      u_chi.timed_gap.push_back(gaps[k]);
      u_chi.timed_queue.push_back(flits[k]);
    end
    waited = 0;
    while (u_chi.timed_queue.size() > 0 && waited < 400) begin
      @(posedge mesh_clk);
      waited++;
    end

    check(u_chi.timed_cycle.size() == flits.size(),
          $sformatf("%s: %0d of %0d timed data flits sent", what, u_chi.timed_cycle.size(), flits.size()));
    for (int k = 1; k < u_chi.timed_cycle.size(); k++) begin
      check(u_chi.timed_cycle[k] - u_chi.timed_cycle[k - 1] == longint'(gaps[k]),
            $sformatf("%s: data flit %0d sent %0d cycles after flit %0d, not %0d", what, k,
                      u_chi.timed_cycle[k] - u_chi.timed_cycle[k - 1], k - 1, gaps[k]));
    end
  endtask

  task automatic wait_until_sent(snb_ref_req r, int limit);
    int waited;
    waited = 0;
    while (r.seq == 0 && waited < limit) begin
      @(posedge mesh_clk);
      waited++;
    end
  endtask

  task automatic links_up(string what);
    int waited;
    u_chi.link_enable = 1;
    waited = 0;
    while (!(u_chi.rx_run() && u_chi.tx_run()) && waited < 200) begin
      @(posedge mesh_clk);
      waited++;
    end
    check(u_chi.rx_run() && u_chi.tx_run(), $sformatf("%s: links not in RUN after %0d cycles", what, waited));
  endtask

  task automatic expect_full_credits(string what);
    cycles(24);
    check(u_chi.rxreq_credits == RXREQ_DEPTH && u_chi.rxdat_credits == RXDAT_CREDITS,
          $sformatf("review row 1: %s: mesh holds %0d RXREQ and %0d RXDAT credits, expected %0d and %0d", what,
                    u_chi.rxreq_credits, u_chi.rxdat_credits, RXREQ_DEPTH, RXDAT_CREDITS));
  endtask

  task automatic links_down(string what);
    int waited;
    u_chi.link_enable = 0;
    waited = 0;
    while (!(u_chi.rx_stopped() && u_chi.tx_stopped()) && waited < 400) begin
      @(posedge mesh_clk);
      waited++;
    end
    check(u_chi.rx_stopped() && u_chi.tx_stopped(),
          $sformatf("review row 7: %s: links not in STOP after %0d cycles (rx %0d%0d tx %0d%0d, tx credits held %0d/%0d)",
                    what, waited, chi_rx_linkactivereq, chi_rx_linkactiveack, chi_tx_linkactivereq,
                    chi_tx_linkactiveack, u_chi.txrsp_held, u_chi.txdat_held));
  endtask

  // Reset pins change at an offset from the rising edge of their own domain
  // (0 < offset < period), so the bench never races the first register, and
  // the offset sweeps the phase of the pulse.
  task automatic mesh_reset_pulse(real offset, int low_cycles);
    @(posedge mesh_clk);
    #(offset);
    mesh_rst_n = 1'b0;
    repeat (low_cycles) @(posedge mesh_clk);
    #(offset);
    mesh_rst_n = 1'b1;
  endtask

  task automatic mem_reset_pulse(real offset, int low_cycles);
    @(posedge axi_clk);
    #(offset);
    mem_rst_n = 1'b0;
    if (low_cycles == 0) begin
      #0.3;
    end else begin
      repeat (low_cycles) @(posedge axi_clk);
      #(offset);
    end
    mem_rst_n = 1'b1;
  endtask

  // R beats of one read held back by hold_rid go out from now on
  function automatic void let_go_read(snb_ref_req r);
    foreach (sb.ar_by_id[id]) begin
      if (sb.ar_by_id[id].size() > 0 && sb.ar_by_id[id][0] == r) begin
        u_mem.hold_rid[id] = 0;
      end
    end
  endfunction

  task automatic start_block();
    mesh_rst_n = 1'b0;
    mem_rst_n  = 1'b0;
    cycles(10);
    @(posedge axi_clk);
    #0.3;
    mem_rst_n  = 1'b1;
    @(posedge mesh_clk);
    #0.3;
    mesh_rst_n = 1'b1;
    cycles(4);
    links_up("start");
    expect_full_credits("start");
  endtask

  task automatic set_memory(int read_latency, int write_latency, int ready_pct, bit interleave);
    u_mem.read_latency  = read_latency;
    u_mem.write_latency = write_latency;
    u_mem.ar_ready_pct  = ready_pct;
    u_mem.aw_ready_pct  = ready_pct;
    u_mem.w_ready_pct   = ready_pct;
    u_mem.interleave    = interleave;
    u_mem.read_jitter   = interleave ? 24 : 0;
    u_mem.write_jitter  = interleave ? 16 : 0;
  endtask

  // Memory must end as the model predicts, byte by byte, poison by word.
  function automatic void compare_memory();
    foreach (sb.model.image_data[line]) begin
      for (int half = 0; half < 2; half++) begin
        logic [42:0]  chunk;
        logic [255:0] seen;
        logic [3:0]   poison;
        logic [31:0]  known;
        logic [255:0] care;
        chunk = {line, half[0]};
        if (u_mem.mem_data.exists(chunk)) begin
          seen   = u_mem.mem_data[chunk];
          poison = u_mem.mem_poison[chunk];
        end else begin
          seen   = initial_chunk(chunk);
          poison = '0;
        end
        known = sb.model.image_known[line][32*half +: 32];
        care  = byte_mask(known) & ~word_mask(sb.model.image_poison[line][4*half +: 4]);
        sb.checks++;
        if (((seen ^ sb.model.image_data[line][256*half +: 256]) & care) != '0) begin
          fail($sformatf("memory at %h holds %h, expected %h", {chunk, 5'b0}, seen,
                         sb.model.image_data[line][256*half +: 256]));
        end
        if (((poison ^ sb.model.image_poison[line][4*half +: 4]) & words_touched(known)) != '0) begin
          fail($sformatf("memory poison at %h is %b, expected %b", {chunk, 5'b0}, poison,
                         sb.model.image_poison[line][4*half +: 4]));
        end
      end
    end
  endfunction

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns);
    fail($sformatf("watchdog: run %s did not finish in %0.0f ns", test_name, limit_ns));
    finish_run();
  end

  always @(posedge mesh_clk) begin
    if (mesh_cycle % 512 == 0) begin
      foreach (sb.live[seq]) begin
        snb_ref_req r;
        r = sb.live[seq];
        if (!r.hold_data && mesh_cycle - r.sent_cycle > longint'(hang_limit)) begin
          sb.report_open($sformatf("watchdog: %s open for %0d cycles", r.describe(), mesh_cycle - r.sent_cycle));
          finish_run();
        end
        break;
      end
    end
    if (sb.error_count > 40) begin
      finish_run();
    end
  end

  function automatic void finish_run();
    if (done) begin
      return;
    end
    done = 1;
    sb.error_count += u_chi.fail_count + u_mem.fail_count;
    if (sb.first_error == "" && u_chi.fail_text != "") begin
      sb.first_error = u_chi.fail_text;
    end
    if (sb.first_error == "" && u_mem.fail_text != "") begin
      sb.first_error = u_mem.fail_text;
    end
    $display("SUMMARY test=%s requests=%0d checks=%0d errors=%0d mesh_cycles=%0d time=%0t", test_name,
             sb.requests_sent, sb.checks, sb.error_count, mesh_cycle, $time);
    if (sb.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("first error: %s", sb.first_error);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================




  task automatic cfg_write(logic [11:0] offset, logic [63:0] value, logic [7:0] be, string label);
    snb_ref_req r;
    r = sb.make_cfg_write(offset, value, be, label);
    send(r);
    wait_idle(400, label);
  endtask

  task automatic cfg_read(logic [11:0] offset, string label);
    send(sb.make_cfg_read(offset, label));
    wait_idle(400, label);
  endtask

  // --------------------------------------------------------------------------
  // Sustained reads and writes at high rate
  // --------------------------------------------------------------------------

  task automatic test_workload();
    int         lines;
    logic [47:0] written[$];
    snb_ref_req writes[$];
    real        read_rate;
    real        write_rate;

    lines = 2000;
    void'($value$plusargs("lines=%d", lines));
    set_memory(60, 40, 100, 0);
    start_block();

    for (int i = 0; i < lines; i++) begin
      snb_ref_req r;
      snb_ref_req w;
      while (u_chi.req_queue.size() > 32) begin
        @(posedge mesh_clk);
      end
      r = sb.make_read(random_line(4'h1) | 48'($urandom_range(63)), 3'd6, "workload read");
      w = sb.make_write(random_line(4'h2), 3'd6, "workload write");
      send(r);
      send(w);
      writes.push_back(w);
      if (i % 50 == 0) begin
        written.push_back(w.flit.addr);
      end
    end
    wait_idle(lines * 12 + 2000, "workload");

    $display("workload: %0d cycles with a request waiting for an RXREQ credit, %0d with write data waiting",
             u_chi.rxreq_starved, u_chi.rxdat_starved);
    report_write_latency(writes);
    read_rate  = sb.steady_cycles_per_line(sb.read_done_at);
    write_rate = sb.steady_cycles_per_line(sb.write_done_at);
    $display("FIGURE read_cycles_per_line %0.3f", read_rate);
    $display("FIGURE write_cycles_per_line %0.3f", write_rate);
    check(read_rate <= 2.05 && write_rate <= 2.05,
          $sformatf("full rate is one line every two cycles each way, measured %0.3f for reads and %0.3f for writes",
                    read_rate, write_rate));

    // Written lines read back through memory
    foreach (written[i]) begin
      send(sb.make_read(written[i], 3'd6, "workload read-back"));
    end
    wait_idle(2000, "workload read-back");
  endtask

  // Where a write tracker spends its time, over the middle of the run
  function automatic void report_write_latency(snb_ref_req writes[$]);
    real dbid_to_data;
    real data_to_aw;
    real aw_to_b;
    real b_to_comp;
    real total;
    int  count;
    dbid_to_data = 0.0;
    data_to_aw   = 0.0;
    aw_to_b      = 0.0;
    b_to_comp    = 0.0;
    total        = 0.0;
    count        = 0;
    for (int i = writes.size() / 5; i < writes.size() - writes.size() / 5; i++) begin
      snb_ref_req w;
      w = writes[i];
      if (w.complete && w.b_done && !w.failed) begin
        dbid_to_data += w.t_data - w.t_dbid;
        data_to_aw   += w.t_aw - w.t_data;
        aw_to_b      += w.t_b - w.t_aw;
        b_to_comp    += w.t_comp - w.t_b;
        total        += w.t_comp - w.t_dbid;
        count++;
      end
    end
    if (count > 0) begin
      $display("write tracker hold, mean ns over %0d writes: DBIDResp to data %0.1f, data to AW %0.1f, AW to B %0.1f, B to Comp %0.1f, total %0.1f",
               count, dbid_to_data / count, data_to_aw / count, aw_to_b / count, b_to_comp / count, total / count);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Write streams against the tracker hold
  // --------------------------------------------------------------------------

  // A write holds its tracker from its allocation, one cycle before its
  // DBIDResp, until the tracker can be allocated again, one cycle after its
  // Comp (specification, section 8.2). Both responses are seen on TXRSP, so
  // the hold is their distance plus those two cycles.
  task automatic write_stream(int lines, int b_latency, string label, output real rate, output real hold);
    snb_ref_req writes[$];
    longint     total;
    int         count;
    int         spacing;

    // A spacing in cycles between writes measures the hold without queueing
    spacing = 0;
    void'($value$plusargs("spacing=%d", spacing));

    u_mem.write_latency = b_latency;
    sb.write_done_at.delete();
    for (int i = 0; i < lines; i++) begin
      snb_ref_req w;
      while (u_chi.req_queue.size() > 32) begin
        @(posedge mesh_clk);
      end
      w = sb.make_write(random_line(4'h2), 3'd6, label);
      send(w);
      writes.push_back(w);
      cycles(spacing);
    end
    wait_idle(lines * 12 + 2000, label);
    report_write_latency(writes);
    rate = sb.steady_cycles_per_line(sb.write_done_at);

    total = 0;
    count = 0;
    for (int i = writes.size() / 5; i < writes.size() - writes.size() / 5; i++) begin
      snb_ref_req w;
      w = writes[i];
      if (sb.dbid_cycle.exists(w.seq) && sb.comp_cycle.exists(w.seq)) begin
        total += sb.comp_cycle[w.seq] - sb.dbid_cycle[w.seq] + 2;
        count++;
      end
    end
    check(count > 0, $sformatf("%s: no write had both its DBIDResp and its Comp", label));
    hold = (count > 0) ? real'(total) / real'(count) : 0.0;
    $display("%s: AXI B latency %0d mem_clk cycles at %0.3f ns, mean tracker hold %0.2f mesh_clk cycles over %0d writes, %0.3f cycles per line",
             label, b_latency, axi_sel ? pll_b_period : pll_a_period, hold, count, rate);
  endtask

  // At 32 write trackers a line every two cycles needs each write to free
  // its tracker within 64 cycles. Under this load every tracker is busy, so
  // the mean hold reads about 32 times the cycles per line: B latencies of
  // 38 to 40 cycles give 63.0 to 63.7 cycles at 2.000, and 41 gives 2.002
  // when its stream runs alone. The rate is judged at 40, the longest that
  // keeps full rate. A stream at a B latency of 63 cycles goes first, for
  // the record only.
  task automatic test_write_hold63();
    int  lines;
    int  b_latency;
    real rate;
    real hold;

    lines     = 800;
    b_latency = 40;
    void'($value$plusargs("lines=%d", lines));
    void'($value$plusargs("b_latency=%d", b_latency));
    if ($test$plusargs("low_rate")) begin
      mem_clk_sel = 1'b1;
      axi_sel     = 1'b1;
    end
    set_memory(60, b_latency, 100, 0);
    start_block();

    if (!$test$plusargs("hold63_only")) begin
      write_stream(lines, 63, "b63 write", rate, hold);
      $display("FIGURE write_cycles_per_line_b63 %0.3f", rate);
    end

    write_stream(lines, b_latency, "hold63 write", rate, hold);
    $display("FIGURE write_tracker_hold_cycles %0.2f", hold);
    $display("FIGURE write_cycles_per_line_hold63 %0.3f", rate);
    check(hold >= 63.0, $sformatf("mean write tracker hold %0.2f cycles at a B latency of %0d, below the 63 the rate is judged at",
                                  hold, b_latency));
  endtask

  // Characterization only, with no bar
  task automatic test_write_b63();
    int  lines;
    real rate;
    real hold;
    lines = 800;
    void'($value$plusargs("lines=%d", lines));
    set_memory(60, 63, 100, 0);
    start_block();
    write_stream(lines, 63, "b63 write", rate, hold);
    $display("FIGURE write_cycles_per_line_b63 %0.3f", rate);
  endtask

  // --------------------------------------------------------------------------
  // Mixed traffic helper for the reset and switch tests
  // --------------------------------------------------------------------------

  task automatic send_mix(int count, logic [3:0] region, string label);
    for (int i = 0; i < count; i++) begin
      case ($urandom_range(3))
        0:       send(sb.make_read(random_line(region) | 48'($urandom_range(63)), 3'($urandom_range(6)), label));
        1:       send(sb.make_read(random_line(region), 3'd6, label));
        2:       send(sb.make_write(random_line(region), 3'd6, label));
        default: send(sb.make_ptl(random_line(region) | 48'($urandom_range(1) * 32), 3'd5, 1, label));
      endcase
    end
  endtask

  // --------------------------------------------------------------------------
  // Mesh reset alone
  // --------------------------------------------------------------------------

  task automatic test_reset_mesh();
    snb_ref_req w_old;
    snb_ref_req w_new;
    snb_ref_req first_read;

    // Scan mode left with both resets asserted
    set_memory(30, 24, 80, 1);
    cycles(10);
    scan_mode = 1'b1;
    #(3.0 * scan_period);
    scan_mode = 1'b0;
    start_block();

    // Mid-traffic resets at several phases of mesh_clk
    for (int k = 0; k < 3; k++) begin
      send_mix(48, 4'h3, "review row 5: before mesh reset");
      cycles(40 + 29 * k);
      mesh_reset_pulse(0.11 + 0.36 * k, 2 + k);

      // First access: queued now, sent with the first credit after activation
      first_read = sb.make_read(random_line(4'h4), 3'd6, "review row 5: first read after mesh reset");
      send(first_read);
      send(sb.make_write(random_line(4'h4), 3'd6, "review row 5: first write after mesh reset"));
      u_chi.link_enable = 1;
      wait_idle(3000, "mesh reset recovery");
      check(first_read.complete, "review row 5: first read after mesh reset did not complete");
      expect_full_credits("after mesh reset");
    end

    // AW accepted, W held back by the controller, then a mesh reset
    u_mem.hold_w = 1;
    w_old = sb.make_write(random_line(4'h3), 3'd6, "review row 5: write with AW accepted before mesh reset");
    send(w_old);
    while (!w_old.aw_seen) begin
      @(posedge mesh_clk);
    end
    cycles(3);
    mesh_reset_pulse(0.3, 3);
    w_new = sb.make_write(random_line(4'h4), 3'd6, "review row 5: write that would reuse the DBID");
    send(w_new);
    u_chi.link_enable = 1;
    cycles(300);
    check(!w_new.has_dbid, "review row 5: DBID granted before the W beats of a stale AW were sent");
    u_mem.hold_w = 0;
    wait_idle(3000, "stale W drain");
    check(w_old.w_beats_seen == 2, "review row 5: W beats of the stale AW were not sent");
    check(w_new.complete, "review row 5: write after the drain did not complete");
  endtask

  // --------------------------------------------------------------------------
  // Memory reset alone
  // --------------------------------------------------------------------------

  task automatic test_reset_mem();
    snb_ref_req w1;
    snb_ref_req held_read;
    snb_ref_req w2;
    snb_ref_req first_read;
    snb_ref_req r;
    snb_ref_req w;
    snb_ref_req open_reads[$];
    snb_ref_req open_writes[$];
    snb_ref_req released[$];
    logic [47:0] line;

    set_memory(30, 24, 80, 1);
    start_block();

    // Mid-traffic resets at several phases, one of them shorter than a cycle
    for (int k = 0; k < 4; k++) begin
      send_mix(48, 4'h3, "review row 5: before mem reset");
      cycles(50 + 23 * k);
      send_mix(4, 4'h4, "review row 5: sent during mem reset");
      mem_reset_pulse(0.05 + 0.25 * k, (k == 3) ? 0 : 2 + k);
      u_mem.read_latency  = 1;
      u_mem.write_latency = 1;
      first_read = sb.make_read(random_line(4'h4), 3'd5, "review row 5: first read after mem reset");
      send(first_read);
      wait_idle(3000, "mem reset recovery");
      check(first_read.complete && !first_read.failed, "review row 5: first read after mem reset failed");
      set_memory(30, 24, 80, 1);
    end

    // Accesses held on a write whose B never returns before the reset
    u_mem.write_latency = 2000;
    w1 = sb.make_write(random_line(4'h5), 3'd6, "review row 6: write failed by mem reset");
    send(w1);
    while (!w1.aw_seen) begin
      @(posedge mesh_clk);
    end
    held_read = sb.make_read(w1.flit.addr, 3'd6, "review row 6: read held on failed write");
    w2 = sb.make_write(w1.flit.addr, 3'd6, "review row 6: write held on failed write");
    send(held_read);
    send(w2);
    cycles(200);
    check(!held_read.ar_seen && !w2.aw_seen, "review row 6: access on a line with an open write was not held");
    mem_reset_pulse(0.2, 3);
    set_memory(30, 24, 100, 0);
    wait_idle(3000, "review row 6: held accesses after mem reset");
    check(w1.failed && held_read.failed && w2.failed,
          $sformatf("review row 6: held accesses not failed by the mem reset (write %0d read %0d write %0d)", w1.failed,
                    held_read.failed, w2.failed));

    // The line still answers
    send(sb.make_read(w1.flit.addr, 3'd6, "read after failed writes"));
    wait_idle(1000, "read after failed writes");

    // Every tracker open on AXI at a memory reset
    // A write waits for the last R beat of every open read whose folded line
    // tag equals its own, and the interface leaves the fold open, so no
    // choice of lines can rule that out. The memory therefore lets R go one
    // read at a time, oldest first, while any write still lacks its AW, and
    // the reads let go must then complete normally. Write 1 goes to the line
    // of read 0 with line bits 0 and 20 inverted, which a fold of 20-bit
    // slices maps to the same tag, so the release is exercised in every run.
    for (int i = 0; i < RD_TRACKERS; i++) begin
      u_mem.hold_rid[i] = 1;
    end
    u_mem.hold_b = 1;
    open_reads.delete();
    open_writes.delete();
    released.delete();
    for (int i = 0; i < RD_TRACKERS; i++) begin
      r = sb.make_read(random_line(4'h5) | 48'($urandom_range(63)), 3'($urandom_range(6)),
                       "review row 5: read open on AXI at mem reset");
      open_reads.push_back(r);
      send(r);
    end
    for (int i = 0; i < WR_TRACKERS; i++) begin
      if (i == 1) begin
        line = {open_reads[0].flit.addr[47:6] ^ 42'h10_0001, 6'h0};
        w = sb.make_ptl(line | 48'h20, 3'd5, 1, "review row 5: write sharing a folded tag with an open read");
      end else if (i % 2 == 0) begin
        w = sb.make_write(random_line(4'h5), 3'd6, "review row 5: write open on AXI at mem reset");
      end else begin
        w = sb.make_ptl(random_line(4'h5) | 48'h20, 3'd5, 1, "review row 5: write open on AXI at mem reset");
      end
      open_writes.push_back(w);
      send(w);
    end
    wait_idle_sent(2000);
    cycles(150);
    foreach (open_reads[i]) begin
      bit waiting;
      waiting = 0;
      foreach (open_writes[k]) begin
        waiting |= !open_writes[k].aw_seen;
      end
      if (!waiting) begin
        break;
      end
      let_go_read(open_reads[i]);
      released.push_back(open_reads[i]);
      cycles(100);
    end
    $display("%0d reads let go before the mem reset so that every write has its AW", released.size());
    foreach (open_reads[i]) begin
      check(open_reads[i].ar_seen, $sformatf("%s: no AR before the mem reset", open_reads[i].describe()));
    end
    foreach (open_writes[i]) begin
      check(open_writes[i].aw_seen, $sformatf("%s: no AW before the mem reset", open_writes[i].describe()));
    end
    foreach (released[i]) begin
      check(released[i].complete && !released[i].failed,
            $sformatf("%s: R let go before the mem reset, but the read did not complete", released[i].describe()));
    end
    mem_reset_pulse(0.4, 2);
    for (int i = 0; i < RD_TRACKERS; i++) begin
      u_mem.hold_rid[i] = 0;
    end
    u_mem.hold_b = 0;
    wait_idle(3000, "review row 5: every tracker open at mem reset");
    foreach (open_reads[i]) begin
      if (!(open_reads[i] inside {released})) begin
        check(open_reads[i].failed, $sformatf("%s: not failed by the mem reset", open_reads[i].describe()));
      end
    end
    foreach (open_writes[i]) begin
      check(open_writes[i].failed, $sformatf("%s: not failed by the mem reset", open_writes[i].describe()));
    end

    // A write whose data arrives after the memory reset fails only then
    w = sb.make_write(random_line(4'h5), 3'd6, "review row 5: write with data held across mem reset");
    w.hold_data = 1;
    send(w);
    for (int i = 0; i < 200 && !w.has_dbid; i++) begin
      @(posedge mesh_clk);
    end
    mem_reset_pulse(0.2, 2);
    cycles(60);
    check(!w.complete && w.rsp_seen == 1, $sformatf("%s: Comp before its data", w.describe()));
    sb.release_data(w);
    wait_idle(1000, "write with data held across mem reset");
    check(w.failed, $sformatf("%s: not failed by the mem reset", w.describe()));
  endtask

  // --------------------------------------------------------------------------
  // Set-point switch each way
  // --------------------------------------------------------------------------

  task automatic switch_set_point(logic select);
    int waited;
    waited = 0;
    while (!bench_idle() || u_mem.outstanding() != 0) begin
      @(posedge mesh_clk);
      waited++;
      if (waited > 3000) begin
        sb.report_open("set-point switch: port not idle");
        return;
      end
    end
    u_mem.hold_ar = 1;
    u_mem.hold_aw = 1;
    u_mem.hold_w  = 1;
    mem_cycles(4);
    mem_clk_sel = select;
    send_mix(6, 4'h6, "sent during set-point switch");
    #7.6;
    while (mem_pll_a || mem_pll_b) begin
      #0.01;
    end
    axi_sel = select;
    mem_cycles(4);
    u_mem.hold_ar = 0;
    u_mem.hold_aw = 0;
    u_mem.hold_w  = 0;
  endtask

  task automatic test_clock_switch();
    set_memory(20, 20, 100, 0);
    start_block();
    send_mix(60, 4'h6, "before switch to low rate");
    switch_set_point(1'b1);
    send_mix(60, 4'h6, "at low rate");
    wait_idle(4000, "after switch to low rate");
    switch_set_point(1'b0);
    send_mix(60, 4'h6, "back at high rate");
    wait_idle(4000, "after switch to high rate");
  endtask

  // --------------------------------------------------------------------------
  // Same-line chains
  // --------------------------------------------------------------------------

  task automatic test_same_line();
    logic [47:0] line;
    snb_ref_req  r;
    snb_ref_req  w;
    snb_ref_req  ordered;
    int          reads_open;
    int          waited;
    snb_ref_req  held_reads[$];
    snb_ref_req  newer_writes[$];
    logic [47:0] tag_lines[$];
    int          let_go;
    int          early;

    set_memory(40, 150, 100, 0);
    start_block();

    // Write-write-write to one line with every write tracker busy
    for (int i = 0; i < 29; i++) begin
      send(sb.make_write(random_line(4'h5), 3'd6, "tracker filler"));
    end
    line = random_line(4'h5);
    send(sb.make_write(line, 3'd6, "review row 3: first write to one line"));
    send(sb.make_ptl(line | 48'h20, 3'd5, 1, "review row 3: second write to one line"));
    send(sb.make_ptl(line | 48'h08, 3'd3, 0, "review row 3: third write to one line"));
    for (int i = 0; i < 12; i++) begin
      send(sb.make_write(random_line(4'h5), 3'd6, "tracker reuse"));
    end
    send(sb.make_read(line, 3'd6, "review row 3: read after three writes"));
    wait_idle(6000, "review row 3: write-write-write with trackers full");

    // Read after write, and the chains of the ordering table
    set_memory(40, 40, 100, 0);
    line = random_line(4'h5);
    send(sb.make_write(line, 3'd6, "write then read"));
    send(sb.make_read(line | 48'h30, 3'd6, "read after write"));
    line = random_line(4'h5);
    send(sb.make_write(line, 3'd6, "chain W1 R W2"));
    send(sb.make_read(line, 3'd5, "chain W1 R W2: read"));
    send(sb.make_write(line, 3'd6, "chain W1 R W2: second write"));
    line = random_line(4'h5);
    send(sb.make_write(line, 3'd6, "chain W1 W2 R"));
    send(sb.make_ptl(line, 3'd4, 1, "chain W1 W2 R: second write"));
    send(sb.make_read(line, 3'd6, "chain W1 W2 R: read"));
    wait_idle(3000, "same-line chains");

    // Write after read with the request FIFO full
    u_mem.hold_ar = 1;
    u_mem.hold_aw = 1;
    for (int i = 0; i < 40; i++) begin
      send(sb.make_read(random_line(4'h6), 3'd6, "FIFO filler"));
    end
    cycles(150);
    line    = random_line(4'h6);
    ordered = sb.make_read(line, 3'd6, "review row 4: ordered read before a write to its line");
    ordered.flit.order = 2'b10;
    send(ordered);
    send(sb.make_write(line, 3'd6, "review row 4: write after ordered read"));
    cycles(100);
    u_mem.hold_ar = 0;
    u_mem.hold_aw = 0;
    wait_idle(3000, "review row 4: write after read with FIFO full");

    // Older read, newer write, on every read tracker
    // Every read tracker holds a read whose R beats are held back. A write
    // to each read's line follows, and each read is let go only once the
    // write before it has issued, so each write waits on its own read while
    // every later read is still outstanding. The second round inverts the low
    // 20 bits of each line, so that any folded line tag sees both values.
    set_memory(20, 20, 100, 0);
    for (int i = 0; i < RD_TRACKERS; i++) begin
      tag_lines.push_back(random_line(4'h6));
    end
    for (int round = 0; round < 2; round++) begin
      held_reads.delete();
      newer_writes.delete();
      for (int i = 0; i < RD_TRACKERS; i++) begin
        u_mem.hold_rid[i] = 1;
      end
      for (int i = 0; i < RD_TRACKERS; i++) begin
        line = tag_lines[i] ^ ((round == 1) ? {22'h0, 20'hF_FFFF, 6'h0} : 48'h0);
        r = sb.make_read(line | 48'($urandom_range(63)), (i % 4 == 3) ? 3'd5 : 3'd6, "older read, R held");
        held_reads.push_back(r);
        send(r);
      end
      foreach (held_reads[i]) begin
        line = {held_reads[i].flit.addr[47:6], 6'h0};
        if (i % 2 == 0) begin
          w = sb.make_write(line, 3'd6, "newer write to the line of a held read");
        end else begin
          w = sb.make_ptl(line | ((i % 4 == 1) ? 48'h20 : 48'h0), 3'd5, 1,
                          "newer partial write to the line of a held read");
        end
        newer_writes.push_back(w);
        send(w);
      end
      // A later held read to the same line, or with the same folded tag,
      // also holds a write back, which the interface allows. Later reads are
      // then let go one at a time, oldest first, until the write completes,
      // and the writes of those reads skip the check on their own read.
      let_go = -1;
      foreach (held_reads[i]) begin
        waited = 0;
        while (!(held_reads[i].ar_seen && newer_writes[i].seq != 0
                 && newer_writes[i].data_flits_sent == newer_writes[i].flits) && waited < 2000) begin
          @(posedge mesh_clk);
          waited++;
        end
        cycles(20);
        if (i > let_go) begin
          check(!newer_writes[i].aw_seen, $sformatf("%s: AW issued before the last R beat of %s",
                                                    newer_writes[i].describe(), held_reads[i].describe()));
          let_go_read(held_reads[i]);
          let_go = i;
        end
        waited = 0;
        early  = 0;
        while (!newer_writes[i].complete && waited < 400 + 100 * RD_TRACKERS) begin
          @(posedge mesh_clk);
          waited++;
          if (waited % 100 == 0 && let_go + 1 < held_reads.size()) begin
            let_go++;
            early++;
            let_go_read(held_reads[let_go]);
          end
        end
        if (early > 0) begin
          $display("%0d later reads let go early for %s", early, newer_writes[i].describe());
        end
        check(newer_writes[i].complete, $sformatf("newer write after its read: %s not complete", newer_writes[i].describe()));
      end
      for (int i = 0; i < RD_TRACKERS; i++) begin
        u_mem.hold_rid[i] = 0;
      end
      wait_idle(2000, "older read, newer write on every read tracker");
    end

    // A write must not starve behind a read stream that always waits
    set_memory(40, 40, 45, 0);
    u_mem.aw_ready_pct = 100;
    u_mem.w_ready_pct  = 100;
    for (int i = 0; i < 300; i++) begin
      send(sb.make_read(random_line(4'h7), 3'd6, "read stream"));
    end
    cycles(300);
    w = sb.make_write(random_line(4'h7), 3'd6, "write inside a read stream");
    send(w);
    for (int i = 0; i < 300; i++) begin
      send(sb.make_read(random_line(4'h7), 3'd6, "read stream"));
    end
    wait_complete(w, 2500, "write inside a read stream");
    reads_open = 0;
    foreach (sb.live[seq]) begin
      if (sb.live[seq].kind == KIND_READ) begin
        reads_open++;
      end
    end
    check(reads_open > 0 || u_chi.req_queue.size() > 0,
          "read stream ended before the write completed, so starvation was not tested");
    wait_idle(8000, "read stream");
  endtask

  // --------------------------------------------------------------------------
  // Errors, poison and ECC injection
  // --------------------------------------------------------------------------

  task automatic test_errors();
    logic [47:0] line;
    snb_ref_req  w;
    snb_ref_req  r;

    set_memory(20, 20, 100, 1);
    start_block();

    // AXI error responses
    send(sb.make_read(random_line(REGION_SLVERR), 3'd6, "SLVERR read"));
    send(sb.make_read(random_line(REGION_DECERR) | 48'h20, 3'd6, "DECERR read"));
    send(sb.make_read(random_line(REGION_SLVERR_UPPER), 3'd6, "read with one SLVERR beat"));
    send(sb.make_read(random_line(REGION_SLVERR_UPPER), 3'd5, "read of the OKAY half"));
    send(sb.make_read(random_line(REGION_EXOKAY), 3'd6, "EXOKAY read"));
    send(sb.make_read(random_line(REGION_SLVERR) | 48'h2C, 3'd2, "SLVERR small read"));
    send(sb.make_write(random_line(REGION_SLVERR), 3'd6, "SLVERR write"));
    send(sb.make_write(random_line(REGION_DECERR), 3'd6, "DECERR write"));
    send(sb.make_ptl(random_line(REGION_DECERR) | 48'h20, 3'd5, 1, "DECERR partial write"));
    wait_idle(2000, "AXI errors");

    // Poison from memory on axi_ruser
    line = random_line(4'h1);
    sb.model.preload_poison(line[47:6], 8'b0010_0101);
    u_mem.preload_poison({line[47:6], 1'b0}, 4'b0101);
    u_mem.preload_poison({line[47:6], 1'b1}, 4'b0010);
    send(sb.make_read(line, 3'd6, "read of poisoned memory"));
    send(sb.make_read(line | 48'h20, 3'd4, "small read of poisoned memory"));
    line = random_line(4'h1);
    sb.model.preload_poison(line[47:6], 8'b1001_1000);
    u_mem.preload_poison({line[47:6], 1'b0}, 4'b1000);
    u_mem.preload_poison({line[47:6], 1'b1}, 4'b1001);
    send(sb.make_read(line | 48'h20, 3'd6, "read of memory poisoned in words 0 and 3"));
    wait_idle(1000, "ruser poison");

    // Poisoned write data and a DataCheck error, then read back
    line = random_line(4'h1);
    w = sb.make_write(line, 3'd6, "review row 12: poisoned write");
    w.wpoison = 8'b0100_0010;
    send(w);
    w = sb.make_ptl(random_line(4'h1) | 48'h20, 3'd5, 0, "review row 12: write with a DataCheck error");
    w.wbad_check = 64'h0000_0010_0000_0000;
    send(w);
    wait_idle(1000, "poisoned writes");
    send(sb.make_read(line, 3'd6, "review row 12: read back of poisoned write"));
    send(sb.make_read(w.flit.addr, 3'd6, "review row 12: read back of DataCheck error"));
    wait_idle(1000, "poison read-back");

    // Poison in each word position
    for (int word = 0; word < 4; word++) begin
      snb_ref_req partial;

      w = sb.make_write(random_line(4'h1), 3'd6, $sformatf("write poisoned in word %0d of each flit", word));
      w.wpoison = 8'(8'b0001_0001 << word);
      send(w);
      partial = sb.make_ptl(random_line(4'h1) | (word[0] ? 48'h20 : 48'h00), 3'd5, 0,
                            $sformatf("partial write poisoned in word %0d", word));
      partial.wpoison = 8'(8'b0001_0001 << word);
      send(partial);
      wait_idle(1000, $sformatf("writes poisoned in word %0d", word));

      send(sb.make_read(w.flit.addr, 3'd6, $sformatf("read back of poison in word %0d", word)));
      send(sb.make_read(partial.flit.addr, 3'd5, $sformatf("partial read back of poison in word %0d", word)));
      wait_idle(1000, $sformatf("poison read-back of word %0d", word));
    end

    // Error registers after the events so far, then cleared
    cfg_read(12'h000, "error registers block 0");
    cfg_read(12'h020, "error registers block 1");
    cfg_write(12'h010, 64'h3F, 8'hFF, "clear ERR_STATUS");
    cfg_write(12'h018, 64'h0, 8'h01, "clear CE_COUNT");
    cfg_write(12'h020, 64'h0, 8'h01, "clear UE_COUNT");
    cfg_write(12'h028, 64'h0, 8'h01, "clear DCHK_COUNT");

    // Write-buffer injection, one bit then two bits
    cfg_write(12'h008, 64'h1, 8'h01, "inject one bit into the write buffer");
    w = sb.make_write(random_line(4'h1) | 48'h20, 3'd5, "review row 12: write with a corrected write-buffer error");
    send(w);
    wait_idle(1000, "write-buffer single-bit injection");
    send(sb.make_read(w.flit.addr, 3'd5, "read back after write-buffer single-bit error"));
    wait_idle(1000, "write-buffer single-bit read-back");
    cfg_write(12'h008, 64'h2, 8'h01, "inject two bits into the write buffer");
    w = sb.make_write(random_line(4'h1), 3'd6, "review row 12: write with an uncorrectable write-buffer error");
    send(w);
    wait_idle(1000, "write-buffer double-bit injection");
    send(sb.make_read(w.flit.addr, 3'd6, "read back after write-buffer double-bit error"));
    wait_idle(1000, "write-buffer double-bit read-back");

    // A WriteDataCancel flit is not written, so the injection waits for real data
    cfg_write(12'h008, 64'h2, 8'h01, "inject two bits ahead of a cancelled write");
    w = sb.make_ptl(random_line(4'h1), 3'd5, 1, "cancelled write while an injection is armed");
    w.cancel = 1;
    send(w);
    wait_idle(1000, "cancelled write with injection armed");
    w = sb.make_write(random_line(4'h1), 3'd6, "write that takes the armed injection");
    send(w);
    wait_idle(1000, "injection after a cancelled write");

    // Read-buffer injection, one bit then two bits
    cfg_write(12'h008, 64'h4, 8'h01, "inject one bit into the read buffer");
    send(sb.make_read(random_line(4'h1) | 48'h08, 3'd6, "review row 18: read with a corrected read-buffer error"));
    wait_idle(1000, "read-buffer single-bit injection");
    cfg_write(12'h008, 64'h8, 8'h01, "inject two bits into the read buffer");
    r = sb.make_read(random_line(4'h1) | 48'h28, 3'd6, "review row 18: read with an uncorrectable read-buffer error");
    send(r);
    wait_idle(1000, "read-buffer double-bit injection");
    cfg_read(12'h000, "error registers after injection, block 0");
    cfg_read(12'h020, "error registers after injection, block 1");

    // Write-buffer injection in either half, one flit or two in either order
    for (int inject = 1; inject <= 2; inject++) begin
      for (int shape = 0; shape < 4; shape++) begin
        cfg_write(12'h008, 64'(inject), 8'h01, $sformatf("inject %0d bits into the write buffer", inject));
        case (shape)
          0: w = sb.make_ptl(random_line(4'h1), 3'd5, 0, "write-buffer injection, lower half");
          1: w = sb.make_ptl(random_line(4'h1) | 48'h20, 3'd5, 0, "write-buffer injection, upper half");
          2: w = sb.make_write(random_line(4'h1), 3'd6, "write-buffer injection, two flits");
          default: begin
            w = sb.make_write(random_line(4'h1), 3'd6, "write-buffer injection, upper flit first");
            w.reverse_data = 1;
          end
        endcase
        send(w);
        wait_idle(1000, w.label);
        send(sb.make_read({w.flit.addr[47:6], 6'h0}, 3'd6, "read back after write-buffer injection"));
        wait_idle(1000, "read back after write-buffer injection");
      end
    end
    cfg_read(12'h000, "error registers after write-buffer injections, block 0");
    cfg_read(12'h020, "error registers after write-buffer injections, block 1");

    // Read-buffer injection on the critical chunk of either half, and on
    // one-beat reads
    for (int inject = 1; inject <= 2; inject++) begin
      for (int shape = 0; shape < 5; shape++) begin
        cfg_write(12'h008, 64'(inject) << 2, 8'h01, $sformatf("inject %0d bits into the read buffer", inject));
        case (shape)
          0: r = sb.make_read(random_line(4'h1) | 48'h10, 3'd6, "read-buffer injection, lower chunk first");
          1: r = sb.make_read(random_line(4'h1) | 48'h30, 3'd6, "read-buffer injection, upper chunk first");
          2: r = sb.make_read(random_line(4'h1), 3'd5, "read-buffer injection, lower chunk");
          3: r = sb.make_read(random_line(4'h1) | 48'h20, 3'd5, "read-buffer injection, upper chunk");
          default: r = sb.make_read(random_line(4'h1) | 48'h3C, 3'd2, "read-buffer injection, 4-byte read");
        endcase
        send(r);
        wait_idle(1000, r.label);
      end
    end
    cfg_read(12'h000, "error registers after read-buffer injections, block 0");
    cfg_read(12'h020, "error registers after read-buffer injections, block 1");

    // A single-bit upset in a word that is already poisoned, by Poison or
    // by a DataCheck error, is uncorrectable and gives Comp with DERR in the
    // write buffer, and counts as uncorrectable in the read buffer
    cfg_write(12'h010, 64'h3F, 8'hFF, "clear ERR_STATUS before upsets in poisoned words");
    cfg_write(12'h020, 64'h0, 8'h01, "clear UE_COUNT before upsets in poisoned words");
    for (int shape = 0; shape < 3; shape++) begin
      cfg_write(12'h008, 64'h1, 8'h01, "inject one bit ahead of a poisoned write");
      case (shape)
        0: begin
          w = sb.make_write(random_line(4'h1), 3'd6, "review row 12: Poison on word 0 and a write-buffer single-bit error");
          w.wpoison = 8'b0000_0001;
        end
        1: begin
          w = sb.make_ptl(random_line(4'h1) | 48'h20, 3'd5, 0,
                          "review row 12: DataCheck error in word 0 and a write-buffer single-bit error");
          w.wbad_check = 64'h0000_0004_0000_0000;
        end
        default: begin
          w = sb.make_write(random_line(4'h1), 3'd6,
                            "review row 12: Poison on word 0 of the upper flit, sent first, and a single-bit error");
          w.reverse_data = 1;
          w.wpoison      = 8'b0001_0000;
        end
      endcase
      send(w);
      wait_idle(1000, w.label);
      check(w.complete && w.rsp.size() == 2 && w.rsp[1].value.resp_err == RESPERR_DERR,
            $sformatf("%s: the upset poisoned word was not predicted as uncorrectable", w.describe()));
      send(sb.make_read({w.flit.addr[47:6], 6'h0}, 3'd6, "read back of an upset poisoned word"));
      wait_idle(1000, "read back of an upset poisoned word");
    end
    cfg_read(12'h000, "error registers after upsets in poisoned write words, block 0");
    cfg_read(12'h020, "error registers after upsets in poisoned write words, block 1");

    line = random_line(4'h1);
    sb.model.preload_poison(line[47:6], 8'b0001_0001);
    u_mem.preload_poison({line[47:6], 1'b0}, 4'b0001);
    u_mem.preload_poison({line[47:6], 1'b1}, 4'b0001);
    for (int half = 0; half < 2; half++) begin
      cfg_write(12'h008, 64'h4, 8'h01, "inject one bit ahead of a read of poisoned memory");
      r = sb.make_read(line | (half[0] ? 48'h28 : 48'h08), 3'd6,
                       "review row 18: read of a word poisoned in memory with a read-buffer single-bit error");
      send(r);
      wait_idle(1000, r.label);
    end
    cfg_read(12'h000, "error registers after upsets in poisoned read words, block 0");
    cfg_read(12'h020, "error registers after upsets in poisoned read words, block 1");

    test_row_upsets();

    // Two-bit upsets in poisoned words
    cfg_write(12'h008, 64'h2, 8'h01, "inject two bits ahead of a poisoned write");
    w = sb.make_write(random_line(4'h1), 3'd6, "Poison on word 0 and a write-buffer two-bit error");
    w.wpoison = 8'b0000_0001;
    send(w);
    wait_idle(1000, w.label);
    line = random_line(4'h1);
    sb.model.preload_poison(line[47:6], 8'b0000_0001);
    u_mem.preload_poison({line[47:6], 1'b0}, 4'b0001);
    cfg_write(12'h008, 64'h8, 8'h01, "inject two bits ahead of a read of poisoned memory");
    send(sb.make_read(line, 3'd6, "read of a word poisoned in memory with a read-buffer two-bit error"));
    wait_idle(1000, "read of a poisoned word with a two-bit error");
    test_poison_upsets();
    test_datacheck_without_be();
    test_inject_set_again();
    test_datacheck_outside_memory();
    test_inject_outside_memory();
  endtask

  // --------------------------------------------------------------------------
  // Upsets in the rows of both data buffers
  // --------------------------------------------------------------------------

  // Positions in the stored word {check, side, data}. The data columns of bits
  // 0, 31, 55, 56 and 63 cover every syndrome bit between them.
  localparam int UPSET_BITS = 17;
  localparam int upset_bit[UPSET_BITS] = '{0, 17, 31, 42, 55, 56, 63, 64, 71, 72, 73, 74, 75, 76, 77, 78, 79};

  // Two-bit patterns: two data bits, data and check, two check bits, side and data
  localparam int upset_pair[4][2] = '{'{3, 50}, '{20, 77}, '{72, 79}, '{66, 9}};

  function automatic logic [79:0] single_upset(int position);
    return 80'(1) << position;
  endfunction

  function automatic logic [79:0] double_upset(int pattern);
    return (80'(1) << upset_pair[pattern][0]) | (80'(1) << upset_pair[pattern][1]);
  endfunction

  task automatic clear_error_registers(string label);
    cfg_write(12'h010, 64'h3F, 8'hFF, $sformatf("clear ERR_STATUS before %s", label));
    cfg_write(12'h018, 64'h0, 8'h01, $sformatf("clear CE_COUNT before %s", label));
    cfg_write(12'h020, 64'h0, 8'h01, $sformatf("clear UE_COUNT before %s", label));
    cfg_write(12'h028, 64'h0, 8'h01, $sformatf("clear DCHK_COUNT before %s", label));
  endtask

  task automatic read_error_registers(string label);
    cfg_read(12'h000, $sformatf("error registers after %s, block 0", label));
    cfg_read(12'h020, $sformatf("error registers after %s, block 1", label));
  endtask

  task automatic test_row_upsets();
    snb_ref_req  w;
    snb_ref_req  r;
    logic [47:0] line;

    check(snb_upset_pkg::macros.size() == 10,
          $sformatf("%0d of the 10 data buffer macros take upsets", snb_upset_pkg::macros.size()));

    // Single upsets in every word, corrected with the data unchanged
    // Each word of a line takes every position once, then each half alone.
    clear_error_registers("single write-buffer upsets");
    for (int pass = 0; pass < UPSET_BITS + 4; pass++) begin
      if (pass < UPSET_BITS) begin
        w = sb.make_write(random_line(4'h1), 3'd6, "review row 12: line with a single upset in each word");
        w.reverse_data = pass[0];
      end else begin
        w = sb.make_write(random_line(4'h1) | (pass[0] ? 48'h20 : 48'h00), 3'd5,
                          "review row 12: one flit with a single upset in each word");
      end
      for (int word = 0; word < 8; word++) begin
        w.upset[word] = single_upset(upset_bit[(pass + word) % UPSET_BITS]);
      end
      send(w);
      wait_idle(1000, w.label);
    end
    read_error_registers("single write-buffer upsets");

    clear_error_registers("single read-buffer upsets");
    for (int pass = 0; pass < UPSET_BITS + 4; pass++) begin
      if (pass < UPSET_BITS) begin
        r = sb.make_read(random_line(4'h1) | (pass[0] ? 48'h30 : 48'h10), 3'd6,
                         "review row 18: read with a single upset in each word");
      end else begin
        r = sb.make_read(random_line(4'h1) | (pass[0] ? 48'h28 : 48'h08), 3'd5,
                         "review row 18: one-beat read with a single upset in each word");
      end
      for (int word = 0; word < 8; word++) begin
        r.upset[word] = single_upset(upset_bit[(pass + word) % UPSET_BITS]);
      end
      send(r);
      wait_idle(1000, r.label);
    end
    read_error_registers("single read-buffer upsets");

    // Two-bit upsets beside single ones
    // Words d and d+1 of one half take two bits, so every word sees every
    // pattern, and the other words stay correctable. A write keeps its
    // uncorrectable words in one beat, because UE_COUNT counts W beats.
    clear_error_registers("two-bit write-buffer upsets");
    for (int word = 0; word < 8; word++) begin
      for (int pattern = 0; pattern < 4; pattern++) begin
        int next;
        next = (word & 4) | ((word + 1) % 4);
        w = sb.make_write(random_line(4'h1), 3'd6,
                          $sformatf("review row 12: two-bit upsets in words %0d and %0d", word, next));
        w.reverse_data = pattern[0];
        for (int other = 0; other < 8; other++) begin
          w.upset[other] = single_upset(upset_bit[(4 * word + pattern + other) % UPSET_BITS]);
        end
        w.upset[word] = double_upset(pattern);
        w.upset[next] = double_upset((pattern + 1) % 4);
        send(w);
        wait_idle(1000, w.label);
      end
    end
    read_error_registers("two-bit write-buffer upsets");

    clear_error_registers("two-bit read-buffer upsets");
    for (int word = 0; word < 4; word++) begin
      for (int pattern = 0; pattern < 4; pattern++) begin
        r = sb.make_read(random_line(4'h1) | (pattern[0] ? 48'h20 : 48'h00), 3'd6,
                         $sformatf("review row 18: two-bit upsets in words %0d and %0d", word, 4 + (word + 1) % 4));
        for (int other = 0; other < 8; other++) begin
          r.upset[other] = single_upset(upset_bit[(4 * word + pattern + other) % UPSET_BITS]);
        end
        r.upset[word]               = double_upset(pattern);
        r.upset[4 + (word + 1) % 4] = double_upset((pattern + 1) % 4);
        send(r);
        wait_idle(1000, r.label);
      end
    end
    read_error_registers("two-bit read-buffer upsets");

    // Single upsets in poisoned words stay poisoned and count as uncorrectable
    clear_error_registers("single upsets in poisoned words");
    for (int word = 0; word < 8; word++) begin
      w = sb.make_write(random_line(4'h1), 3'd6,
                        $sformatf("review row 12: Poison on word %0d with a single upset", word));
      w.reverse_data    = word[0];
      w.wpoison         = 8'(1 << word);
      w.upset[word]     = single_upset(upset_bit[2 * word]);
      w.upset[word ^ 1] = single_upset(upset_bit[16 - word]);
      send(w);
      wait_idle(1000, w.label);
      check(w.complete && w.rsp.size() == 2 && w.rsp[1].value.resp_err == RESPERR_DERR,
            $sformatf("%s: the upset poisoned word was not predicted as uncorrectable", w.describe()));
    end
    w = sb.make_write(random_line(4'h1), 3'd6,
                      "review row 12: DataCheck error in word 6 with a single upset in that word");
    w.wbad_check = 64'h0040_0000_0000_0000;
    w.upset[6]   = single_upset(76);
    send(w);
    wait_idle(1000, w.label);

    for (int word = 0; word < 4; word++) begin
      line = random_line(4'h1);
      sb.model.preload_poison(line[47:6], 8'b0001_0001 << word);
      u_mem.preload_poison({line[47:6], 1'b0}, 4'b0001 << word);
      u_mem.preload_poison({line[47:6], 1'b1}, 4'b0001 << word);
      r = sb.make_read(line | (word[0] ? 48'h20 : 48'h00), 3'd6,
                       $sformatf("review row 18: memory poison in words %0d and %0d with a single upset in each", word, word + 4));
      r.upset[word]           = single_upset(upset_bit[8 + 2 * word]);
      r.upset[word + 4]       = single_upset(upset_bit[1 + 2 * word]);
      r.upset[(word + 1) % 4] = single_upset(upset_bit[16 - word]);
      send(r);
      wait_idle(1000, r.label);
    end
    read_error_registers("single upsets in poisoned words");

    // Uncorrectable words in both beats of one write: UE_COUNT counts two
    // W beats (interface section 6)
    clear_error_registers("two-bit upsets in both beats");
    w = sb.make_write(random_line(4'h1), 3'd6, "two-bit upsets in words 1 and 6 of one write");
    w.upset[1] = double_upset(0);
    w.upset[6] = double_upset(2);
    send(w);
    wait_idle(1000, w.label);
    read_error_registers("two-bit upsets in both beats");

    check(snb_upset_pkg::armed.size() == 0,
          $sformatf("%0d armed upsets were never written", snb_upset_pkg::armed.size()));
  endtask

  // --------------------------------------------------------------------------
  // Upsets in poisoned words
  // --------------------------------------------------------------------------

  // Kind 0 puts single upsets in every other word. Counters count flits and
  // beats, so kind 1 leaves the poisoned word alone in its half, where a
  // wrong count of its own shows. Kinds 2 and 3 add a clean two-bit word in
  // the other half or in its own.
  function automatic void upset_line(snb_ref_req r, int word, int pattern, int kind);
    for (int other = 0; other < 8; other++) begin
      if (kind != 1 || other / 4 != word / 4) begin
        r.upset[other] = single_upset(upset_bit[(3 * word + pattern + other) % UPSET_BITS]);
      end
    end
    if (kind == 2) begin
      r.upset[word ^ 4] = double_upset((pattern + 1) % 4);
    end
    if (kind == 3) begin
      r.upset[word ^ 1] = double_upset((pattern + 1) % 4);
    end
    r.upset[word] = double_upset(pattern);
  endfunction

  // Predicted outcome of one poisoned word
  function automatic void expect_poisoned(snb_ref_req r, int word, bit uncorrectable);
    bit poisoned;
    poisoned = 0;
    if (r.kind == KIND_WRITE) begin
      foreach (r.w[k]) begin
        if (((r.flits == 2) ? k[0] : r.flit.addr[5]) == word / 4) begin
          poisoned = r.w[k].user[word % 4];
        end
      end
      if (uncorrectable) begin
        poisoned = poisoned && r.rsp.size() == 2 && r.rsp[1].value.resp_err == RESPERR_DERR;
      end
    end else begin
      foreach (r.dat[k]) begin
        if (r.dat[k].value.data_id[1] == word / 4) begin
          poisoned = r.dat[k].value.poison[word % 4];
        end
      end
    end
    check(poisoned, $sformatf("%s: the model does not predict word %0d as poisoned%s", r.describe(), word,
                              uncorrectable ? " and uncorrectable" : ""));
  endfunction

  // Predicted strobes of a write with one uncorrectable word
  function automatic void expect_strobes(snb_ref_req r, int word);
    foreach (r.w[k]) begin
      bit half;
      half = (r.flits == 2) ? k[0] : r.flit.addr[5];
      for (int other = 0; other < 4; other++) begin
        logic [7:0] strobes;
        strobes = (4 * half + other == word) ? 8'hFF : r.wbe[32 * half + 8 * other +: 8];
        check(r.w[k].strb[8 * other +: 8] == strobes,
              $sformatf("%s: the model predicts strobes %h for word %0d, expected %h", r.describe(),
                        r.w[k].strb[8 * other +: 8], 4 * half + other, strobes));
      end
    end
  endfunction

  // Byte enables of the upset word
  localparam logic [7:0] partial_enables[4] = '{8'h01, 8'h3C, 8'hFE, 8'h5A};

  // Single upsets: side, data, side, check
  localparam int partial_upset_bit[4] = '{66, 31, 71, 77};

  task automatic test_poison_upsets();
    snb_ref_req  w;
    snb_ref_req  r;
    snb_ref_req  group[$];
    logic [47:0] line;
    int          word;

    // Poison on each word with each two-bit pattern, write buffer
    clear_error_registers("two-bit upsets in poisoned write words");
    for (int index = 0; index < 32; index++) begin
      word = index / 4;
      w = sb.make_write(random_line(4'h1), 3'd6,
                        $sformatf("Poison on word %0d with two-bit pattern %0d", word, index % 4));
      w.reverse_data = index[1];
      w.wpoison      = 8'(1 << word);
      upset_line(w, word, index % 4, (word + index) % 4);
      send(w);
      group.push_back(w);
    end
    wait_idle(4000, "two-bit upsets in poisoned write words");
    foreach (group[index]) begin
      expect_poisoned(group[index], index / 4, 1);
    end
    read_error_registers("two-bit upsets in poisoned write words");

    // Memory poison on each word with each two-bit pattern, read buffer
    // ERR_ADDR names the last read that returned an uncorrectable word, and
    // reads of different lines complete in any order, so the last read goes
    // alone.
    clear_error_registers("two-bit upsets in poisoned read words");
    group.delete();
    for (int index = 0; index < 32; index++) begin
      word = index / 4;
      line = random_line(4'h1);
      sb.model.preload_poison(line[47:6], 8'(1 << word));
      u_mem.preload_poison({line[47:6], 1'(word / 4)}, 4'(1 << (word % 4)));
      r = sb.make_read(line | 48'(32 * ((index / 2) % 2) + 8 * ((word + index) % 4)), 3'd6,
                       $sformatf("memory poison on word %0d with two-bit pattern %0d", word, index % 4));
      upset_line(r, word, index % 4, (word + index) % 4);
      if (index == 31) begin
        wait_idle(4000, "two-bit upsets in poisoned read words");
      end
      send(r);
      group.push_back(r);
    end
    wait_idle(1000, "last read with a poisoned two-bit word");
    foreach (group[index]) begin
      expect_poisoned(group[index], index / 4, 1);
    end
    read_error_registers("two-bit upsets in poisoned read words");

    // Poisoned words without upsets, alone
    clear_error_registers("poisoned words without upsets");
    w = sb.make_write(random_line(4'h1), 3'd6, "Poison on words 1 and 6, DataCheck error in word 3, no upsets");
    w.wpoison    = 8'b0100_0010;
    w.wbad_check = 64'h0000_0000_0400_0000;
    send(w);
    line = random_line(4'h1);
    sb.model.preload_poison(line[47:6], 8'b0010_0100);
    u_mem.preload_poison({line[47:6], 1'b0}, 4'b0100);
    u_mem.preload_poison({line[47:6], 1'b1}, 4'b0010);
    r = sb.make_read(line | 48'h30, 3'd6, "memory poison on words 2 and 5, no upsets");
    send(r);
    wait_idle(1000, "poisoned words without upsets");
    expect_poisoned(w, 1, 0);
    expect_poisoned(w, 3, 0);
    expect_poisoned(w, 6, 0);
    check(w.rsp.size() == 2 && w.rsp[1].value.resp_err == RESPERR_OK,
          $sformatf("%s: the model predicts an error in a write without upsets", w.describe()));
    expect_poisoned(r, 2, 0);
    expect_poisoned(r, 5, 0);
    read_error_registers("poisoned words without upsets");

    // Poisoned words without upsets beside corrected words
    clear_error_registers("poisoned words without upsets beside single upsets");
    w = sb.make_write(random_line(4'h1), 3'd6, "Poison on words 0 and 5 without upsets, single upsets elsewhere");
    w.wpoison      = 8'b0010_0001;
    w.reverse_data = 1;
    for (int other = 0; other < 8; other++) begin
      if (!w.wpoison[other]) begin
        w.upset[other] = single_upset(upset_bit[5 + 2 * other]);
      end
    end
    send(w);
    line = random_line(4'h1);
    sb.model.preload_poison(line[47:6], 8'b0001_1000);
    u_mem.preload_poison({line[47:6], 1'b0}, 4'b1000);
    u_mem.preload_poison({line[47:6], 1'b1}, 4'b0001);
    r = sb.make_read(line | 48'h18, 3'd6,
                     "memory poison on words 3 and 4 without upsets, single upsets in words 0 to 2");
    for (int other = 0; other < 3; other++) begin
      r.upset[other] = single_upset(upset_bit[1 + 5 * other]);
    end
    send(r);
    wait_idle(1000, "poisoned words without upsets beside single upsets");
    expect_poisoned(w, 0, 0);
    expect_poisoned(w, 5, 0);
    expect_poisoned(r, 3, 0);
    expect_poisoned(r, 4, 0);
    read_error_registers("poisoned words without upsets beside single upsets");

    // DataCheck errors with two-bit upsets
    clear_error_registers("two-bit upsets in DataCheck error words");
    group.delete();
    for (int pattern = 0; pattern < 4; pattern++) begin
      word = (3 * pattern + 1) % 8;
      if (pattern == 3) begin
        w = sb.make_ptl(random_line(4'h1), 3'd5, 0,
                        $sformatf("one flit, DataCheck error in word %0d with two-bit pattern %0d", word, pattern));
      end else begin
        w = sb.make_write(random_line(4'h1), 3'd6,
                          $sformatf("DataCheck error in word %0d with two-bit pattern %0d", word, pattern));
        w.reverse_data = pattern[0];
      end
      w.wbad_check  = 64'(1) << (8 * word + 2 * pattern + 1);
      w.upset[word] = double_upset(pattern);
      send(w);
      group.push_back(w);
    end
    wait_idle(1000, "two-bit upsets in DataCheck error words");
    foreach (group[pattern]) begin
      expect_poisoned(group[pattern], (3 * pattern + 1) % 8, 1);
    end
    cfg_write(12'h008, 64'h2, 8'h01, "inject two bits ahead of a DataCheck error in word 0");
    w = sb.make_ptl(random_line(4'h1), 3'd5, 0, "DataCheck error in word 0 and a write-buffer two-bit error");
    w.wbad_check = 64'h0000_0000_0000_0020;
    send(w);
    wait_idle(1000, w.label);
    expect_poisoned(w, 0, 1);
    read_error_registers("two-bit upsets in DataCheck error words");

    // Write-buffer rows reused at once after poisoned lines
    // The clean writes follow with no pause, and enough of them that every
    // tracker of a poisoned line is taken again.
    clear_error_registers("clean writes in the rows of poisoned lines");
    group.delete();
    for (int index = 0; index < 4; index++) begin
      w = sb.make_write(random_line(4'h1), 3'd6, $sformatf("poisoned line %0d ahead of clean writes", index));
      if (index == 3) begin
        w.wbad_check = 64'h8040_2010_0804_0201;
      end else begin
        w.wpoison = 8'hFF;
      end
      w.reverse_data = index[0];
      send(w);
      group.push_back(w);
    end
    for (int index = 0; index < 40; index++) begin
      if (index % 5 == 4) begin
        w = sb.make_ptl(random_line(4'h1) | (index[1] ? 48'h20 : 48'h00), 3'd5, 0,
                        "clean flit with a single upset in each word");
      end else begin
        w = sb.make_write(random_line(4'h1), 3'd6, "clean line with a single upset in each word");
        w.reverse_data = index[0];
      end
      for (int other = 0; other < 8; other++) begin
        w.upset[other] = single_upset(upset_bit[(index + 2 * other) % UPSET_BITS]);
      end
      send(w);
      group.push_back(w);
    end
    wait_idle(4000, "clean writes in the rows of poisoned lines");
    for (int index = 0; index < 4; index++) begin
      bit reused;
      reused = 0;
      for (int later = index + 1; later < group.size(); later++) begin
        reused = reused || (group[later].has_dbid && group[later].dbid == group[index].dbid);
      end
      check(reused, $sformatf("%s: no later write took DBID %0d", group[index].describe(), group[index].dbid));
    end
    read_error_registers("clean writes in the rows of poisoned lines");

    // Partial writes with one uncorrectable word
    // The upset word leaves with every strobe set whatever its byte enables,
    // and its clean neighbours with their own. From shape 2 on, the
    // neighbours also take a single upset in a byte enable, which is corrected.
    clear_error_registers("partial writes with an uncorrectable word");
    group.delete();
    for (int index = 0; index < 16; index++) begin
      int          kind;
      int          shape;
      int          pattern;
      int          half;
      int          first_byte;
      logic [7:0]  enables;
      string       kind_name[4] = '{"two-bit upset, clean", "two-bit upset, Poison",
                                    "single upset, Poison", "single upset, DataCheck error"};

      kind    = index % 4;
      shape   = index / 4;
      pattern = (index + shape) % 4;
      word    = (3 * index + shape) % 8;
      half    = word / 4;
      enables = (kind == 0 && shape == 3) ? 8'h00 : partial_enables[pattern];
      if (shape == 0 || shape == 3) begin
        w = sb.make_ptl(random_line(4'h1) | 48'(32 * half), 3'd5, 0,
                        $sformatf("partial flit, word %0d: %s, pattern %0d", word, kind_name[kind], pattern));
      end else begin
        w = sb.make_ptl(random_line(4'h1), 3'd6, 0,
                        $sformatf("partial line, word %0d: %s, pattern %0d", word, kind_name[kind], pattern));
        w.reverse_data = (shape == 2);
      end

      for (int other = 0; other < 8; other++) begin
        if (w.flit.size == 3'd6 || other / 4 == half) begin
          w.wbe[8 * other +: 8] = 8'($urandom);
          if (other != word && shape >= 2) begin
            w.upset[other] = single_upset(64 + (index + other) % 8);
          end
        end
      end
      w.wbe[8 * word +: 8] = enables;

      case (kind)
        0: w.upset[word] = double_upset(pattern);
        1: begin
          w.wpoison     = 8'(1 << word);
          w.upset[word] = double_upset(pattern);
        end
        2: begin
          w.wpoison     = 8'(1 << word);
          w.upset[word] = single_upset(partial_upset_bit[pattern]);
        end
        default: begin
          first_byte = 0;
          while (!enables[first_byte]) begin
            first_byte++;
          end
          w.wbad_check  = 64'(1) << (8 * word + first_byte);
          w.upset[word] = single_upset(partial_upset_bit[pattern]);
        end
      endcase
      send(w);
      group.push_back(w);
    end
    wait_idle(4000, "partial writes with an uncorrectable word");
    foreach (group[index]) begin
      expect_poisoned(group[index], (3 * index + index / 4) % 8, 1);
      expect_strobes(group[index], (3 * index + index / 4) % 8);
    end
    read_error_registers("partial writes with an uncorrectable word");

    check(snb_upset_pkg::armed.size() == 0,
          $sformatf("%0d armed upsets were never written", snb_upset_pkg::armed.size()));
  endtask

  // --------------------------------------------------------------------------
  // DataCheck errors in bytes without BE
  // --------------------------------------------------------------------------

  // A DataCheck error poisons its word whatever the byte's BE, and the flit
  // counts in DCHK_COUNT. Comp still follows BRESP. Each entry is the byte
  // of one line that carries the error, with its BE cleared.
  localparam int masked_byte[6] = '{14, 23, 39, 63, 5, 9};

  function automatic void expect_word_poisoned(snb_ref_req r, int bad);
    int beat;
    beat = (r.flits == 2) ? bad / 32 : 0;
    check(r.w.size() > beat && r.w[beat].user[(bad / 8) % 4],
          $sformatf("%s: the model does not predict word %0d as poisoned", r.describe(), bad / 8));
  endfunction

  task automatic test_datacheck_without_be();
    snb_ref_req  w;
    snb_ref_req  group[$];
    int          bad;

    // Cancelled flits are not checked
    clear_error_registers("cancelled writes with DataCheck errors");
    w = sb.make_ptl(random_line(4'h1) | 48'h20, 3'd5, 1, "cancelled flit with every DataCheck bit inverted");
    w.cancel     = 1;
    w.wbad_check = '1;
    send(w);
    w = sb.make_write(random_line(4'h1), 3'd6, "cancelled line with every DataCheck bit inverted");
    w.cancel       = 1;
    w.reverse_data = 1;
    w.wbad_check   = '1;
    send(w);
    w = sb.make_cfg_write(12'h038, 64'h0F0F_0F0F_F0F0_F0F0, 8'hFF, "cancelled window write with DataCheck errors");
    w.cancel     = 1;
    w.wbad_check = 64'h0000_0000_FF00_0000;
    send(w);
    wait_idle(1000, "cancelled writes with DataCheck errors");
    read_error_registers("cancelled writes with DataCheck errors");

    // Byte 3 without BE in flit 0, flit 1 clean, alone
    clear_error_registers("a DataCheck error in byte 3 without BE");
    w = sb.make_ptl(random_line(4'h1), 3'd6, 0, "line, DataCheck error in byte 3 without BE");
    w.wbe[3]        = 1'b0;
    w.wbad_check[3] = 1'b1;
    send(w);
    wait_idle(1000, w.label);
    expect_word_poisoned(w, 3);
    read_error_registers("a DataCheck error in byte 3 without BE");
    send(sb.make_read({w.flit.addr[47:6], 6'h0}, 3'd6, "read back of a DataCheck error without BE"));
    wait_idle(1000, "read back of a DataCheck error in byte 3 without BE");

    // Other words and shapes
    // Word 2 goes without any BE, and so does flit 0 of the last write. The
    // write with byte 63 also has an error in an enabled byte of flit 0.
    clear_error_registers("DataCheck errors in bytes without BE");
    group.delete();
    foreach (masked_byte[index]) begin
      bad = masked_byte[index];
      case (index)
        2: begin
          w = sb.make_ptl(random_line(4'h1) | 48'h20, 3'd5, 0,
                          $sformatf("one flit, DataCheck error in byte %0d without BE", bad));
        end
        4: begin
          w = sb.make_ptl(random_line(REGION_SLVERR), 3'd6, 0,
                          $sformatf("SLVERR line, DataCheck error in byte %0d without BE", bad));
        end
        default: begin
          w = sb.make_ptl(random_line(4'h1), 3'd6, 0,
                          $sformatf("line, DataCheck error in byte %0d without BE", bad));
          w.reverse_data = !index[0];
        end
      endcase
      w.wbe[bad]        = 1'b0;
      w.wbad_check[bad] = 1'b1;
      if (index == 1) begin
        w.wbe[16 +: 8] = 8'h00;
      end
      if (index == 5) begin
        w.wbe[31:0] = '0;
      end
      if (index == 3) begin
        w.wbad_check[10] = 1'b1;
      end
      send(w);
      group.push_back(w);
    end
    wait_idle(2000, "DataCheck errors in bytes without BE");
    foreach (group[index]) begin
      expect_word_poisoned(group[index], masked_byte[index]);
    end
    read_error_registers("DataCheck errors in bytes without BE");

    foreach (group[index]) begin
      send(sb.make_read({group[index].flit.addr[47:6], 6'h0}, 3'd6, "read back of a DataCheck error without BE"));
    end
    wait_idle(1000, "read back of DataCheck errors without BE");
  endtask

  // --------------------------------------------------------------------------
  // DataCheck errors on data flits that never reach memory
  // --------------------------------------------------------------------------

  function automatic void expect_datacheck_count(int flits, string label);
    check(sb.model.cfg_reg[5][31:0] == 32'(flits) && sb.model.cfg_reg[2][0] == 1'(flits > 0),
          $sformatf("%s: the model counts %0d flits with a DataCheck error and ERR_STATUS[0] %0d, expected %0d",
                    label, sb.model.cfg_reg[5][31:0], sb.model.cfg_reg[2][0], flits));
  endfunction

  function automatic snb_ref_req make_sunk(logic [6:0] op, logic [47:0] addr, logic [2:0] size, logic [63:0] bad,
                                           string label);
    snb_ref_req r;
    r = sb.make(op, addr, size, label);
    sb.fill_write(r, 0);
    r.wbad_check = bad;
    sb.model.touch(addr[47:6]);
    return r;
  endfunction

  task automatic test_datacheck_outside_memory();
    snb_ref_req w;
    string      label;

    // Window writes, listed and unlisted offsets
    // The SCRATCH writes keep clear of DCHK_COUNT and ERR_STATUS, because the
    // order of the clear and the count within one flit is not specified.
    label = "DataCheck errors on window writes";
    clear_error_registers(label);
    w = sb.make_cfg_write(12'h038, 64'h3C3C_A5A5_0FF0_5AA5, 8'hFF,
                          "SCRATCH write, DataCheck errors in SCRATCH and in ERR_ADDR without BE");
    w.wbad_check = 64'h4001_0000_0000_0000;
    send(w);
    wait_idle(400, w.label);
    w = sb.make_cfg_write(12'h038, 64'h1122_3344_5566_7788, 8'h0F,
                          "SCRATCH write, DataCheck error in a SCRATCH byte without BE");
    w.wbad_check = 64'h2000_0000_0000_0000;
    send(w);
    wait_idle(400, w.label);
    w = sb.make_cfg_write(12'h048, 64'hFFFF_FFFF_FFFF_FFFF, 8'hFF, "unlisted offset 0x048, DataCheck error");
    w.wbad_check = 64'h0000_0000_0000_1000;
    send(w);
    wait_idle(400, w.label);
    w = sb.make_cfg_write(12'hFF8, 64'hFFFF_FFFF_FFFF_FFFF, 8'hFF, "unlisted offset 0xFF8, DataCheck error");
    w.wbad_check = 64'h8000_0000_0000_0000;
    send(w);
    wait_idle(400, w.label);
    expect_datacheck_count(4, label);
    read_error_registers(label);

    // Window writes completed with NDERR
    label = "DataCheck errors on refused window writes";
    clear_error_registers(label);
    w = sb.make_cfg_write(12'h038, 64'hDEAD_BEEF_DEAD_BEEF, 8'hFF, "Normal window write, DataCheck error");
    w.flit.mem_attr = 4'b0001;
    w.wbad_check    = 64'h0200_0000_0000_0000;
    send(w);
    w = sb.make(REQ_WRITENOSNPFULL, {CFG_WINDOW_PAGE, 12'h000}, 3'd6,
                "WriteNoSnpFull to the window, DataCheck errors in both flits");
    w.flit.mem_attr = 4'b0010;
    sb.fill_write(w, 0);
    w.wbad_check = 64'h0000_0100_0000_0004;
    send(w);
    w = sb.make(REQ_WRITENOSNPPTL, {CFG_WINDOW_PAGE, 12'h040}, 3'd6,
                "64-byte window write, upper flit first, DataCheck error in the lower flit");
    w.flit.mem_attr = 4'b0010;
    sb.fill_write(w, 1);
    w.reverse_data = 1;
    w.wbad_check   = 64'h0000_0000_0010_0000;
    send(w);
    w = sb.make(REQ_WRITENOSNPFULL, {CFG_WINDOW_PAGE, 12'h000}, 3'd6,
                "cancelled WriteNoSnpFull to the window with DataCheck errors");
    w.flit.mem_attr = 4'b0010;
    sb.fill_write(w, 0);
    w.cancel     = 1;
    w.wbad_check = '1;
    send(w);
    wait_idle(1000, label);
    expect_datacheck_count(4, label);
    read_error_registers(label);

    // Writes with CMO, data dropped
    label = "DataCheck errors on writes with CMO";
    clear_error_registers(label);
    send(make_sunk(REQ_WRNOSNPFULL_CLEANSH, random_line(4'h2), 3'd6, 64'h0000_0000_0000_0100,
                   "WriteNoSnpFull with CleanShared, DataCheck error in the lower flit"));
    send(make_sunk(REQ_WRNOSNPFULL_CLEANINV, random_line(4'h2), 3'd6, 64'h0000_8000_0000_8000,
                   "WriteNoSnpFull with CleanInvalid, DataCheck errors in both flits"));
    w = make_sunk(REQ_WRNOSNPFULL_CLEANSHPS, random_line(4'h2), 3'd6, 64'h0002_0000_0000_0000,
                  "WriteNoSnpFull with CleanSharedPersist, upper flit first, DataCheck error in it");
    w.reverse_data = 1;
    send(w);
    send(make_sunk(REQ_WRNOSNPPTL_CLEANSH, random_line(4'h2) | 48'h28, 3'd3, 64'h0000_0002_0000_0000,
                   "WriteNoSnpPtl with CleanShared, DataCheck error in a byte without BE"));
    send(make_sunk(REQ_WRNOSNPPTL_CLEANINV, random_line(4'h2) | 48'h28, 3'd3, 64'h0000_0400_0000_0000,
                   "WriteNoSnpPtl with CleanInvalid, DataCheck error"));
    send(make_sunk(REQ_WRNOSNPPTL_CLEANSHPS, random_line(4'h2) | 48'h08, 3'd3, 64'h0000_0000_0000_FFFF,
                   "WriteNoSnpPtl with CleanSharedPersist, DataCheck errors in two words"));
    wait_idle(1000, label);
    expect_datacheck_count(7, label);
    read_error_registers(label);

    // Atomics, data dropped
    label = "DataCheck errors on atomics";
    clear_error_registers(label);
    for (int op = 0; op < 18; op++) begin
      send(make_sunk(7'(REQ_ATOMICSTORE + op), random_line(4'h2) | 48'h08, 3'd3, 64'(1) << op,
                     $sformatf("atomic 0x%02h, DataCheck error", 7'(REQ_ATOMICSTORE + op))));
    end
    send(make_sunk(REQ_ATOMICCOMPARE, random_line(4'h2) | 48'h20, 3'd5, 64'h0000_0001_0000_0000,
                   "AtomicCompare, DataCheck error"));
    wait_idle(2000, label);
    expect_datacheck_count(19, label);
    read_error_registers(label);
  endtask

  // --------------------------------------------------------------------------
  // Write-buffer injection taken by data that never reaches memory
  // --------------------------------------------------------------------------

  // The carrier's flit takes the injection, ECC_INJECT[1:0] then reads 0,
  // and a full-line memory write right after leaves clean. The carrier's own
  // word 0 is never decoded, so the model leaves UE_COUNT and ERR_STATUS[3]
  // open after a two-bit upset. The memory write must not move them.
  task automatic inject_outside_memory(snb_ref_req carrier, logic [1:0] inject);
    snb_ref_req start_regs[2];
    snb_ref_req end_regs[2];
    snb_ref_req w;
    string      label;

    label = $sformatf("%0d-bit injection taken by %s", inject, carrier.label);
    clear_error_registers(label);
    cfg_write(12'h008, 64'(inject), 8'h01, $sformatf("ECC_INJECT[1:0] set to %0d ahead of %s", inject,
                                                     carrier.label));
    send(carrier);
    wait_idle(1000, carrier.label);
    check(carrier.complete && carrier.data_flits_sent == carrier.flits,
          $sformatf("%s: %0d of %0d data flits sent", carrier.describe(), carrier.data_flits_sent, carrier.flits));
    check(sb.model.cfg_reg[1][1:0] == 2'd0, $sformatf("%s: the model keeps the injection armed", label));

    // No time is given for the clear after a flit of another flow, so the
    // read-back waits 16 cycles past the flit.
    cycles(16);
    start_regs[0] = sb.make_cfg_read(12'h000, $sformatf("ECC_INJECT after %s", label));
    start_regs[1] = sb.make_cfg_read(12'h020, $sformatf("UE_COUNT after %s", label));
    send(start_regs[0]);
    send(start_regs[1]);
    wait_idle(400, label);

    w = sb.make_write(random_line(4'h1), 3'd6, $sformatf("memory write after %s", label));
    w.reverse_data = inject[0];
    send(w);
    wait_idle(1000, w.label);
    check(w.complete && w.rsp.size() == 2 && w.rsp[1].value.resp_err == RESPERR_OK && w.w.size() == 2
          && w.w[0].user == '0 && w.w[1].user == '0,
          $sformatf("%s: the model predicts an injection in the memory write after it", label));

    end_regs[0] = sb.make_cfg_read(12'h000, $sformatf("error registers after the memory write after %s", label));
    end_regs[1] = sb.make_cfg_read(12'h020, $sformatf("UE_COUNT after the memory write after %s", label));
    send(end_regs[0]);
    send(end_regs[1]);
    wait_idle(400, label);
    foreach (start_regs[k]) begin
      check(start_regs[k].dat_got.size() == 1 && end_regs[k].dat_got.size() == 1,
            $sformatf("%s: register block %0d not read back", label, k));
    end
    if (start_regs[0].dat_got.size() == 1 && end_regs[0].dat_got.size() == 1) begin
      check(start_regs[0].dat_got[0].data[64*1 +: 2] == 2'd0,
            $sformatf("%s: ECC_INJECT[1:0] reads %0d", label, start_regs[0].dat_got[0].data[64*1 +: 2]));
      check(start_regs[0].dat_got[0].data[64*2 + 3] == end_regs[0].dat_got[0].data[64*2 + 3],
            $sformatf("%s: ERR_STATUS[3] moved from %0d across the memory write", label,
                      start_regs[0].dat_got[0].data[64*2 + 3]));
    end
    if (start_regs[1].dat_got.size() == 1 && end_regs[1].dat_got.size() == 1) begin
      check(start_regs[1].dat_got[0].data[31:0] == end_regs[1].dat_got[0].data[31:0],
            $sformatf("%s: UE_COUNT moved from %0d to %0d across the memory write", label,
                      start_regs[1].dat_got[0].data[31:0], end_regs[1].dat_got[0].data[31:0]));
    end
  endtask

  task automatic test_inject_outside_memory();
    snb_ref_req w;

    // Window writes, listed and unlisted
    // Word 0 of these flits is ID, UE_COUNT or an unlisted offset, so the
    // flipped data bits change no register value.
    w = sb.make_cfg_write(12'h038, 64'h0F1E_2D3C_4B5A_6978, 8'hFF, "SCRATCH window write");
    inject_outside_memory(w, 2'd2);
    w = sb.make_cfg_write(12'h038, 64'h8796_A5B4_C3D2_E1F0, 8'hFF, "SCRATCH window write");
    inject_outside_memory(w, 2'd1);
    w = sb.make_cfg_write(12'h040, 64'hFFFF_FFFF_FFFF_FFFF, 8'hFF, "window write to unlisted offset 0x040");
    inject_outside_memory(w, 2'd2);
    w = sb.make_cfg_write(12'h008, 64'h2, 8'h01, "ECC_INJECT window write that sets the field again");
    inject_outside_memory(w, 2'd2);

    // Refused window writes
    w = sb.make_cfg_write(12'h038, 64'h5555_AAAA_5555_AAAA, 8'hFF, "Normal window write");
    w.flit.mem_attr = 4'b0001;
    inject_outside_memory(w, 2'd2);
    w = sb.make(REQ_WRITENOSNPFULL, {CFG_WINDOW_PAGE, 12'h000}, 3'd6,
                "WriteNoSnpFull to the window, upper flit first");
    w.flit.mem_attr = 4'b0010;
    sb.fill_write(w, 0);
    w.reverse_data = 1;
    inject_outside_memory(w, 2'd2);

    // Writes with CMO
    w = make_sunk(REQ_WRNOSNPFULL_CLEANINV, random_line(4'h2), 3'd6, '0,
                  "WriteNoSnpFull with CleanInvalid, upper flit first");
    w.reverse_data = 1;
    inject_outside_memory(w, 2'd2);
    w = make_sunk(REQ_WRNOSNPPTL_CLEANSH, random_line(4'h2) | 48'h20, 3'd5, '0,
                  "WriteNoSnpPtl with CleanShared, upper half");
    inject_outside_memory(w, 2'd2);

    // Atomics
    w = make_sunk(REQ_ATOMICSTORE, random_line(4'h2), 3'd3, '0, "AtomicStore");
    inject_outside_memory(w, 2'd2);
    w = make_sunk(7'(REQ_ATOMICSTORE + 5), random_line(4'h2) | 48'h28, 3'd3, '0, "AtomicStore, upper half");
    inject_outside_memory(w, 2'd1);
    w = make_sunk(REQ_ATOMICSTORE, random_line(4'h2), 3'd3, '0, "AtomicStore with Poison on word 0");
    w.wpoison = 8'h01;
    inject_outside_memory(w, 2'd1);
    w = make_sunk(REQ_ATOMICLOAD, random_line(4'h2) | 48'h08, 3'd3, '0, "AtomicLoad");
    inject_outside_memory(w, 2'd2);
    w = make_sunk(REQ_ATOMICSWAP, random_line(4'h2) | 48'h20, 3'd3, '0, "AtomicSwap, upper half");
    inject_outside_memory(w, 2'd2);
    w = make_sunk(REQ_ATOMICCOMPARE, random_line(4'h2), 3'd5, '0, "AtomicCompare");
    inject_outside_memory(w, 2'd2);
  endtask

  // --------------------------------------------------------------------------
  // Write-buffer injection set again beside its carrier
  // --------------------------------------------------------------------------

  // The injection goes to word 0 of the next flit written after the window
  // write that sets it, and the field then clears. The carrier's flit is in
  // cycle N. The setting flit of the second injection follows in cycle
  // N + setting_gap, and the target's first flit setting_gap + target_gap
  // cycles after N.
  task automatic inject_again(int shape, int setting_gap, int target_gap);
    snb_ref_req first;
    snb_ref_req carrier;
    snb_ref_req second;
    snb_ref_req target;
    snb_ref_req group[$];
    dat_flit_t  flits[$];
    int         gaps[$];
    string      label;

    label = $sformatf("injection set again %0d cycles after its carrier, target %0d cycles later, shape %0d",
                      setting_gap, target_gap, shape);
    clear_error_registers(label);
    first  = sb.make_cfg_write(12'h008, 64'h2, 8'h01, "ECC_INJECT[1:0] set to 2 ahead of the carrier");
    second = sb.make_cfg_write(12'h008, 64'h2, 8'h01, "ECC_INJECT[1:0] set to 2 beside the carrier");

    // Shape 0: two full lines, lower flits first
    // Shape 1: a one-flit carrier, and a partial target with its upper flit first
    // Shape 2: a full carrier with its upper flit first, and a one-flit target
    // Shape 3: an AtomicStore carrier, and a full target
    // Shape 4: a SCRATCH window write carrier, and a one-flit target
    case (shape)
      0: begin
        carrier = sb.make_write(random_line(4'h1), 3'd6, "carrier of the first injection");
        target  = sb.make_write(random_line(4'h1), 3'd6, "target of the second injection");
      end
      1: begin
        carrier = sb.make_ptl(random_line(4'h1) | 48'h20, 3'd5, 0, "one-flit carrier of the first injection");
        target  = sb.make_ptl(random_line(4'h1), 3'd6, 1, "partial target of the second injection, upper flit first");
        target.reverse_data = 1;
        target.wbe[32 +: 8] = 8'h3C;
      end
      2: begin
        carrier = sb.make_write(random_line(4'h1), 3'd6, "carrier of the first injection, upper flit first");
        carrier.reverse_data = 1;
        target  = sb.make_ptl(random_line(4'h1), 3'd5, 0, "one-flit partial target of the second injection");
        target.wbe[7:0] = 8'h81;
      end
      3: begin
        carrier = make_sunk(REQ_ATOMICSTORE, random_line(4'h2), 3'd3, '0,
                            "AtomicStore carrier of the first injection");
        target  = sb.make_write(random_line(4'h1), 3'd6, "target of the second injection");
      end
      default: begin
        carrier = sb.make_cfg_write(12'h038, 64'h7E57_0000_0000_7E57, 8'hFF,
                                    "SCRATCH window write carrier of the first injection");
        target  = sb.make_ptl(random_line(4'h1) | 48'h20, 3'd5, 0, "one-flit target of the second injection");
      end
    endcase

    group = '{first, carrier, second, target};
    foreach (group[k]) begin
      group[k].hold_data = 1;
      send(group[k]);
    end
    wait_dbids(group, 400, label);

    flits.delete();
    gaps.delete();
    flits.push_back(sb.data_flit(first, 1'b0));
    gaps.push_back(0);
    flits.push_back(sb.data_flit(carrier, sb.model.first_flit_half(carrier)));
    gaps.push_back(shape == 1 ? 1 : 4);
    flits.push_back(sb.data_flit(second, 1'b0));
    gaps.push_back(setting_gap);
    flits.push_back(sb.data_flit(target, sb.model.first_flit_half(target)));
    gaps.push_back(target_gap);
    if (target.flits == 2) begin
      flits.push_back(sb.data_flit(target, !sb.model.first_flit_half(target)));
      gaps.push_back(1);
    end
    if (carrier.flits == 2) begin
      flits.push_back(sb.data_flit(carrier, !sb.model.first_flit_half(carrier)));
      gaps.push_back(1);
    end
    send_timed(flits, gaps, label);
    foreach (group[k]) begin
      group[k].hold_data = 0;
    end

    wait_idle(1000, label);
    foreach (group[k]) begin
      check(group[k].data_flits_sent == group[k].flits,
            $sformatf("%s: %0d of %0d data flits seen", group[k].describe(), group[k].data_flits_sent,
                      group[k].flits));
    end
    check((carrier.kind != KIND_WRITE || (carrier.rsp.size() == 2 && carrier.rsp[1].value.resp_err == RESPERR_DERR))
          && target.rsp.size() == 2 && target.rsp[1].value.resp_err == RESPERR_DERR,
          $sformatf("%s: the model does not predict both injections", label));
    read_error_registers(label);
  endtask

  task automatic test_inject_set_again();
    snb_ref_req w;

    // Setting flit two cycles after the carrier, then in the next cycle
    inject_again(0, 2, 1);
    inject_again(0, 1, 1);
    inject_again(1, 1, 1);
    inject_again(2, 1, 1);

    // Carriers that never reach memory
    inject_again(3, 2, 1);
    inject_again(3, 1, 1);
    inject_again(4, 2, 1);
    inject_again(4, 1, 1);

    // Target several cycles after the setting flit
    inject_again(0, 1, 6);
    inject_again(2, 1, 9);

    // The field works again afterwards without a write of 0
    clear_error_registers("injection after the injections set again");
    cfg_write(12'h008, 64'h2, 8'h01, "inject two bits after the injections set again");
    w = sb.make_write(random_line(4'h1), 3'd6, "write that takes the injection after those set again");
    send(w);
    wait_idle(1000, w.label);
    read_error_registers("injection after the injections set again");
  endtask

  // --------------------------------------------------------------------------
  // Link deactivation and reactivation under traffic
  // --------------------------------------------------------------------------

  task automatic test_link();
    snb_ref_req complete_write;

    set_memory(40, 30, 100, 0);
    start_block();

    // Complete writes wait in the buffer while AW is held back
    u_mem.hold_aw = 1;
    complete_write = sb.make_write(random_line(4'h3), 3'd6, "review row 7: complete write waiting in the buffer");
    send(complete_write);
    send_mix(120, 4'h3, "review row 7: traffic across deactivation");
    while (complete_write.data_flits_sent < 2) begin
      @(posedge mesh_clk);
    end
    cycles(60);
    links_down("review row 7: deactivation under traffic");
    cycles(40);
    u_mem.hold_aw = 0;
    cycles(100);
    links_up("review row 7: reactivation");
    wait_idle(6000, "review row 7: traffic after reactivation");
    expect_full_credits("review row 7: after reactivation");

    // Second cycle: protocol flits are also sent in DEACTIVATE
    u_chi.deact_protocol = 1;
    send_mix(80, 4'h3, "review row 7: flits sent in DEACTIVATE");
    cycles(30);
    links_down("review row 7: deactivation with protocol flits");
    u_chi.deact_protocol = 0;
    links_up("review row 7: second reactivation");
    wait_idle(6000, "review row 7: traffic after second reactivation");
    expect_full_credits("review row 7: after second reactivation");
  endtask

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  task automatic test_config();
    snb_ref_req first;
    snb_ref_req second;
    snb_ref_req r;

    set_memory(20, 20, 100, 0);
    start_block();

    // Identification and reset values
    cfg_read(12'h000, "registers 0x000 to 0x018");
    cfg_read(12'h020, "registers 0x020 to 0x038");
    cfg_read(12'h040, "unlisted offsets read zero");

    // Full and partial writes, read back
    cfg_write(12'h038, 64'h0123_4567_89AB_CDEF, 8'hFF, "SCRATCH write");
    cfg_read(12'h038, "SCRATCH read-back");
    cfg_write(12'h038, 64'hFEDC_BA98_7654_3210, 8'b1010_0101, "SCRATCH partial write");
    cfg_read(12'h020, "SCRATCH partial read-back");
    cfg_write(12'h000, 64'hFFFF_FFFF_FFFF_FFFF, 8'hFF, "ID is read-only");
    cfg_write(12'h030, 64'hFFFF_FFFF_FFFF_FFFF, 8'hFF, "ERR_ADDR is read-only");
    cfg_write(12'h048, 64'hFFFF_FFFF_FFFF_FFFF, 8'hFF, "unlisted offset ignores writes");
    cfg_write(12'h008, 64'h5, 8'h01, "ECC_INJECT write");
    cfg_read(12'h000, "ECC_INJECT read-back");
    cfg_write(12'h008, 64'h0, 8'h01, "ECC_INJECT clear");
    cfg_read(12'h000, "registers after ECC_INJECT clear");

    // A write followed at once by a read-back of the same register
    send(sb.make_cfg_write(12'h038, 64'hA5A5_5A5A_0F0F_F0F0, 8'hFF, "review row 11: window write"));
    send(sb.make_cfg_read(12'h038, "review row 11: read-back sent at once"));
    wait_idle(400, "review row 11: write then read-back");
    cfg_read(12'h038, "review row 11: read-back after Comp");

    // Two window writes to one line, data sent in request order
    first  = sb.make_cfg_write(12'h038, 64'h1111_2222_3333_4444, 8'hFF, "review row 6: first window write to a line");
    second = sb.make_cfg_write(12'h038, 64'h5555_6666_7777_8888, 8'h0F, "review row 6: second window write to a line");
    first.hold_data  = 1;
    second.hold_data = 1;
    send(first);
    send(second);
    while (!(first.has_dbid && second.has_dbid)) begin
      @(posedge mesh_clk);
      if (mesh_cycle > 200000) begin
        break;
      end
    end
    sb.release_data(first);
    cycles(2);
    sb.release_data(second);
    wait_idle(400, "review row 6: two window writes to one line");
    cfg_read(12'h038, "review row 6: read after two window writes");

    // Window accesses the block refuses
    r = sb.make_cfg_read(12'h038, "Normal window read");
    r.flit.mem_attr = 4'b0001;
    send(r);
    r = sb.make_read({CFG_WINDOW_PAGE, 12'h000}, 3'd6, "64-byte window read");
    r.flit.mem_attr = 4'b0010;
    send(r);
    r = sb.make(REQ_WRITENOSNPFULL, {CFG_WINDOW_PAGE, 12'h000}, 3'd6, "WriteNoSnpFull to the window");
    r.flit.mem_attr = 4'b0010;
    sb.fill_write(r, 0);
    send(r);
    r = sb.make_cfg_write(12'h038, 64'hDEAD_BEEF_DEAD_BEEF, 8'hFF, "Normal window write");
    r.flit.mem_attr = 4'b0001;
    send(r);
    r = sb.make_cfg_read(12'h038, "ordered window read");
    r.flit.order = 2'b11;
    send(r);
    wait_idle(600, "refused window accesses");
    cfg_read(12'h020, "registers unchanged by refused accesses");
  endtask

  // --------------------------------------------------------------------------
  // Opcode classes, sizes and alignments
  // --------------------------------------------------------------------------

  task automatic test_opcodes();
    logic [47:0] line;
    snb_ref_req  r;
    snb_ref_req  cancelled;
    snb_ref_req  held_read;
    snb_ref_req  held_write;
    logic [6:0]  nderr_opcodes[$];

    set_memory(20, 20, 100, 1);
    start_block();

    // ReadNoSnp of every size at several alignments
    for (int size = 0; size <= 6; size++) begin
      for (int k = 0; k < 4; k++) begin
        line = random_line(4'h1);
        r = sb.make_read(line | 48'((k * 23 + size * 7) % 64), 3'(size), "read size and alignment");
        send(r);
      end
    end
    send(sb.make_read(random_line(4'h1) | 48'h38, 3'd6, "64-byte read, critical chunk in the upper half"));
    send(sb.make_read(random_line(4'h1) | 48'h21, 3'd6, "64-byte read, unaligned critical chunk"));
    wait_idle(2000, "read sizes");

    // WriteNoSnpPtl of 1, 8 and 32 bytes on both halves, then read back
    line = random_line(4'h2);
    send(sb.make_ptl(line | 48'h03, 3'd0, 0, "review row 2: 1-byte write, lower half"));
    send(sb.make_ptl(line | 48'h2D, 3'd0, 0, "review row 2: 1-byte write, upper half"));
    send(sb.make_ptl(line | 48'h10, 3'd3, 0, "review row 2: 8-byte write, lower half"));
    send(sb.make_ptl(line | 48'h38, 3'd3, 0, "review row 2: 8-byte write, upper half"));
    send(sb.make_read(line, 3'd6, "review row 2: read back of small writes"));
    line = random_line(4'h2);
    send(sb.make_ptl(line, 3'd5, 1, "review row 2: 32-byte write, lower half"));
    send(sb.make_ptl(line | 48'h20, 3'd5, 1, "review row 2: 32-byte write, upper half"));
    send(sb.make_read(line | 48'h20, 3'd6, "review row 2: read back of 32-byte writes"));
    r = sb.make_ptl(random_line(4'h2), 3'd6, 1, "64-byte partial write, data in reverse order");
    r.reverse_data = 1;
    send(r);
    send(sb.make_read(r.flit.addr, 3'd6, "read back of reversed write"));
    send(sb.make_write(random_line(4'h2), 3'd6, "WriteNoSnpFull"));
    wait_idle(2000, "partial writes");

    // PrefetchTgt and PCrdReturn give nothing
    send(sb.make(REQ_PREFETCHTGT, random_line(4'h2), 3'd6, "PrefetchTgt"));
    send(sb.make(REQ_PCRDRETURN, 48'h0, 3'd0, "PCrdReturn"));
    cycles(100);

    // Ordered reads and ReturnNID to both nodes, interleaved
    for (int i = 0; i < 24; i++) begin
      r = sb.make_read(random_line(4'h1) | 48'($urandom_range(63)), (i % 3 == 0) ? 3'd4 : 3'd6,
                    "review row 15: ReturnNID interleaved");
      r.flit.return_nid = (i % 2 == 0) ? RN_ID : HN_ID;
      r.flit.order      = 2'(i % 4);
      send(r);
    end
    wait_idle(2000, "review row 15: ReturnNID");

    // WriteDataCancel with a held read and a held write behind it
    line = random_line(4'h2);
    cancelled = sb.make_ptl(line, 3'd5, 1, "review row 6: cancelled write");
    cancelled.cancel    = 1;
    cancelled.hold_data = 1;
    held_read  = sb.make_read(line, 3'd6, "review row 6: read held on a cancelled write");
    held_write = sb.make_write(line, 3'd6, "review row 6: write held on a cancelled write");
    send(cancelled);
    send(held_read);
    send(held_write);
    cycles(150);
    check(!held_read.ar_seen && !held_write.aw_seen && !held_read.complete,
          "review row 6: accesses behind an open write were not held");
    sb.release_data(cancelled);
    wait_idle(2000, "review row 6: cancelled write with waiters");
    r = sb.make_ptl(random_line(4'h2), 3'd6, 1, "cancelled 64-byte write");
    r.cancel = 1;
    send(r);
    send(sb.make_read(r.flit.addr, 3'd6, "read after cancelled write"));
    wait_idle(1000, "cancelled 64-byte write");

    // Every opcode class that completes with NDERR
    nderr_opcodes = '{REQ_CLEANSHARED, REQ_CLEANINVALID, REQ_MAKEINVALID, REQ_CLEANSHAREDPERSIST,
                      REQ_WRITENOSNPZERO, REQ_CLEANSHAREDPERSISTSEP, 7'h01, 7'h07, 7'h1B};
    foreach (nderr_opcodes[i]) begin
      line = random_line(4'h2);
      sb.model.touch(line[47:6]);
      send(sb.make(nderr_opcodes[i], line, 3'd6, "review row 13: NDERR opcode"));
    end
    send(sb.make(REQ_READNOSNPSEP, random_line(4'h2) | 48'h20, 3'd6, "review row 13: ReadNoSnpSep"));
    send(sb.make(REQ_READNOSNPSEP, random_line(4'h2) | 48'h04, 3'd2, "review row 13: small ReadNoSnpSep"));
    for (int op = 0; op < 3; op++) begin
      r = sb.make(7'(REQ_WRNOSNPFULL_CLEANSH + op), random_line(4'h2), 3'd6, "review row 13: WriteNoSnpFull with CMO");
      sb.fill_write(r, 0);
      sb.model.touch(r.flit.addr[47:6]);
      send(r);
      r = sb.make(7'(REQ_WRNOSNPPTL_CLEANSH + op), random_line(4'h2) | 48'h20, 3'd3, "review row 13: WriteNoSnpPtl with CMO");
      sb.fill_write(r, 0);
      sb.model.touch(r.flit.addr[47:6]);
      send(r);
    end
    for (int op = 0; op < 12; op++) begin
      r = sb.make(7'(REQ_ATOMICSTORE + op), random_line(4'h2) | 48'h08, 3'd3, "review row 13: atomic");
      sb.fill_write(r, 0);
      sb.model.touch(r.flit.addr[47:6]);
      send(r);
    end
    r = sb.make(REQ_ATOMICCOMPARE, random_line(4'h2) | 48'h20, 3'd5, "review row 13: AtomicCompare");
    sb.fill_write(r, 0);
    send(r);
    wait_idle(2000, "review row 13: opcode classes");

    // Every write tracker class on every write tracker
    // Each pass ends with an AXI write as the last user of every tracker,
    // so every class after the first meets a tracker last used by a write.
    sweep_write_trackers(REQ_WRITENOSNPFULL);
    sweep_write_trackers(REQ_CLEANSHAREDPERSISTSEP);
    sweep_write_trackers(REQ_CLEANSHARED);
    sweep_write_trackers(REQ_WRNOSNPFULL_CLEANSH);
    sweep_write_trackers(REQ_ATOMICSTORE);
    sweep_write_trackers(REQ_ATOMICLOAD);
    sweep_write_trackers(REQ_WRITENOSNPPTL);

    // Reads and atomics waiting together, then sharing one TXDAT credit
    // The reads go first and use up the credits that the block already
    // holds, so the atomics find none.
    u_chi.txdat_withhold = 1;
    for (int i = 0; i < 12; i++) begin
      send(sb.make_read(random_line(4'h1) | 48'($urandom_range(63)), 3'd6, "read against atomics"));
    end
    cycles(150);
    for (int i = 0; i < 12; i++) begin
      r = sb.make(7'(REQ_ATOMICLOAD + i % 8), random_line(4'h2) | 48'h10, 3'd3, "atomic against reads");
      sb.fill_write(r, 0);
      send(r);
    end
    cycles(100);
    u_chi.txdat_limit    = 1;
    u_chi.txdat_withhold = 0;
    wait_idle(3000, "reads and atomics with one TXDAT credit");
    u_chi.txdat_limit = TX_CREDITS_MAX;
  endtask

  // Write k holds tracker k without its data, so the request after it lands
  // on tracker k + 1. WriteNoSnpPtl and WriteNoSnpFull stand for a window
  // write and a refused window write.
  task automatic sweep_write_trackers(logic [6:0] op);
    snb_ref_req held[$];
    snb_ref_req w;
    snb_ref_req x;

    for (int k = 0; k < WR_TRACKERS - 1; k++) begin
      w = sb.make_write(random_line(4'h2), 3'd6, "write holding its tracker");
      w.hold_data = 1;
      held.push_back(w);
      send(w);

      case (op)
        REQ_WRITENOSNPPTL: begin
          x = sb.make_cfg_write(12'h038, {$urandom, $urandom}, 8'hFF, "window write on a swept tracker");
        end
        REQ_WRITENOSNPFULL: begin
          x = sb.make(REQ_WRITENOSNPFULL, {CFG_WINDOW_PAGE, 12'h000}, 3'd6,
                      "window WriteNoSnpFull on a swept tracker");
          x.flit.mem_attr = 4'b0010;
          sb.fill_write(x, 0);
        end
        default: begin
          x = sb.make(op, random_line(4'h2), (op == REQ_ATOMICSTORE || op == REQ_ATOMICLOAD) ? 3'd3 : 3'd6,
                      "class on a swept tracker");
          sb.fill_write(x, 0);
          sb.model.touch(x.flit.addr[47:6]);
        end
      endcase
      send(x);

      // A request with no tracker moves the decode head on
      send(sb.make(REQ_PREFETCHTGT, random_line(4'h2), 3'd6, "PrefetchTgt behind a swept tracker"));
      wait_until_sent(x, 200);
      wait_complete(x, 300, "swept tracker");
    end

    foreach (held[i]) begin
      sb.release_data(held[i]);
    end
    wait_idle(3000, "writes released after a tracker sweep");
  endtask

  // --------------------------------------------------------------------------
  // Trackers full and credits withheld
  // --------------------------------------------------------------------------

  task automatic test_credits();
    snb_ref_req extra[$];
    int         sent_before;

    set_memory(20, 20, 100, 0);
    start_block();

    // Every write tracker busy, then a full credit's worth of writes
    u_mem.hold_aw = 1;
    for (int i = 0; i < WR_TRACKERS; i++) begin
      send(sb.make_write(random_line(4'h3), 3'd6, "write tracker filler"));
    end
    wait_idle_sent(2000);
    cycles(100);
    for (int i = 0; i < RXREQ_DEPTH; i++) begin
      snb_ref_req r;
      r = sb.make_write(random_line(4'h3), 3'd6, "review row 1: write beyond the trackers");
      extra.push_back(r);
      send(r);
    end
    cycles(200);
    check(u_chi.rxreq_credits == 0, $sformatf("review row 1: %0d RXREQ credits left with all write trackers busy",
                                              u_chi.rxreq_credits));
    foreach (extra[i]) begin
      check(!extra[i].has_dbid, "review row 1: DBID granted with every write tracker busy");
    end
    u_mem.hold_aw = 0;
    wait_idle(3000, "review row 1: writes beyond the trackers");
    expect_full_credits("after write trackers full");

    // Every read tracker busy, then a full credit's worth of reads
    u_mem.hold_ar = 1;
    for (int i = 0; i < RD_TRACKERS + RXREQ_DEPTH; i++) begin
      send(sb.make_read(random_line(4'h3), 3'd6, "review row 1: read with trackers full"));
    end
    cycles(400);
    check(u_chi.rxreq_credits == 0 && u_chi.req_queue.size() == 0,
          $sformatf("review row 1: reads with every read tracker busy: %0d credits, %0d not sent",
                    u_chi.rxreq_credits, u_chi.req_queue.size()));
    u_mem.hold_ar = 0;
    wait_idle(3000, "review row 1: reads beyond the trackers");
    expect_full_credits("after read trackers full");

    // TXDAT credits withheld with every read tracker busy
    u_chi.txdat_withhold = 1;
    for (int i = 0; i < RD_TRACKERS + 40; i++) begin
      send(sb.make_read(random_line(4'h3), 3'd6, "review row 14: read with TXDAT credits withheld"));
    end
    cycles(600);
    sent_before = sb.requests_sent;
    cycles(200);
    check(sb.requests_sent == sent_before && u_chi.req_queue.size() > 0,
          "review row 14: RXREQ did not stall with read trackers full and TXDAT credits withheld");
    u_chi.txdat_withhold = 0;
    wait_idle(4000, "review row 14: reads after TXDAT credits return");
    expect_full_credits("after TXDAT credits return");

    // Few TX credits
    u_chi.txrsp_limit = 1;
    u_chi.txdat_limit = 2;
    send_mix(60, 4'h3, "traffic with few TX credits");
    wait_idle(6000, "traffic with few TX credits");
    u_chi.txrsp_limit = TX_CREDITS_MAX;
    u_chi.txdat_limit = TX_CREDITS_MAX;
  endtask

  task automatic wait_idle_sent(int limit);
    int waited;
    waited = 0;
    while ((u_chi.req_queue.size() > 0 || u_chi.sent_queue.size() > 0) && waited < limit) begin
      @(posedge mesh_clk);
      waited++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Random traffic at low rate on a small set of lines
  // --------------------------------------------------------------------------

  task automatic test_mixed();
    logic [47:0] pool[16];
    int          count;

    count = 1500;
    void'($value$plusargs("count=%d", count));
    mem_clk_sel = 1'b1;
    axi_sel     = 1'b1;
    set_memory(25, 20, 70, 1);
    start_block();
    foreach (pool[i]) begin
      pool[i] = random_line(4'h8);
    end
    for (int i = 0; i < count; i++) begin
      logic [47:0] addr;
      snb_ref_req  r;
      addr = pool[$urandom_range(15)] | 48'($urandom_range(63));
      case ($urandom_range(9))
        0, 1, 2: begin
          r = sb.make_read(addr, 3'($urandom_range(6)), "mixed read");
          r.flit.order = 2'($urandom_range(3));
        end
        3, 4:    r = sb.make_write(addr & ~48'h3F, 3'd6, "mixed full write");
        5, 6:    r = sb.make_ptl(addr, 3'($urandom_range(6)), 1, "mixed partial write");
        7: begin
          r = sb.make_ptl(addr, 3'($urandom_range(5)), 1, "mixed cancelled write");
          r.cancel = 1;
        end
        8:       r = sb.make_cfg_read(12'h000, "mixed window read");
        default: r = sb.make(REQ_PREFETCHTGT, addr, 3'd6, "mixed PrefetchTgt");
      endcase
      if ($urandom_range(7) == 0) begin
        r.reverse_data = 1;
      end
      send(r);
      if ($urandom_range(31) == 0) begin
        cycles($urandom_range(60));
      end
      if (i % 100 == 50) begin
        u_chi.txrsp_limit = 1 + $urandom_range(14);
        u_chi.txdat_limit = 1 + $urandom_range(14);
      end
    end
    wait_idle(20000, "mixed traffic");
  endtask


  initial begin
    void'($value$plusargs("hang_limit=%d", hang_limit));
    case (test_name)
      "workload":     test_workload();
      "write_b63":    test_write_b63();
      "write_hold63": test_write_hold63();
      "reset_mesh":   test_reset_mesh();
      "reset_mem":    test_reset_mem();
      "clock_switch": test_clock_switch();
      "same_line":    test_same_line();
      "errors":       test_errors();
      "link":         test_link();
      "config":       test_config();
      "opcodes":      test_opcodes();
      "credits":      test_credits();
      "mixed":        test_mixed();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(4000, "end of run");
    compare_memory();
    finish_run();
  end

endmodule
