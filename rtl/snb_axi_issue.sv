// ============================================================================
// snb_axi_issue.sv
// AR, AW and W issue, R and B capture
// ============================================================================

module snb_axi_issue
  import snb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                run,
  input  logic                clear,
  output logic                stale_wbeats,
  input  logic                reqf_valid,
  input  reqf_entry_t         reqf_entry,
  output logic                reqf_pop,
  output logic                wb_rd_en,
  output logic [5:0]          wb_rd_row,
  input  logic [DATA_W-1:0]   wb_rd_data,
  input  logic [BE_W-1:0]     wb_rd_strb,
  input  logic [3:0]          wb_rd_poison,
  input  logic                wb_rd_ue,
  input  logic                wb_rd_ce,
  output logic                rb_wr_en,
  output logic [6:0]          rb_wr_row,
  output logic [DATA_W-1:0]   rb_wr_data,
  output logic [3:0]          rb_wr_poison,
  output logic [1:0]          rb_wr_inject,
  output logic                rc_push,
  output logic [5:0]          rc_push_id,
  output logic [1:0]          rc_push_resp,
  output logic                wc_push,
  output logic [4:0]          wc_push_id,
  output logic [1:0]          wc_push_resp,
  output logic [1:0]          wc_push_wbuf_ue_beats,
  output logic [AXI_ID_W-1:0] axi_arid,
  output logic [ADDR_W-1:0]   axi_araddr,
  output logic [7:0]          axi_arlen,
  output logic [2:0]          axi_arsize,
  output logic [1:0]          axi_arburst,
  output logic                axi_arlock,
  output logic [3:0]          axi_arcache,
  output logic [2:0]          axi_arprot,
  output logic [3:0]          axi_arqos,
  output logic                axi_arvalid,
  input  logic                axi_arready,
  input  logic [AXI_ID_W-1:0] axi_rid,
  input  logic [DATA_W-1:0]   axi_rdata,
  input  logic [1:0]          axi_rresp,
  input  logic                axi_rlast,
  input  logic [3:0]          axi_ruser,
  input  logic                axi_rvalid,
  output logic                axi_rready,
  output logic [AXI_ID_W-1:0] axi_awid,
  output logic [ADDR_W-1:0]   axi_awaddr,
  output logic [7:0]          axi_awlen,
  output logic [2:0]          axi_awsize,
  output logic [1:0]          axi_awburst,
  output logic                axi_awlock,
  output logic [3:0]          axi_awcache,
  output logic [2:0]          axi_awprot,
  output logic [3:0]          axi_awqos,
  output logic                axi_awvalid,
  input  logic                axi_awready,
  output logic [DATA_W-1:0]   axi_wdata,
  output logic [BE_W-1:0]     axi_wstrb,
  output logic [3:0]          axi_wuser,
  output logic                axi_wlast,
  output logic                axi_wvalid,
  input  logic                axi_wready,
  input  logic [AXI_ID_W-1:0] axi_bid,
  input  logic [1:0]          axi_bresp,
  input  logic                axi_bvalid,
  output logic                axi_bready
);

  localparam int TAG_W    = 20;
  localparam int ADDR_CH  = AXI_ID_W + ADDR_W + 8 + 3 + 2 + 1 + 4 + 3 + 4;
  localparam int W_CH     = DATA_W + BE_W + 4 + 1;
  localparam int W_JOBS   = 4;
  localparam int W_SLOTS  = 4;

  // ==========================================================================
  // Handshake outputs held low by the reset itself
  // ==========================================================================
  // rst_n asserts at once with the reset pin, but the clock mux stops
  // mem_clk through a reset, so a register with a synchronous reset may
  // never see an edge before the reset ends and would show its power-up
  // value. The five handshake outputs are therefore gated with rst_n. It
  // releases on a mem_clk edge at which the registers behind it are still
  // in reset, so the gate never passes a power-up value.
  logic ar_valid_q;
  logic aw_valid_q;
  logic w_valid_q;
  logic rready_q;
  logic bready_q;

  assign axi_arvalid = ar_valid_q && rst_n;
  assign axi_awvalid = aw_valid_q && rst_n;
  assign axi_wvalid  = w_valid_q && rst_n;
  assign axi_rready  = rready_q && rst_n;
  assign axi_bready  = bready_q && rst_n;

  // ==========================================================================
  // Pin registers for R and B, ready held high out of reset
  // ==========================================================================
  logic                r_valid;
  logic [AXI_ID_W-1:0] r_id;
  logic [DATA_W-1:0]   r_data;
  logic [1:0]          r_resp;
  logic                r_last;
  logic [3:0]          r_user;
  logic                b_valid;
  logic [AXI_ID_W-1:0] b_id;
  logic [1:0]          b_resp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      bready_q <= 1'b0;
      r_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      rready_q <= 1'b1;
      bready_q <= 1'b1;
      r_valid <= axi_rvalid && rready_q;
      b_valid <= axi_bvalid && bready_q;
    end
  end

  always_ff @(posedge clk) begin
    r_id <= axi_rid;
    r_data <= axi_rdata;
    r_resp <= axi_rresp;
    r_last <= axi_rlast;
    r_user <= axi_ruser;
    b_id <= axi_bid;
    b_resp <= axi_bresp;
  end

  // ==========================================================================
  // Head stages: H0 takes the FIFO head, H1 issues
  // ==========================================================================
  logic              h0_valid;
  reqf_entry_t       h0;
  logic [TAG_W-1:0]  h0_tag;
  logic              h1_valid;
  reqf_entry_t       h1;
  logic [TAG_W-1:0]  h1_tag;
  logic              h1_match;
  logic              h1_issue;
  logic              h0_move;
  logic              issue_read;
  logic              issue_write;
  logic              stale_any;
  logic [1:0]        ar_level;
  logic [1:0]        aw_level;
  logic [2:0]        w_job_count;
  logic [TAG_W-1:0]  pop_tag;

  // Line tag, {addr[47:6]} folded to 20 bits
  always_comb begin
    logic [59:0] line;
    line = {18'b0, reqf_entry.addr[47:6]};
    pop_tag = line[19:0] ^ line[39:20] ^ line[59:40];
  end

  assign issue_read = h1_valid && !h1.is_write && run && (ar_level < 2'd2);
  assign issue_write = h1_valid && h1.is_write && run && !h1_match
                       && (aw_level < 2'd2) && (w_job_count < 3'(W_JOBS));
  assign h1_issue = issue_read || issue_write;
  assign h0_move = h0_valid && (!h1_valid || h1_issue);
  assign reqf_pop = reqf_valid && run && !stale_any && (!h0_valid || h0_move);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      h0_valid <= 1'b0;
      h1_valid <= 1'b0;
    end else begin
      if (reqf_pop)
        h0_valid <= 1'b1;
      else if (h0_move)
        h0_valid <= 1'b0;
      if (h0_move)
        h1_valid <= 1'b1;
      else if (h1_issue)
        h1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reqf_pop) begin
      h0 <= reqf_entry;
      h0_tag <= pop_tag;
    end
    if (h0_move) begin
      h1 <= h0;
      h1_tag <= h0_tag;
    end
  end

  // ==========================================================================
  // Outstanding-read tag table
  // ==========================================================================
  // One comparator bank serves both stages. It checks a write waiting in H1
  // while that write is blocked by a match, otherwise the entry in H0 against
  // the table and against a read leaving H1 in the same cycle. Tags are only
  // added when a read leaves H1, so a write that has seen no match keeps that
  // result while it waits.
  logic [TAG_W-1:0]        tag_table [RD_TRACKERS];
  logic [RD_TRACKERS-1:0]  tag_valid;
  logic [RD_TRACKERS-1:0]  tag_hit;
  logic                    recheck;
  logic [TAG_W-1:0]        compare_tag;
  logic                    hit;
  logic                    r_done;

  assign recheck = h1_valid && h1.is_write && h1_match;
  assign compare_tag = recheck ? h1_tag : h0_tag;

  always_comb begin
    for (int i = 0; i < RD_TRACKERS; i++)
      tag_hit[i] = tag_valid[i] && (tag_table[i] == compare_tag);
  end

  assign hit = (|tag_hit) || (!recheck && issue_read && (h1_tag == h0_tag));

  always_ff @(posedge clk) begin
    if (recheck)
      h1_match <= hit;
    else if (h0_move)
      h1_match <= hit && h0.is_write;
  end

  assign r_done = r_valid && r_last;

  always_ff @(posedge clk) begin
    if (issue_read)
      tag_table[h1.id] <= h1_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      if (r_done)
        tag_valid[r_id] <= 1'b0;
      if (issue_read)
        tag_valid[h1.id] <= 1'b1;
    end
  end

  // ==========================================================================
  // AR and AW
  // ==========================================================================
  logic [ADDR_CH-1:0] addr_payload;
  logic [ADDR_CH-1:0] ar_data;
  logic [ADDR_CH-1:0] aw_data;

  assign addr_payload = {
    h1.is_write ? {1'b0, h1.id[4:0]} : h1.id,
    h1.addr,
    7'd0, h1.two_beats,
    h1.size,
    h1.burst,
    1'b0,
    h1.cache,
    h1.prot,
    h1.qos
  };

  snb_axi_out #(
    .WIDTH (ADDR_CH),
    .DEPTH (2)
  ) u_ar_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (issue_read),
    .push_data (addr_payload),
    .ready     (axi_arready),
    .valid     (ar_valid_q),
    .data      (ar_data),
    .level     (ar_level)
  );

  snb_axi_out #(
    .WIDTH (ADDR_CH),
    .DEPTH (2)
  ) u_aw_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (issue_write),
    .push_data (addr_payload),
    .ready     (axi_awready),
    .valid     (aw_valid_q),
    .data      (aw_data),
    .level     (aw_level)
  );

  assign {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arlock,
          axi_arcache, axi_arprot, axi_arqos} = ar_data;
  assign {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awlock,
          axi_awcache, axi_awprot, axi_awqos} = aw_data;

  // ==========================================================================
  // W beats in AW order, read from the write buffer
  // ==========================================================================
  // A job is queued when its AW enters the AW buffer, so W beats never wait
  // for the AW handshake. Write-buffer data arrives two cycles after the
  // registered read, so the W buffer holds four beats to keep one per cycle.
  logic [6:0]        w_job [W_JOBS];
  logic [1:0]        w_job_head;
  logic [1:0]        w_job_tail;
  logic              w_beat;
  logic              w_read;
  logic              w_job_two;
  logic              w_job_last;
  logic [4:0]        w_job_id;
  logic [2:0]        w_inflight;
  logic [2:0]        w_level;
  logic [2:0]        w_meta_valid;
  logic [2:0]        w_meta_last;
  logic [4:0]        w_meta_id [3];
  logic [W_CH-1:0]   w_data;

  assign w_job_id = w_job[w_job_head][6:2];
  assign w_job_two = w_job[w_job_head][1];
  assign w_job_last = !w_job_two || w_beat;
  assign w_inflight = 3'(w_meta_valid[0]) + 3'(w_meta_valid[1]) + 3'(w_meta_valid[2]);
  assign w_read = (w_job_count != 3'd0) && ((w_level + w_inflight) < 3'(W_SLOTS));

  always_ff @(posedge clk) begin
    if (issue_write)
      w_job[w_job_tail] <= {h1.id[4:0], h1.two_beats, h1.write_half};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_job_head <= '0;
      w_job_tail <= '0;
      w_job_count <= '0;
      w_beat <= 1'b0;
      w_meta_valid <= '0;
      wb_rd_en <= 1'b0;
    end else begin
      if (issue_write)
        w_job_tail <= w_job_tail + 1'b1;
      if (w_read && w_job_last) begin
        w_job_head <= w_job_head + 1'b1;
        w_beat <= 1'b0;
      end else if (w_read) begin
        w_beat <= 1'b1;
      end
      w_job_count <= w_job_count + 3'(issue_write) - 3'(w_read && w_job_last);
      w_meta_valid <= {w_meta_valid[1:0], w_read};
      wb_rd_en <= w_read;
    end
  end

  always_ff @(posedge clk) begin
    wb_rd_row <= {w_job_id, w_job_two ? w_beat : w_job[w_job_head][0]};
    w_meta_last <= {w_meta_last[1:0], w_job_last};
    w_meta_id[0] <= w_job_id;
    w_meta_id[1] <= w_meta_id[0];
    w_meta_id[2] <= w_meta_id[1];
  end

  snb_axi_out #(
    .WIDTH (W_CH),
    .DEPTH (W_SLOTS)
  ) u_w_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (w_meta_valid[2]),
    .push_data ({wb_rd_data, wb_rd_strb, wb_rd_poison, w_meta_last[2]}),
    .ready     (axi_wready),
    .valid     (w_valid_q),
    .data      (w_data),
    .level     (w_level)
  );

  assign {axi_wdata, axi_wstrb, axi_wuser, axi_wlast} = w_data;

  // ==========================================================================
  // Outstanding writes and write-buffer errors
  // ==========================================================================
  logic [WR_TRACKERS-1:0] w_out;
  logic [WR_TRACKERS-1:0] w_stale;
  // W beats of each write that carried an uncorrectable word, 0 to 2
  logic [WR_TRACKERS-1:0][1:0] wbuf_ue_beats;
  logic [RD_TRACKERS-1:0] r_stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_out <= '0;
      w_stale <= '0;
      wbuf_ue_beats <= '0;
    end else begin
      if (clear)
        w_stale <= w_stale | w_out;
      if (b_valid) begin
        w_out[b_id[4:0]] <= 1'b0;
        w_stale[b_id[4:0]] <= 1'b0;
      end
      // A write has at most two W beats, so the count cannot wrap before
      // the write's next issue clears it
      if (w_meta_valid[2] && wb_rd_ue)
        wbuf_ue_beats[w_meta_id[2]] <= wbuf_ue_beats[w_meta_id[2]] + 2'd1;
      if (issue_write) begin
        w_out[h1.id[4:0]] <= 1'b1;
        wbuf_ue_beats[h1.id[4:0]] <= 2'd0;
      end
    end
  end

  // Write responses go straight from the pin register into the FIFO
  assign wc_push = b_valid && !w_stale[b_id[4:0]] && !clear;
  assign wc_push_id = b_id[4:0];
  assign wc_push_resp = b_resp;
  assign wc_push_wbuf_ue_beats = wbuf_ue_beats[b_id[4:0]];

  // ==========================================================================
  // R beats into the read buffer
  // ==========================================================================
  logic [RD_TRACKERS-1:0] r_chunk;
  logic [RD_TRACKERS-1:0] r_beat;
  logic [1:0]             r_worst [RD_TRACKERS];
  logic [1:0]             r_inject [RD_TRACKERS];
  logic [1:0]             beat_resp;
  logic [1:0]             line_resp;
  logic                   beat_stale;
  logic [2:0]             done_valid;
  logic [5:0]             done_id [2];
  logic [1:0]             done_resp [2];

  // EXOKAY counts as OKAY, so that OR gives the worst response
  assign beat_resp = {r_resp[1], r_resp[1] && r_resp[0]};
  assign line_resp = r_worst[r_id] | beat_resp;
  assign beat_stale = r_stale[r_id];

  // A read is never issued on the ID of a line still returning
  always_ff @(posedge clk) begin
    if (r_valid) begin
      r_beat[r_id] <= !r_last;
      r_worst[r_id] <= line_resp;
    end
    if (issue_read) begin
      r_chunk[h1.id] <= h1.addr[5];
      r_inject[h1.id] <= h1.rbuf_inject;
      r_beat[h1.id] <= 1'b0;
      r_worst[h1.id] <= AXI_OKAY;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_stale <= '0;
    end else begin
      if (clear)
        r_stale <= r_stale | tag_valid;
      if (r_done)
        r_stale[r_id] <= 1'b0;
    end
  end

  // Cycle N: the row write. Injection goes into the first beat only.
  always_ff @(posedge clk) begin
    if (!rst_n)
      rb_wr_en <= 1'b0;
    else
      rb_wr_en <= r_valid && !beat_stale;
  end

  always_ff @(posedge clk) begin
    rb_wr_row <= {r_id, r_chunk[r_id] ^ r_beat[r_id]};
    rb_wr_data <= r_data;
    rb_wr_poison <= r_user;
    rb_wr_inject <= r_beat[r_id] ? 2'd0 : r_inject[r_id];
  end

  // Line completion two cycles after the row write, as the read buffer needs
  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      done_valid <= '0;
    else
      done_valid <= {done_valid[1:0], r_done && !beat_stale};
  end

  always_ff @(posedge clk) begin
    done_id[0] <= r_id;
    done_id[1] <= done_id[0];
    done_resp[0] <= line_resp;
    done_resp[1] <= done_resp[0];
    rc_push_id <= done_id[1];
    rc_push_resp <= done_resp[1];
  end

  assign rc_push = done_valid[2];

  // ==========================================================================
  // Stale transfers after a mesh reset
  // ==========================================================================
  logic w_pending;

  assign w_pending = (w_job_count != 3'd0) || (w_meta_valid != 3'd0) || (w_level != 3'd0)
                     || w_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_any <= 1'b0;
      stale_wbeats <= 1'b0;
    end else begin
      stale_any <= clear || (|r_stale) || (|w_stale);
      stale_wbeats <= (clear || stale_any) && w_pending;
    end
  end

  // Fields that issue does not use
  logic unused_inputs;

  assign unused_inputs = wb_rd_ce || b_id[5] || (|h1.spare);

endmodule
