// ============================================================================
// snb_req_sched.sv
// Request FIFO push order and entry build
// ============================================================================

module snb_req_sched
  import snb_pkg::*;
#(
  localparam int RD_IDX_W = $clog2(RD_TRACKERS),
  localparam int WR_IDX_W = $clog2(WR_TRACKERS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    mem_up,

  // Ready work from decode
  input  logic [RD_TRACKERS-1:0]  rd_push_start,
  input  logic                    rd_new_valid,
  input  logic [RD_IDX_W-1:0]     rd_new_id,
  input  logic [47:5]             rd_new_addr,
  input  logic                    rd_new_two,
  input  logic [8:0]              rd_new_attr,
  input  logic [WR_TRACKERS-1:0]  wr_push_start,
  input  logic [WR_TRACKERS-1:0]  wr_two_flits,
  input  logic [LINE_W-1:0]       wr_line [WR_TRACKERS],
  input  logic [WR_TRACKERS-1:0]  wr_half,
  input  logic [8:0]              wr_attr [WR_TRACKERS],

  // Read header port, for reads released from a hold
  output logic                    rhdr_req,
  output logic [RD_IDX_W-1:0]     rhdr_addr,
  input  logic                    rhdr_gnt,
  input  logic [127:0]            rhdr_data,

  // Read-buffer error injection
  input  logic [1:0]              rbuf_inject,
  output logic                    rbuf_inject_taken,

  // Request FIFO
  output logic                    reqf_push,
  output reqf_entry_t             reqf_entry,
  input  logic                    reqf_full
);

  // --------------------------------------------------------------------------
  // Layouts
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [7:0]  spare;
    logic        trace_tag;
    logic [1:0]  kind;
    logic        ns;
    logic [3:0]  mem_attr;
    logic [2:0]  size;
    logic [3:0]  qos;
    logic [11:0] return_txn_id;
    logic [10:0] return_nid;
    logic [10:0] tgt_id;
    logic [11:0] txn_id;
    logic [10:0] src_id;
    logic [47:0] addr;
  } read_header_t;

  typedef struct packed {
    logic       ns;
    logic [3:0] qos;
    logic [3:0] mem_attr;
  } req_attr_t;

  localparam int          SEQ_W      = WR_IDX_W + 1;
  localparam int          WQ_DEPTH   = 1 << WR_IDX_W;
  localparam int          FQ_DEPTH   = 4;
  localparam int          OUT_DEPTH  = 3;
  localparam logic [1:0]  BURST_INCR = 2'b01;
  localparam logic [1:0]  BURST_WRAP = 2'b10;

  localparam logic [1:0]  KIND_WRITE = 2'd0;
  localparam logic [1:0]  KIND_FAST  = 2'd1;
  localparam logic [1:0]  KIND_SLOW  = 2'd2;

  function automatic reqf_entry_t build_entry(logic is_write, logic [RD_IDX_W-1:0] id, logic [47:5] addr,
                                              logic two, req_attr_t attr);
    reqf_entry_t entry;
    entry            = '0;
    entry.is_write   = is_write;
    entry.id         = id;
    entry.size       = 3'd5;
    entry.qos        = attr.qos;
    entry.prot       = {1'b0, attr.ns, 1'b0};
    entry.cache      = {{2{attr.mem_attr[MEMATTR_CACHEABLE] && attr.mem_attr[MEMATTR_ALLOCATE]}},
                        !attr.mem_attr[MEMATTR_DEVICE],
                        attr.mem_attr[MEMATTR_EWA]};
    entry.two_beats  = two;
    entry.burst      = (two && !is_write) ? BURST_WRAP : BURST_INCR;
    entry.addr       = (two && is_write) ? {addr[47:6], 6'b0} : {addr, 5'b0};
    entry.write_half = is_write && !two && addr[5];
    return entry;
  endfunction

  // --------------------------------------------------------------------------
  // Ready-write queue
  // --------------------------------------------------------------------------
  // Writes enter the queue in the order they became ready and take its tail
  // pointer as their sequence number. A read takes the tail pointer, counting
  // a write entering in the same cycle, as its stamp when it becomes ready, so
  // a read blocks every write that becomes ready in the same cycle or later.
  // Stamps never fall behind the head, and a read blocks the head write
  // exactly when its stamp equals the head.
  logic [WR_TRACKERS-1:0] wr_pending;
  logic                   enqueue;
  logic [WR_IDX_W-1:0]    enqueue_id;
  logic [WR_IDX_W-1:0]    wq_store [WQ_DEPTH];
  logic [SEQ_W-1:0]       wq_head;
  logic [SEQ_W-1:0]       wq_tail;
  logic [SEQ_W-1:0]       stamp_now;
  logic                   wq_empty;
  logic [WR_IDX_W-1:0]    wq_head_id;

  snb_first_one #(.WIDTH(WR_TRACKERS)) u_wr_pick (
    .vec   (wr_pending),
    .found (enqueue),
    .index (enqueue_id)
  );

  assign wq_empty   = wq_head == wq_tail;
  assign wq_head_id = wq_store[wq_head[WR_IDX_W-1:0]];
  assign stamp_now  = wq_tail + SEQ_W'(enqueue);

  always_ff @(posedge clk) begin
    if (enqueue)
      wq_store[wq_tail[WR_IDX_W-1:0]] <= enqueue_id;
  end

  // --------------------------------------------------------------------------
  // New reads
  // --------------------------------------------------------------------------
  // A read that is ready in the cycle after its allocation brings its entry
  // from decode and waits in a short queue, so it needs no header read. A
  // read released from a hold, or one that finds the queue full, waits by
  // tracker and reads its header.
  logic                fast_take;
  logic                fq_pop;
  logic [SEQ_W-1:0]    fq_stamp [FQ_DEPTH];
  logic [RD_IDX_W-1:0] fq_id    [FQ_DEPTH];
  logic [47:5]         fq_addr  [FQ_DEPTH];
  logic [FQ_DEPTH-1:0] fq_two;
  logic [8:0]          fq_attr  [FQ_DEPTH];
  logic [1:0]          fq_head;
  logic [1:0]          fq_tail;
  logic [2:0]          fq_count;
  logic                fast_block;

  assign fast_take  = rd_new_valid && rd_push_start[rd_new_id] && fq_count != 3'(FQ_DEPTH);
  assign fast_block = fq_count != 3'd0 && fq_stamp[fq_head] == wq_head;

  always_ff @(posedge clk) begin
    if (fast_take) begin
      fq_stamp[fq_tail] <= stamp_now;
      fq_id[fq_tail]    <= rd_new_id;
      fq_addr[fq_tail]  <= rd_new_addr;
      fq_two[fq_tail]   <= rd_new_two;
      fq_attr[fq_tail]  <= rd_new_attr;
    end
  end

  // --------------------------------------------------------------------------
  // Released reads
  // --------------------------------------------------------------------------
  logic [RD_TRACKERS-1:0] rd_wait;
  logic [SEQ_W-1:0]       rd_stamp [RD_TRACKERS];
  logic [RD_TRACKERS-1:0] rd_block;
  logic                   slow_block;

  always_comb begin
    for (int r = 0; r < RD_TRACKERS; r++)
      rd_block[r] = rd_wait[r] && rd_stamp[r] == wq_head;
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RD_TRACKERS; r++) begin
      if (rd_push_start[r])
        rd_stamp[r] <= stamp_now;
    end
  end

  // Round robin among the reads that block the head
  logic [RD_TRACKERS-1:0] rd_rr_mask;
  logic                   rd_masked_found;
  logic [RD_IDX_W-1:0]    rd_masked_index;
  logic [RD_IDX_W-1:0]    rd_any_index;
  logic [RD_IDX_W-1:0]    rd_pick;

  snb_first_one #(.WIDTH(RD_TRACKERS)) u_rd_masked (
    .vec   (rd_block & rd_rr_mask),
    .found (rd_masked_found),
    .index (rd_masked_index)
  );

  snb_first_one #(.WIDTH(RD_TRACKERS)) u_rd_any (
    .vec   (rd_block),
    .found (slow_block),
    .index (rd_any_index)
  );

  assign rd_pick = rd_masked_found ? rd_masked_index : rd_any_index;

  // --------------------------------------------------------------------------
  // Launch
  // --------------------------------------------------------------------------
  // A released read spends one more cycle on its header, and the cycle after
  // its launch stays empty so that entries leave in launch order.
  logic                s1_valid;
  logic [1:0]          s1_kind;
  logic [RD_IDX_W-1:0] s1_id;
  logic [47:5]         s1_addr;
  logic                s1_two;
  logic [8:0]          s1_attr;
  logic                s2_valid;
  logic [RD_IDX_W-1:0] s2_id;

  logic [1:0]          out_count;
  logic                out_room;
  logic                can_launch;
  logic                launch_slow;
  logic                launch_fast;
  logic                launch_write;
  logic [WR_IDX_W-1:0] write_id;

  // Room counts entries already in flight so a full request FIFO never
  // drops one
  assign out_room     = 3'(out_count) + 3'(s1_valid) + 3'(s2_valid) < 3'(OUT_DEPTH) + 3'(reqf_push);
  assign can_launch   = mem_up && out_room && !(s1_valid && s1_kind == KIND_SLOW);

  assign rhdr_req     = can_launch && slow_block;
  assign rhdr_addr    = rd_pick;
  assign launch_slow  = rhdr_req && rhdr_gnt;
  assign launch_fast  = can_launch && fast_block && !launch_slow;
  assign launch_write = can_launch && !slow_block && !fast_block && (enqueue || !wq_empty);
  assign write_id     = wq_empty ? enqueue_id : wq_head_id;
  assign fq_pop       = launch_fast;

  always_ff @(posedge clk) begin
    if (!rst_n || !mem_up) begin
      wr_pending <= '0;
      wq_head    <= '0;
      wq_tail    <= '0;
      fq_head    <= '0;
      fq_tail    <= '0;
      fq_count   <= '0;
      rd_wait    <= '0;
      rd_rr_mask <= '0;
      s1_valid   <= 1'b0;
      s2_valid   <= 1'b0;
    end else begin
      for (int w = 0; w < WR_TRACKERS; w++) begin
        if (wr_push_start[w])
          wr_pending[w] <= 1'b1;
        else if (enqueue && enqueue_id == WR_IDX_W'(w))
          wr_pending[w] <= 1'b0;
      end
      if (enqueue)
        wq_tail <= wq_tail + 1'b1;
      if (launch_write)
        wq_head <= wq_head + 1'b1;

      if (fast_take)
        fq_tail <= fq_tail + 1'b1;
      if (fq_pop)
        fq_head <= fq_head + 1'b1;
      fq_count <= fq_count + 3'(fast_take) - 3'(fq_pop);

      for (int r = 0; r < RD_TRACKERS; r++) begin
        if (rd_push_start[r] && !(fast_take && rd_new_id == RD_IDX_W'(r)))
          rd_wait[r] <= 1'b1;
        else if (launch_slow && rd_pick == RD_IDX_W'(r))
          rd_wait[r] <= 1'b0;
        if (launch_slow)
          rd_rr_mask[r] <= RD_IDX_W'(r) > rd_pick;
      end

      s1_valid <= launch_slow || launch_fast || launch_write;
      s2_valid <= s1_valid && s1_kind == KIND_SLOW;
    end
  end

  always_ff @(posedge clk) begin
    s1_kind <= launch_slow ? KIND_SLOW : launch_fast ? KIND_FAST : KIND_WRITE;
    s1_id   <= launch_slow ? rd_pick : launch_fast ? fq_id[fq_head] : RD_IDX_W'(write_id);
    s1_addr <= fq_addr[fq_head];
    s1_two  <= fq_two[fq_head];
    s1_attr <= fq_attr[fq_head];
    s2_id   <= s1_id;
  end

  // --------------------------------------------------------------------------
  // Entry build
  // --------------------------------------------------------------------------
  // verilator lint_off UNUSEDSIGNAL
  read_header_t        read_header;
  // verilator lint_on UNUSEDSIGNAL
  logic [WR_IDX_W-1:0] s1_write_id;
  logic                out_in_valid;
  reqf_entry_t         out_in;

  assign read_header  = read_header_t'(rhdr_data);
  assign s1_write_id  = s1_id[WR_IDX_W-1:0];
  assign out_in_valid = (s1_valid && s1_kind != KIND_SLOW) || s2_valid;

  always_comb begin
    if (s2_valid)
      out_in = build_entry(1'b0, s2_id, read_header.addr[47:5], read_header.size >= 3'd6,
                           {read_header.ns, read_header.qos, read_header.mem_attr});
    else if (s1_kind == KIND_WRITE)
      out_in = build_entry(1'b1, s1_id, {wr_line[s1_write_id], wr_half[s1_write_id]}, wr_two_flits[s1_write_id],
                           wr_attr[s1_write_id]);
    else
      out_in = build_entry(1'b0, s1_id, s1_addr, s1_two, s1_attr);
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------
  // An entry goes straight to the request FIFO when nothing waits ahead of it
  reqf_entry_t out_store [OUT_DEPTH];
  logic [1:0]  out_wr_ptr;
  logic [1:0]  out_rd_ptr;
  logic        out_hold;

  assign out_hold = out_in_valid && mem_up && (out_count != 2'd0 || reqf_full);

  always_ff @(posedge clk) begin
    if (!rst_n || !mem_up) begin
      out_count  <= '0;
      out_wr_ptr <= '0;
      out_rd_ptr <= '0;
    end else begin
      out_count <= out_count + 2'(out_hold) - 2'(reqf_push && out_count != 2'd0);
      if (out_hold)
        out_wr_ptr <= out_wr_ptr == 2'(OUT_DEPTH - 1) ? 2'd0 : out_wr_ptr + 2'd1;
      if (reqf_push && out_count != 2'd0)
        out_rd_ptr <= out_rd_ptr == 2'(OUT_DEPTH - 1) ? 2'd0 : out_rd_ptr + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_hold)
      out_store[out_wr_ptr] <= out_in;
  end

  // Injection is taken from the register at the push, so the next read
  // pushed carries it
  always_comb begin
    reqf_entry = out_count != 2'd0 ? out_store[out_rd_ptr] : out_in;
    if (!reqf_entry.is_write)
      reqf_entry.rbuf_inject = rbuf_inject;
  end

  assign reqf_push         = (out_count != 2'd0 || out_in_valid) && !reqf_full && mem_up;
  assign rbuf_inject_taken = reqf_push && !reqf_entry.is_write && rbuf_inject != 2'd0;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // A released read's entry never meets another in the output stage
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(s2_valid && s1_valid));
  end

endmodule
