// ============================================================================
// snb_tb_chi.sv
// CHI link agent for the mesh side of the bench
// ============================================================================

module snb_tb_chi
  import snb_pkg::*;
  import snb_ref_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  output logic                    rx_linkactivereq,
  input  logic                    rx_linkactiveack,
  input  logic                    tx_linkactivereq,
  output logic                    tx_linkactiveack,
  output logic                    rx_sactive,
  input  logic                    tx_sactive,

  output logic                    rxreq_flitpend,
  output logic                    rxreq_flitv,
  output logic [REQ_FLIT_W-1:0]   rxreq_flit,
  input  logic                    rxreq_lcrdv,

  output logic                    rxdat_flitpend,
  output logic                    rxdat_flitv,
  output logic [DAT_FLIT_W-1:0]   rxdat_flit,
  input  logic                    rxdat_lcrdv,

  input  logic                    txrsp_flitpend,
  input  logic                    txrsp_flitv,
  input  logic [RSP_FLIT_W-1:0]   txrsp_flit,
  output logic                    txrsp_lcrdv,

  input  logic                    txdat_flitpend,
  input  logic                    txdat_flitv,
  input  logic [DAT_FLIT_W-1:0]   txdat_flit,
  output logic                    txdat_lcrdv
);

  // ==========================================================================
  // Settings and queues used by the tests
  // ==========================================================================

  bit          link_enable     = 0;
  bit          req_pause       = 0;
  bit          deact_protocol  = 0;
  int          txrsp_limit     = TX_CREDITS_MAX;
  int          txdat_limit     = TX_CREDITS_MAX;
  bit          txdat_withhold  = 0;
  bit          txrsp_withhold  = 0;
  int          tx_ack_delay    = 2;

  snb_ref_req  req_queue[$];
  dat_flit_t   dat_queue[$];
  snb_ref_req  sent_queue[$];

  // Data flits at set spacings, ahead of dat_queue
  // Flit k leaves timed_gap[k] cycles after the timed flit before it, and
  // timed_cycle records the cycle each one was driven.
  dat_flit_t   timed_queue[$];
  int          timed_gap[$];
  longint      timed_cycle[$];
  longint      timed_since     = 0;

  int          rxreq_credits   = 0;
  int          rxdat_credits   = 0;
  int          rxreq_peak      = 0;
  int          txrsp_held      = 0;
  int          txdat_held      = 0;
  int          deact_cycles    = 0;
  int          tx_ack_wait     = 0;
  int          fail_count      = 0;
  string       fail_text       = "";
  longint      cycle           = 0;
  longint      rxreq_starved   = 0;
  longint      rxdat_starved   = 0;

  function automatic void note_fail(string text);
    fail_count++;
    if (fail_text == "") begin
      fail_text = text;
    end
    $display("%0t ERROR: chi link: %s", $time, text);
  endfunction

  function automatic bit rx_run();
    return rx_linkactivereq && rx_linkactiveack;
  endfunction

  function automatic bit tx_run();
    return tx_linkactivereq && tx_linkactiveack;
  endfunction

  function automatic bit rx_stopped();
    return !rx_linkactivereq && !rx_linkactiveack;
  endfunction

  function automatic bit tx_stopped();
    return !tx_linkactivereq && !tx_linkactiveack;
  endfunction

  // ==========================================================================
  // RX link: the bench transmits requests and write data
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_linkactivereq <= 1'b0;
      rx_sactive       <= 1'b0;
      rxreq_flitpend   <= 1'b0;
      rxreq_flitv      <= 1'b0;
      rxreq_flit       <= '0;
      rxdat_flitpend   <= 1'b0;
      rxdat_flitv      <= 1'b0;
      rxdat_flit       <= '0;
      rxreq_credits    = 0;
      rxdat_credits    = 0;
      deact_cycles     = 0;
      req_queue.delete();
      dat_queue.delete();
      sent_queue.delete();
      timed_queue.delete();
      timed_gap.delete();
    end else begin
      cycle++;

      // Credits from the block
      if (rxreq_lcrdv) begin
        if (!rx_linkactiveack) begin
          note_fail("RXREQ credit granted while LINKACTIVEACK is low");
        end else if (!rx_linkactivereq && deact_cycles > 4) begin
          note_fail("RXREQ credit granted in DEACTIVATE");
        end
        rxreq_credits++;
        if (rxreq_credits > rxreq_peak) begin
          rxreq_peak = rxreq_credits;
        end
        if (rxreq_credits > RXREQ_DEPTH) begin
          note_fail($sformatf("review row 1: %0d RXREQ credits held, buffer has %0d entries", rxreq_credits,
                              RXREQ_DEPTH));
        end
      end
      if (rxdat_lcrdv) begin
        if (!rx_linkactiveack) begin
          note_fail("RXDAT credit granted while LINKACTIVEACK is low");
        end else if (!rx_linkactivereq && deact_cycles > 4) begin
          note_fail("RXDAT credit granted in DEACTIVATE");
        end
        rxdat_credits++;
        if (rxdat_credits > RXDAT_CREDITS) begin
          note_fail($sformatf("%0d RXDAT credits held, at most %0d", rxdat_credits, RXDAT_CREDITS));
        end
      end
      if (rx_stopped() && (rxreq_credits != 0 || rxdat_credits != 0)) begin
        note_fail($sformatf("RX link in STOP with %0d RXREQ and %0d RXDAT credits outstanding", rxreq_credits,
                            rxdat_credits));
        rxreq_credits = 0;
        rxdat_credits = 0;
      end

      // Link state request
      rx_linkactivereq <= link_enable;
      rx_sactive       <= link_enable || rx_linkactiveack;
      deact_cycles      = (!rx_linkactivereq && rx_linkactiveack) ? deact_cycles + 1 : 0;

      // Flits: protocol flits in RUN, credit returns in DEACTIVATE
      rxreq_flitv <= 1'b0;
      rxdat_flitv <= 1'b0;
      if (rx_run()) begin
        if (req_queue.size() > 0 && rxreq_credits > 0 && !req_pause) begin
          snb_ref_req handle;
          handle = req_queue.pop_front();
          rxreq_flitv <= 1'b1;
          rxreq_flit  <= handle.flit;
          rxreq_credits--;
          sent_queue.push_back(handle);
        end else if (req_queue.size() > 0 && !req_pause) begin
          rxreq_starved++;
        end
        timed_since++;
        if (timed_queue.size() > 0 && timed_since >= longint'(timed_gap[0]) && rxdat_credits > 0) begin
          rxdat_flitv <= 1'b1;
          rxdat_flit  <= timed_queue.pop_front();
          rxdat_credits--;
          void'(timed_gap.pop_front());
          timed_cycle.push_back(cycle);
          timed_since = 0;
        end else if (dat_queue.size() > 0 && rxdat_credits > 0) begin
          rxdat_flitv <= 1'b1;
          rxdat_flit  <= dat_queue.pop_front();
          rxdat_credits--;
        end else if (dat_queue.size() > 0) begin
          rxdat_starved++;
        end
      end else if (!rx_linkactivereq && rx_linkactiveack) begin
        if (rxreq_credits > 0 && deact_protocol && req_queue.size() > 0) begin
          snb_ref_req handle;
          handle = req_queue.pop_front();
          rxreq_flitv <= 1'b1;
          rxreq_flit  <= handle.flit;
          rxreq_credits--;
          sent_queue.push_back(handle);
        end else if (rxreq_credits > 0) begin
          rxreq_flitv <= 1'b1;
          rxreq_flit  <= '0;
          rxreq_credits--;
        end
        if (rxdat_credits > 0 && deact_protocol && dat_queue.size() > 0) begin
          rxdat_flitv <= 1'b1;
          rxdat_flit  <= dat_queue.pop_front();
          rxdat_credits--;
        end else if (rxdat_credits > 0) begin
          rxdat_flitv <= 1'b1;
          rxdat_flit  <= '0;
          rxdat_credits--;
        end
      end
      rxreq_flitpend <= link_enable || rx_linkactiveack;
      rxdat_flitpend <= link_enable || rx_linkactiveack;
    end
  end

  // ==========================================================================
  // TX link: the bench receives responses and read data
  // ==========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_linkactiveack <= 1'b0;
      txrsp_lcrdv      <= 1'b0;
      txdat_lcrdv      <= 1'b0;
      txrsp_held       = 0;
      txdat_held       = 0;
      tx_ack_wait      = 0;
    end else begin

      // Flits from the block use up a credit
      if (txrsp_flitv) begin
        if (!tx_linkactiveack) begin
          note_fail("TXRSP flit sent outside RUN and DEACTIVATE");
        end
        if (txrsp_held == 0) begin
          note_fail("TXRSP flit sent without a credit");
        end else begin
          txrsp_held--;
        end
      end
      if (txdat_flitv) begin
        if (!tx_linkactiveack) begin
          note_fail("TXDAT flit sent outside RUN and DEACTIVATE");
        end
        if (txdat_held == 0) begin
          note_fail("TXDAT flit sent without a credit");
        end else begin
          txdat_held--;
        end
      end

      // Acknowledge follows the request, and falls once every credit is back
      if (tx_linkactivereq && !tx_linkactiveack) begin
        tx_ack_wait++;
        if (tx_ack_wait >= tx_ack_delay) begin
          tx_linkactiveack <= 1'b1;
          tx_ack_wait       = 0;
        end
      end else if (!tx_linkactivereq && tx_linkactiveack) begin
        if (txrsp_held == 0 && txdat_held == 0 && !txrsp_lcrdv && !txdat_lcrdv) begin
          tx_linkactiveack <= 1'b0;
        end
      end

      // Credits are granted in RUN only
      txrsp_lcrdv <= 1'b0;
      txdat_lcrdv <= 1'b0;
      if (tx_run()) begin
        if (txrsp_held < txrsp_limit && !txrsp_withhold) begin
          txrsp_lcrdv <= 1'b1;
          txrsp_held++;
        end
        if (txdat_held < txdat_limit && !txdat_withhold) begin
          txdat_lcrdv <= 1'b1;
          txdat_held++;
        end
      end
    end
  end

endmodule
