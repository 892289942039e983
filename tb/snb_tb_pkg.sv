// ============================================================================
// snb_tb_pkg.sv
// Scoreboard and request builders of the bench
// ============================================================================

package snb_tb_pkg;

  import snb_pkg::*;
  import snb_ref_pkg::*;

  localparam logic [10:0] HN_ID   = 11'h011;
  localparam logic [10:0] RN_ID   = 11'h3C4;
  localparam logic [10:0] SN_ID_A = 11'h02A;
  localparam logic [10:0] SN_ID_B = 11'h555;

  function automatic logic [47:0] line_addr(logic [3:0] region, int index);
    return {region, 44'h0_1000_0000 + 44'(index) * 44'd64};
  endfunction

  function automatic logic [47:0] random_line(logic [3:0] region);
    return line_addr(region, int'($urandom_range(32'h003F_FFFF)));
  endfunction

  class snb_tb_board;

    bit           verbose;
    dat_flit_t    to_send[$];

    // ==========================================================================
    // Scoreboard state
    // ==========================================================================

    snb_ref_model model;
    snb_ref_req   live[int unsigned];
    snb_ref_req   rsp_owner[int];
    snb_ref_req   dat_owner[int];
    snb_ref_req   dbid_owner[int];
    snb_ref_req   axi_open[$];
    snb_ref_req   ar_by_id[64][$];
    snb_ref_req   aw_by_id[64][$];
    int           r_beats[64];
    snb_ref_req   w_order[$];
    logic [255:0] w_early_data[$];
    logic [31:0]  w_early_strb[$];
    logic [3:0]   w_early_user[$];
    logic         w_early_last[$];

    bit           txn_busy[2048];
    int           txn_next       = 0;
    longint       cycle          = 0;
    int           error_count    = 0;
    string        first_error    = "";
    int           checks         = 0;
    int           requests_sent  = 0;
    int           fresh_owed     = 0;
    longint       last_chi_event = 0;
    bit           stale_abandon  = 0;
    longint       may_fail_until = -1;
    bit           forgotten[int unsigned];

    // Completion cycles for the throughput figures
    longint       read_done_at[$];
    longint       write_done_at[$];

    // Write tracker hold at the ports, by request
    longint       dbid_cycle[int unsigned];
    longint       comp_cycle[int unsigned];

    function void fail(string text);
      error_count++;
      if (first_error == "") begin
        first_error = text;
      end
      if (error_count <= 40) begin
        $display("%0t ERROR: %s", $time, text);
      end
    endfunction

    function void check(bit condition, string text);
      checks++;
      if (!condition) begin
        fail(text);
      end
    endfunction

    function int node_key(logic [10:0] node, logic [11:0] txn);
      return {9'h0, node, txn};
    endfunction

    function logic [11:0] alloc_txn();
      for (int i = 0; i < 2048; i++) begin
        int candidate;
        candidate = (txn_next + i) % 2048;
        if (!txn_busy[candidate]) begin
          txn_busy[candidate] = 1;
          txn_next = (candidate + 1) % 2048;
          return 12'(candidate);
        end
      end
      fail("bench ran out of transaction IDs");
      return 12'h0;
    endfunction

    function void drop_axi_open(snb_ref_req r);
      foreach (axi_open[i]) begin
        if (axi_open[i] == r) begin
          axi_open.delete(i);
          return;
        end
      end
    endfunction

    // ==========================================================================
    // Scoreboard: requests and completion
    // ==========================================================================

    function void on_request(snb_ref_req r);
      upset_on_poison(r);
      model.predict(r);
      if (verbose) begin
        $display("%0t RXREQ %s", $time, r.describe());
      end
      requests_sent++;
      r.sent_cycle = cycle;
      if (cycle <= may_fail_until && r.kind inside {KIND_READ, KIND_WRITE}) begin
        r.may_fail = 1;
      end
      live[r.seq] = r;
      if (r.rsp.size() > 0 || r.fail_rsp.size() > 0) begin
        if (rsp_owner.exists(node_key(r.flit.src_id, r.flit.txn_id))) begin
          fail($sformatf("bench reused TxnID %03h", r.flit.txn_id));
        end
        rsp_owner[node_key(r.flit.src_id, r.flit.txn_id)] = r;
      end
      if (r.dat.size() > 0) begin
        dat_owner[node_key(r.dat[0].value.tgt_id, r.dat[0].value.txn_id)] = r;
      end
      if (r.has_ar || r.has_aw) begin
        axi_open.push_back(r);
      end
      if (r.rsp.size() + r.dat.size() > 0) begin
        fresh_owed++;
      end
      try_complete(r);
    endfunction

    // A single-bit upset in a word that is already poisoned leaves an even,
    // nonzero syndrome, so it is uncorrectable (interface section 5.4). An
    // armed single-bit injection that will land on a poisoned word 0 is
    // handed to the model as a double-bit one. A DataCheck error poisons its
    // word whatever the byte's BE.
    function void upset_on_poison(snb_ref_req r);
      kind_t kind;
      bit    half;
      bit    poisoned;
      kind = classify(r.flit);
      if (kind == KIND_WRITE && !r.cancel && model.cfg_reg[1][1:0] == 2'd1) begin
        r.flits  = (r.flit.size == 3'd6) ? 2 : 1;
        half     = model.first_flit_half(r);
        poisoned = r.wpoison[4*half] || r.wbad_check[32*half +: 8] != '0;
        if (poisoned) begin
          model.cfg_reg[1][1:0] = 2'd2;
        end
      end
      if (kind == KIND_READ && model.cfg_reg[1][3:2] == 2'd1) begin
        half = r.flit.addr[5];
        model.touch(r.flit.addr[47:6]);
        poisoned = model.image_poison[r.flit.addr[47:6]][4*half]
                   && !resp_failed(axi_resp_for({r.flit.addr[47:6], half, 5'b0}));
        if (poisoned) begin
          model.cfg_reg[1][3:2] = 2'd2;
        end
      end
    endfunction

    function void try_complete(snb_ref_req r);
      if (r.complete) begin
        return;
      end
      if (r.stale) begin
        if (!r.axi_pending()) begin
          finish_request(r);
        end
        return;
      end
      if (r.chi_pending()) begin
        return;
      end
      if (r.takes_data() && r.data_flits_sent < r.flits) begin
        return;
      end
      if (r.axi_pending() && !r.failed) begin
        return;
      end
      if (r.rsp.size() + r.dat.size() > 0) begin
        fresh_owed--;
      end
      last_chi_event = cycle;
      if (r.kind == KIND_READ && !r.failed) begin
        read_done_at.push_back(cycle);
      end
      if (r.kind == KIND_WRITE && !r.failed && !r.cancel) begin
        write_done_at.push_back(cycle);
      end
      finish_request(r);
    endfunction

    function void finish_request(snb_ref_req r);
      r.complete   = 1;
      r.done_cycle = cycle;
      if (rsp_owner.exists(node_key(r.flit.src_id, r.flit.txn_id))
          && rsp_owner[node_key(r.flit.src_id, r.flit.txn_id)] == r) begin
        rsp_owner.delete(node_key(r.flit.src_id, r.flit.txn_id));
      end
      if (r.dat.size() > 0 && dat_owner.exists(node_key(r.dat[0].value.tgt_id, r.dat[0].value.txn_id))
          && dat_owner[node_key(r.dat[0].value.tgt_id, r.dat[0].value.txn_id)] == r) begin
        dat_owner.delete(node_key(r.dat[0].value.tgt_id, r.dat[0].value.txn_id));
      end
      if (r.has_dbid && dbid_owner.exists(r.dbid) && dbid_owner[r.dbid] == r) begin
        dbid_owner.delete(r.dbid);
      end
      drop_axi_open(r);
      if (!r.stale) begin
        txn_busy[r.flit.txn_id[10:0]] = 0;
      end
      live.delete(r.seq);
    endfunction

    // A memory reset failed the request: its AXI transfers will never come.
    function void on_fail(snb_ref_req r);
      r.failed = 1;
      if (r.kind == KIND_WRITE && r.has_aw) begin
        forget_write(r);
      end
      if (!r.ar_seen) begin
        r.has_ar = 0;
      end
      if (!r.aw_seen) begin
        r.has_aw = 0;
      end
      if (!r.axi_pending()) begin
        drop_axi_open(r);
      end
    endfunction

    // ==========================================================================
    // Scoreboard: write data sent by the bench
    // ==========================================================================

    function dat_flit_t data_flit(snb_ref_req r, bit half);
      dat_flit_t f;
      f          = '0;
      f.qos      = r.flit.qos;
      f.tgt_id   = r.flit.tgt_id;
      f.src_id   = r.flit.src_id;
      f.txn_id   = 12'(r.dbid);
      f.ccid     = r.flit.addr[5:4];
      f.data_id  = {half, 1'b0};
      if (r.cancel) begin
        f.opcode     = DAT_WRITEDATACANCEL;
        f.data       = {8{32'hCA9C_E11E}};
        f.be         = '0;
        f.data_check = data_check(f.data) ^ r.wbad_check[32*half +: 32];
        return f;
      end
      f.opcode     = DAT_NCBWRDATA;
      f.data       = r.wdata[256*half +: 256];
      f.be         = r.wbe[32*half +: 32];
      f.poison     = r.wpoison[4*half +: 4];
      f.data_check = data_check(f.data) ^ r.wbad_check[32*half +: 32];
      return f;
    endfunction

    function void queue_write_data(snb_ref_req r);
      if (r.flits == 2) begin
        to_send.push_back(data_flit(r, r.reverse_data));
        to_send.push_back(data_flit(r, !r.reverse_data));
      end else begin
        to_send.push_back(data_flit(r, r.flit.addr[5]));
      end
    endfunction

    function void release_data(snb_ref_req r);
      r.hold_data = 0;
      if (r.has_dbid && r.data_flits_sent == 0) begin
        queue_write_data(r);
      end
    endfunction

    function void on_write_data(dat_flit_t f);
      snb_ref_req r;
      if (!dbid_owner.exists(int'(f.txn_id))) begin
        fail($sformatf("bench sent data for DBID %0d, which no request holds", f.txn_id));
        return;
      end
      r = dbid_owner[int'(f.txn_id)];
      r.data_flits_sent++;
      r.t_data = $realtime;
      try_complete(r);
    endfunction

    // ==========================================================================
    // Scoreboard: upsets in the data buffers
    // ==========================================================================

    // A row holds the four 80-bit words of one half of a line, word 0 lowest,
    // and macro m holds bits 64m to 64m+63 of the row.
    function void arm_upsets(snb_ref_req r, int buffer, int row, bit half);
      logic [319:0] flips;
      for (int w = 0; w < 4; w++) begin
        flips[80*w +: 80] = r.upset[4*half + w];
      end
      for (int m = 0; m < 5; m++) begin
        if (flips[64*m +: 64] != '0) begin
          check(!snb_upset_pkg::armed.exists(snb_upset_pkg::key(buffer, m, row)),
                $sformatf("%s: buffer %0d macro %0d row %0d armed twice", r.describe(), buffer, m, row));
          snb_upset_pkg::armed[snb_upset_pkg::key(buffer, m, row)] = flips[64*m +: 64];
          if (verbose) begin
            $display("%0t upset armed in buffer %0d macro %0d row %0d: %h", $time, buffer, m, row, flips[64*m +: 64]);
          end
        end
      end
    endfunction

    // ==========================================================================
    // Scoreboard: TXRSP and TXDAT
    // ==========================================================================

    function void on_response(rsp_flit_t f);
      snb_ref_req  r;
      rsp_expect_t e;
      int          index;
      bit          ok;

      last_chi_event = cycle;
      if (verbose) begin
        $display("%0t TXRSP %s", $time, rsp_text(f));
      end
      if (!rsp_owner.exists(node_key(f.tgt_id, f.txn_id))) begin
        fail($sformatf("unexpected TXRSP flit %s", rsp_text(f)));
        return;
      end
      r     = rsp_owner[node_key(f.tgt_id, f.txn_id)];
      index = r.rsp_seen;
      ok    = 0;
      if (index < r.rsp_total()) begin
        e  = r.failed ? r.fail_rsp[index] : r.rsp[index];
        ok = rsp_matches(e, f);
      end
      if (!ok && r.may_fail && !r.failed && index < r.fail_rsp.size() && rsp_matches(r.fail_rsp[index], f)) begin
        on_fail(r);
        ok = 1;
      end
      checks++;
      if (!ok) begin
        fail($sformatf("TXRSP for %s: got %s, expected %s", r.describe(), rsp_text(f),
                       index < r.rsp_total() ? rsp_text(r.failed ? r.fail_rsp[index].value : r.rsp[index].value)
                                             : "no further response"));
        // A wrong field in a response of the expected opcode is reported
        // once, and the response still counts, so that no stall follows
        if (index >= r.rsp_total() || f.opcode != e.value.opcode) begin
          return;
        end
      end
      r.rsp_seen++;

      if (f.opcode == RSP_DBIDRESP || f.opcode == RSP_COMPDBIDRESP) begin
        if (dbid_owner.exists(int'(f.dbid))) begin
          fail($sformatf("DBID %0d granted to %s while %s still holds it", f.dbid, r.describe(),
                         dbid_owner[int'(f.dbid)].describe()));
        end
        dbid_owner[int'(f.dbid)] = r;
        dbid_cycle[r.seq] = cycle;
        r.t_dbid   = $realtime;
        r.dbid     = int'(f.dbid);
        r.has_dbid = 1;
        if (r.kind == KIND_WRITE && !r.cancel) begin
          for (int half = 0; half < 2; half++) begin
            if (r.flits == 2 || r.flit.addr[5] == half[0]) begin
              arm_upsets(r, 0, {r.dbid[4:0], half[0]}, half[0]);
            end
          end
        end
        if (!r.hold_data) begin
          queue_write_data(r);
        end
      end

      if (f.opcode == RSP_COMP && r.takes_data()) begin
        comp_cycle[r.seq] = cycle;
        r.t_comp = $realtime;
        check(r.data_flits_sent == r.flits,
              $sformatf("Comp for %s after %0d of %0d data flits", r.describe(), r.data_flits_sent, r.flits));
        if (r.kind == KIND_WRITE && !r.cancel && !r.failed) begin
          check(r.b_done && !r.b_dropped, $sformatf("Comp for %s before its B response", r.describe()));
        end
        if (r.kind == KIND_CFG_WRITE) begin
          model.cfg_write_done(r);
        end
      end
      try_complete(r);
    endfunction

    function void on_read_data(dat_flit_t f);
      snb_ref_req  r;
      dat_expect_t e;
      int          index;
      bit          ok;

      last_chi_event = cycle;
      if (verbose) begin
        $display("%0t TXDAT %s", $time, dat_text(f));
      end
      if (!dat_owner.exists(node_key(f.tgt_id, f.txn_id))) begin
        fail($sformatf("unexpected TXDAT flit %s", dat_text(f)));
        return;
      end
      r     = dat_owner[node_key(f.tgt_id, f.txn_id)];
      check(f.data_check == data_check(f.data),
            $sformatf("TXDAT DataCheck %h does not match data %h for %s", f.data_check, f.data, r.describe()));
      index = r.dat_seen;
      ok    = 0;
      if (index < r.dat_total()) begin
        e  = r.failed ? r.fail_dat[index] : (r.use_alt ? r.alt_dat[index] : r.dat[index]);
        ok = dat_matches(e, f);
      end
      if (!ok && r.may_fail && !r.failed && index < r.fail_dat.size() && dat_matches(r.fail_dat[index], f)) begin
        on_fail(r);
        ok = 1;
      end
      if (!ok && !r.failed && !r.use_alt && index == 0 && r.alt_dat.size() > 0 && dat_matches(r.alt_dat[0], f)) begin
        r.use_alt = 1;
        ok        = 1;
      end
      checks++;
      if (!ok) begin
        if (index < r.dat_total()) begin
          fail($sformatf("TXDAT flit %0d for %s: got %s,%s", index, r.describe(), dat_text(f), dat_diff(e, f)));
        end else begin
          fail($sformatf("TXDAT flit %0d for %s: no further flit expected, got %s", index, r.describe(),
                         dat_text(f)));
        end
        if (index >= r.dat_total() || f.opcode != e.value.opcode || f.data_id != e.value.data_id) begin
          return;
        end
      end
      r.dat_seen++;
      r.dat_got.push_back(f);

      if (r.kind == KIND_READ && !r.failed) begin
        if (!(r.ar_seen && r.r_done && !r.r_dropped)) begin
          swap_twin_read(r);
        end
        check(r.ar_seen && r.r_done && !r.r_dropped,
              $sformatf("CompData for %s before the last R beat of its AR", r.describe()));
      end
      if (r.kind == KIND_ATOMIC_LOAD) begin
        check(r.rsp_seen > 0 && r.data_flits_sent == r.flits,
              $sformatf("atomic CompData for %s before its DBIDResp and data", r.describe()));
      end
      try_complete(r);
    endfunction

    // Reads to one line are not ordered, and an AR is matched to the oldest
    // open read with the same fields, so two reads with equal ARs may have
    // been matched the other way round. The CompData shows which one the
    // block served, and the two swap their AXI progress.
    function void swap_twin_read(snb_ref_req r);
      foreach (live[seq]) begin
        snb_ref_req c;
        c = live[seq];
        if (c != r && c.kind == KIND_READ && !c.stale && !c.failed && c.dat_seen == 0 && c.line == r.line
            && c.ar == r.ar && c.ar_seen && c.r_done && !c.r_dropped) begin
          bit ar_seen;
          bit r_done;
          foreach (ar_by_id[id]) begin
            foreach (ar_by_id[id][k]) begin
              if (ar_by_id[id][k] == r) begin
                ar_by_id[id][k] = c;
              end else if (ar_by_id[id][k] == c) begin
                ar_by_id[id][k] = r;
              end
            end
          end
          ar_seen   = r.ar_seen;
          r_done    = r.r_done;
          r.ar_seen = c.ar_seen;
          r.r_done  = c.r_done;
          c.ar_seen = ar_seen;
          c.r_done  = r_done;
          drop_axi_open(c);
          foreach (axi_open[k]) begin
            if (axi_open[k] == r) begin
              axi_open[k] = c;
            end
          end
          if (verbose) begin
            $display("%0t AR of %s taken as that of %s", $time, c.describe(), r.describe());
          end
          return;
        end
      end
    endfunction

    // ==========================================================================
    // Scoreboard: AXI transfers
    // ==========================================================================

    function int stale_outstanding();
      int count;
      count = 0;
      foreach (axi_open[i]) begin
        if (axi_open[i].stale && ((axi_open[i].ar_seen && !axi_open[i].r_done)
                                  || (axi_open[i].aw_seen && !axi_open[i].b_done))) begin
          count++;
        end
      end
      return count;
    endfunction

    // The first new transfer after a mesh reset proves that every stale
    // request that had not been presented was discarded.
    function void fresh_transfer(string what);
      if (!stale_abandon) begin
        return;
      end
      check(stale_outstanding() == 0,
            $sformatf("review row 5: %s issued while %0d stale transfers are still outstanding", what,
                      stale_outstanding()));
      stale_abandon = 0;
      for (int i = axi_open.size() - 1; i >= 0; i--) begin
        snb_ref_req r;
        r = axi_open[i];
        if (r.stale) begin
          if (r.has_ar && !r.ar_seen) begin
            r.has_ar = 0;
          end
          if (r.has_aw && !r.aw_seen) begin
            r.has_aw = 0;
          end
          try_complete(r);
        end
      end
    endfunction

    function void on_ar(int id, axi_addr_t a);
      snb_ref_req r;
      snb_ref_req blocker;
      if (verbose) begin
        $display("%0t AR id=%0d %s", $time, id, axi_text(a));
      end
      r       = null;
      blocker = null;
      check(ar_by_id[id].size() == 0, $sformatf("ARID %0d reused while outstanding", id));
      // Reads of one line are not ordered, so the oldest read whose fields
      // all match is taken, and failing that the oldest at the same address.
      foreach (axi_open[i]) begin
        snb_ref_req c;
        c = axi_open[i];
        if (c.line != a.addr[47:6]) begin
          continue;
        end
        if (c.has_ar && !c.ar_seen && c.ar == a) begin
          r = c;
          break;
        end
        if (c.has_aw && !c.b_done) begin
          blocker = c;
        end
      end
      if (r == null) begin
        blocker = null;
        foreach (axi_open[i]) begin
          snb_ref_req c;
          c = axi_open[i];
          if (c.line != a.addr[47:6]) begin
            continue;
          end
          if (c.has_ar && !c.ar_seen && c.ar.addr == a.addr && c.ar.len == a.len) begin
            r = c;
            break;
          end
          if (c.has_aw && !c.b_done) begin
            blocker = c;
          end
        end
      end
      checks++;
      if (r == null) begin
        fail($sformatf("unexpected AR id=%0d %s", id, axi_text(a)));
        return;
      end
      check(r.ar == a, $sformatf("AR for %s: got %s, expected %s", r.describe(), axi_text(a), axi_text(r.ar)));
      if (blocker != null) begin
        fail($sformatf("AR for %s issued before the B of older write %s to its line", r.describe(),
                       blocker.describe()));
      end
      if (!r.stale) begin
        fresh_transfer("AR");
      end
      r.ar_seen = 1;
      for (int half = 0; half < 2; half++) begin
        if (a.len == 8'd1 || r.flit.addr[5] == half[0]) begin
          arm_upsets(r, 1, {id[5:0], half[0]}, half[0]);
        end
      end
      r_beats[id] = 0;
      ar_by_id[id].push_back(r);
    endfunction

    function void on_aw(int id, axi_addr_t a);
      snb_ref_req r;
      snb_ref_req blocker;
      if (verbose) begin
        $display("%0t AW id=%0d %s", $time, id, axi_text(a));
      end
      r       = null;
      blocker = null;
      check(aw_by_id[id].size() == 0, $sformatf("AWID %0d reused while outstanding", id));
      foreach (axi_open[i]) begin
        snb_ref_req c;
        c = axi_open[i];
        if (c.line != a.addr[47:6]) begin
          continue;
        end
        if (c.has_aw && !c.aw_seen) begin
          r = c;
          break;
        end
        if (c.axi_pending() && blocker == null) begin
          blocker = c;
        end
      end
      checks++;
      if (r == null) begin
        fail($sformatf("unexpected AW id=%0d %s", id, axi_text(a)));
        return;
      end
      if (r.aw != a) begin
        fail($sformatf("AW for %s: got %s, expected %s (oldest open write to the line)", r.describe(), axi_text(a),
                       axi_text(r.aw)));
      end
      if (r.has_dbid) begin
        check(id == {1'b0, 5'(r.dbid)}, $sformatf("AWID %0d for %s, expected {0, DBID}", id, r.describe()));
      end
      if (blocker != null) begin
        fail($sformatf("AW for %s issued while older %s to its line is still open on AXI", r.describe(),
                       blocker.describe()));
      end
      if (!r.stale) begin
        fresh_transfer("AW");
      end
      r.aw_seen = 1;
      r.t_aw    = $realtime;
      aw_by_id[id].push_back(r);
      w_order.push_back(r);
      match_w();
    endfunction

    function void match_w();
      while (w_early_data.size() > 0 && w_order.size() > 0) begin
        snb_ref_req   r;
        w_beat_t      e;
        logic [255:0] data;
        logic [31:0]  strb;
        logic [3:0]   user;
        logic         last;
        int           k;
        r    = w_order[0];
        k    = r.w_beats_seen;
        data = w_early_data.pop_front();
        strb = w_early_strb.pop_front();
        user = w_early_user.pop_front();
        last = w_early_last.pop_front();
        checks++;
        if (k >= r.w.size()) begin
          fail($sformatf("extra W beat for %s", r.describe()));
        end else begin
          e = r.w[k];
          if (strb != e.strb || ((data ^ e.data) & e.data_care) != '0 || user != e.user || last != e.last) begin
            fail($sformatf("W beat %0d for %s: data %h strb %h user %b last %0d, expected data %h strb %h user %b last %0d",
                           k, r.describe(), data, strb, user, last, e.data, e.strb, e.user, e.last));
          end
        end
        r.w_beats_seen++;
        if (r.w_beats_seen >= r.w.size()) begin
          void'(w_order.pop_front());
        end
      end
    endfunction

    function void on_w(logic [255:0] data, logic [31:0] strb, logic [3:0] user, logic last);
      if (verbose) begin
        $display("%0t W data=%h.. strb=%h user=%b last=%0d", $time, data[255:224], strb, user, last);
      end
      w_early_data.push_back(data);
      w_early_strb.push_back(strb);
      w_early_user.push_back(user);
      w_early_last.push_back(last);
      match_w();
    endfunction

    function void on_r(int id, logic last);
      snb_ref_req r;
      if (verbose) begin
        $display("%0t R id=%0d last=%0d", $time, id, last);
      end
      if (ar_by_id[id].size() == 0) begin
        fail($sformatf("R beat with RID %0d, which has no AR outstanding", id));
        return;
      end
      r = ar_by_id[id][0];
      r_beats[id]++;
      if (last) begin
        check(r_beats[id] == int'(r.ar.len) + 1, $sformatf("RLAST after %0d beats for %s", r_beats[id], r.describe()));
        void'(ar_by_id[id].pop_front());
        r.r_done = 1;
        if (!r.axi_pending()) begin
          drop_axi_open(r);
        end
        try_complete(r);
      end
    endfunction

    function void on_b(int id);
      snb_ref_req r;
      if (verbose) begin
        $display("%0t B id=%0d", $time, id);
      end
      if (aw_by_id[id].size() == 0) begin
        fail($sformatf("B with BID %0d, which has no AW outstanding", id));
        return;
      end
      r = aw_by_id[id].pop_front();
      check(r.w_beats_seen == r.w.size(), $sformatf("B for %s before its W beats", r.describe()));
      r.b_done = 1;
      r.t_b    = $realtime;
      if (!r.axi_pending()) begin
        drop_axi_open(r);
      end
      try_complete(r);
    endfunction

    // ==========================================================================
    // Scoreboard: resets
    // ==========================================================================

    function void forget_write(snb_ref_req r);
      if (forgotten.exists(r.seq)) begin
        return;
      end
      forgotten[r.seq] = 1;
      model.forget_bytes(r.line, r.wbe);
      foreach (live[seq]) begin
        snb_ref_req c;
        c = live[seq];
        if (c.kind == KIND_READ && c.line == r.line && c.seq > r.seq) begin
          foreach (c.dat[k]) begin
            c.dat[k].care.data = '0;
          end
        end
      end
    endfunction

    // Completion removes entries from live, so the requests are gathered first.
    function void complete_all();
      snb_ref_req open_requests[$];
      foreach (live[seq]) begin
        open_requests.push_back(live[seq]);
      end
      foreach (open_requests[i]) begin
        try_complete(open_requests[i]);
      end
    endfunction

    function void mesh_reset_event();
      foreach (live[seq]) begin
        snb_ref_req r;
        r = live[seq];
        if (!r.stale && r.kind == KIND_WRITE && r.has_aw && !r.aw_seen) begin
          forget_write(r);
        end
        r.stale = 1;
      end
      rsp_owner.delete();
      dat_owner.delete();
      dbid_owner.delete();
      foreach (txn_busy[i]) begin
        txn_busy[i] = 0;
      end
      fresh_owed    = 0;
      stale_abandon = 1;
      model.reset_config();
      complete_all();
    endfunction

    function void mem_reset_event();
      foreach (live[seq]) begin
        snb_ref_req r;
        r = live[seq];
        if (r.kind inside {KIND_READ, KIND_WRITE} && !r.stale) begin
          r.may_fail = 1;
          if (r.kind == KIND_WRITE && r.has_aw && !r.b_done) begin
            forget_write(r);
          end
        end
        if (r.ar_seen && !r.r_done) begin
          r.r_done    = 1;
          r.r_dropped = 1;
        end
        if (r.aw_seen && !r.b_done) begin
          r.b_done    = 1;
          r.b_dropped = 1;
        end
      end
      foreach (ar_by_id[i]) begin
        ar_by_id[i].delete();
        aw_by_id[i].delete();
      end
      w_order.delete();
      w_early_data.delete();
      w_early_strb.delete();
      w_early_user.delete();
      w_early_last.delete();
      for (int i = axi_open.size() - 1; i >= 0; i--) begin
        if (!axi_open[i].axi_pending()) begin
          axi_open.delete(i);
        end
      end
      may_fail_until = cycle + 8;
      complete_all();
    endfunction

    // ==========================================================================
    // Request builders
    // ==========================================================================


    function snb_ref_req make(logic [6:0] opcode, logic [47:0] addr, logic [2:0] size, string label);
      snb_ref_req r;
      r                    = new();
      r.label              = label;
      r.flit.qos           = 4'($urandom_range(15));
      r.flit.tgt_id        = $urandom_range(1) ? SN_ID_A : SN_ID_B;
      r.flit.src_id        = HN_ID;
      r.flit.txn_id        = alloc_txn();
      r.flit.opcode        = opcode;
      r.flit.size          = size;
      r.flit.addr          = addr;
      r.flit.ns            = 1'($urandom_range(1));
      r.flit.trace_tag     = 1'($urandom_range(1));
      r.flit.mem_attr      = $urandom_range(1) ? 4'b1101 : 4'b0001;
      if (opcode == REQ_READNOSNP || opcode == REQ_READNOSNPSEP) begin
        r.flit.return_nid    = $urandom_range(1) ? RN_ID : HN_ID;
        r.flit.return_txn_id = {1'b1, r.flit.txn_id[10:0]};
      end
      return r;
    endfunction

    function snb_ref_req make_read(logic [47:0] addr, logic [2:0] size, string label);
      return make(REQ_READNOSNP, addr, size, label);
    endfunction

    function void fill_write(snb_ref_req r, bit random_be);
      logic [63:0] span;
      span = size_bytes_mask(r.flit.addr, r.flit.size);
      for (int w = 0; w < 16; w++) begin
        r.wdata[32*w +: 32] = $urandom;
      end
      r.wbe = span;
      if (random_be) begin
        r.wbe = span & {$urandom, $urandom};
        if (r.wbe == '0) begin
          r.wbe = span;
        end
      end
    endfunction

    function snb_ref_req make_write(logic [47:0] addr, logic [2:0] size, string label);
      snb_ref_req r;
      r = make((size == 3'd6) ? REQ_WRITENOSNPFULL : REQ_WRITENOSNPPTL, addr, size, label);
      fill_write(r, 0);
      return r;
    endfunction

    function snb_ref_req make_ptl(logic [47:0] addr, logic [2:0] size, bit random_be, string label);
      snb_ref_req r;
      r = make(REQ_WRITENOSNPPTL, addr, size, label);
      fill_write(r, random_be);
      return r;
    endfunction

    function real steady_cycles_per_line(longint times[$]);
      int first;
      int last;
      if (times.size() < 20) begin
        fail($sformatf("only %0d completions to measure", times.size()));
        return 0.0;
      end
      first = times.size() / 5;
      last  = times.size() - times.size() / 5 - 1;
      return real'(times[last] - times[first]) / real'(last - first);
    endfunction

    function snb_ref_req make_cfg_read(logic [11:0] offset, string label);
      snb_ref_req r;
      r = make_read({CFG_WINDOW_PAGE, offset}, 3'd5, label);
      r.flit.mem_attr = 4'b0010;
      return r;
    endfunction

    function snb_ref_req make_cfg_write(logic [11:0] offset, logic [63:0] value, logic [7:0] be,
                                                  string label);
      snb_ref_req r;
      r = make(REQ_WRITENOSNPPTL, {CFG_WINDOW_PAGE, offset}, 3'd3, label);
      r.flit.mem_attr = 4'b0010;
      r.wdata = '0;
      r.wbe   = '0;
      r.wdata[8*offset[5:0] +: 64] = value;
      r.wbe[offset[5:0] +: 8]      = be;
      return r;
    endfunction

    function void report_open(string what);
      int shown;
      shown = 0;
      fail($sformatf("%s: %0d requests still open", what, live.size()));
      foreach (live[seq]) begin
        snb_ref_req r;
        r = live[seq];
        if (shown < 6) begin
          $display("    open %s kind=%s rsp %0d/%0d dat %0d/%0d data %0d/%0d ar=%0d r=%0d aw=%0d b=%0d stale=%0d failed=%0d age=%0d",
                   r.describe(), r.kind.name(), r.rsp_seen, r.rsp_total(), r.dat_seen, r.dat_total(),
                   r.data_flits_sent, r.flits, r.ar_seen, r.r_done, r.aw_seen, r.b_done, r.stale, r.failed,
                   cycle - r.sent_cycle);
        end
        shown++;
      end
    endfunction

    function longint oldest_fresh_age();
      foreach (live[seq]) begin
        if (!live[seq].stale && live[seq].chi_pending()) begin
          return cycle - live[seq].sent_cycle;
        end
      end
      return 0;
    endfunction


    function new();
      model   = new();
      verbose = 0;
      foreach (txn_busy[i]) begin
        txn_busy[i] = 0;
      end
    endfunction

  endclass

endpackage
