// ============================================================================
// snb_ref_pkg.sv
// Reference model of the CHI to AXI4 bridge
// ============================================================================

package snb_ref_pkg;

  import snb_pkg::*;

  // ==========================================================================
  // Memory controller behaviour
  // ==========================================================================
  // The bench's AXI subordinate and the model share these rules, so that
  // every read and every final memory image can be predicted.

  localparam logic [3:0] REGION_DECERR       = 4'hD;
  localparam logic [3:0] REGION_SLVERR       = 4'hE;
  localparam logic [3:0] REGION_SLVERR_UPPER = 4'hC;
  localparam logic [3:0] REGION_EXOKAY       = 4'hB;
  localparam logic [255:0] ERROR_PATTERN     = {8{32'hDEC0_E55A}};

  function automatic logic [255:0] initial_chunk(logic [42:0] chunk);
    logic [255:0] data;
    for (int w = 0; w < 4; w++) begin
      data[64*w +: 32]      = chunk[31:0] + 32'(w) * 32'h0101_0101;
      data[64*w + 32 +: 32] = ~chunk[31:0] ^ {chunk[42:32], 17'h0, 4'(w)};
    end
    return data;
  endfunction

  // Region C fails only the upper chunk of a line, so a two-beat read mixes
  // OKAY and SLVERR beats.
  function automatic logic [1:0] axi_resp_for(logic [47:0] addr);
    if (addr[47:44] == REGION_EXOKAY) begin
      return 2'b01;
    end
    if (addr[47:44] == REGION_DECERR) begin
      return AXI_DECERR;
    end
    if (addr[47:44] == REGION_SLVERR) begin
      return AXI_SLVERR;
    end
    if (addr[47:44] == REGION_SLVERR_UPPER && addr[5]) begin
      return AXI_SLVERR;
    end
    return AXI_OKAY;
  endfunction

  // EXOKAY counts as OKAY
  function automatic logic [1:0] worse_resp(logic [1:0] a, logic [1:0] b);
    if (a == AXI_DECERR || b == AXI_DECERR) begin
      return AXI_DECERR;
    end
    if (a == AXI_SLVERR || b == AXI_SLVERR) begin
      return AXI_SLVERR;
    end
    return AXI_OKAY;
  endfunction

  function automatic bit resp_failed(logic [1:0] resp);
    return resp == AXI_SLVERR || resp == AXI_DECERR;
  endfunction

  function automatic logic [1:0] resp_err_for(logic [1:0] resp);
    if (resp == AXI_DECERR) begin
      return RESPERR_NDERR;
    end
    return (resp == AXI_SLVERR) ? RESPERR_DERR : RESPERR_OK;
  endfunction

  // Poison of a stored word follows a write that covers it whole, and is
  // only ever added by a write that covers part of it.
  function automatic logic [3:0] merge_poison(logic [3:0] old_poison, logic [31:0] strb, logic [3:0] wuser);
    logic [3:0] poison;
    poison = old_poison;
    for (int w = 0; w < 4; w++) begin
      if (&strb[8*w +: 8]) begin
        poison[w] = wuser[w];
      end else if (|strb[8*w +: 8]) begin
        poison[w] = old_poison[w] | wuser[w];
      end
    end
    return poison;
  endfunction

  function automatic logic [255:0] merge_bytes(logic [255:0] old_data, logic [255:0] new_data, logic [31:0] strb);
    logic [255:0] data;
    data = old_data;
    for (int b = 0; b < 32; b++) begin
      if (strb[b]) begin
        data[8*b +: 8] = new_data[8*b +: 8];
      end
    end
    return data;
  endfunction

  // ==========================================================================
  // Field helpers
  // ==========================================================================

  function automatic logic [31:0] data_check(logic [255:0] data);
    logic [31:0] check;
    for (int b = 0; b < 32; b++) begin
      check[b] = ~^data[8*b +: 8];
    end
    return check;
  endfunction

  function automatic logic [255:0] word_mask(logic [3:0] words);
    logic [255:0] mask;
    for (int w = 0; w < 4; w++) begin
      mask[64*w +: 64] = {64{words[w]}};
    end
    return mask;
  endfunction

  function automatic logic [255:0] byte_mask(logic [31:0] bytes);
    logic [255:0] mask;
    for (int b = 0; b < 32; b++) begin
      mask[8*b +: 8] = {8{bytes[b]}};
    end
    return mask;
  endfunction

  function automatic logic [3:0] words_touched(logic [31:0] bytes);
    logic [3:0] words;
    for (int w = 0; w < 4; w++) begin
      words[w] = |bytes[8*w +: 8];
    end
    return words;
  endfunction

  function automatic bit in_window(logic [47:0] addr);
    return addr[47:12] == CFG_WINDOW_PAGE;
  endfunction

  function automatic int size_bytes(logic [2:0] size);
    return 1 << size;
  endfunction

  // Bytes of the line that a request of this size and address covers
  function automatic logic [63:0] size_bytes_mask(logic [47:0] addr, logic [2:0] size);
    logic [63:0] mask;
    int          first;
    int          count;
    count = size_bytes(size);
    first = int'(addr[5:0]) & ~(count - 1);
    mask  = '0;
    for (int b = 0; b < 64; b++) begin
      if (b >= first && b < first + count) begin
        mask[b] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic string rsp_text(rsp_flit_t f);
    return $sformatf("op=%02h tgt=%03h src=%03h txn=%03h dbid=%03h resperr=%0d resp=%0d",
                     f.opcode, f.tgt_id, f.src_id, f.txn_id, f.dbid, f.resp_err, f.resp);
  endfunction

  function automatic string dat_text(dat_flit_t f);
    return $sformatf("op=%0h tgt=%03h src=%03h txn=%03h home=%03h dbid=%03h id=%0d resperr=%0d resp=%0d poison=%b",
                     f.opcode, f.tgt_id, f.src_id, f.txn_id, f.home_nid, f.dbid, f.data_id, f.resp_err,
                     f.resp, f.poison);
  endfunction

  // ==========================================================================
  // Request classes
  // ==========================================================================

  typedef enum int {
    KIND_READ,
    KIND_WRITE,
    KIND_CFG_READ,
    KIND_CFG_WRITE,
    KIND_BAD_READ,
    KIND_BAD_WRITE,
    KIND_COMP,
    KIND_COMP_PERSIST,
    KIND_READ_SEP,
    KIND_WRITE_CMO,
    KIND_ATOMIC_STORE,
    KIND_ATOMIC_LOAD,
    KIND_SILENT
  } kind_t;

  function automatic kind_t classify(req_flit_t f);
    bit device;
    device = f.mem_attr[MEMATTR_DEVICE];
    case (f.opcode)
      REQ_READNOSNP: begin
        if (!in_window(f.addr)) begin
          return KIND_READ;
        end
        return (device && f.size <= 3'd5) ? KIND_CFG_READ : KIND_BAD_READ;
      end
      REQ_WRITENOSNPPTL: begin
        if (!in_window(f.addr)) begin
          return KIND_WRITE;
        end
        return (device && f.size <= 3'd5) ? KIND_CFG_WRITE : KIND_BAD_WRITE;
      end
      REQ_WRITENOSNPFULL: begin
        return in_window(f.addr) ? KIND_BAD_WRITE : KIND_WRITE;
      end
      REQ_PREFETCHTGT:                return KIND_SILENT;
      REQ_PCRDRETURN:                 return KIND_SILENT;
      REQ_CLEANSHARED:                return KIND_COMP;
      REQ_CLEANSHAREDPERSIST:         return KIND_COMP;
      REQ_CLEANINVALID:               return KIND_COMP;
      REQ_MAKEINVALID:                return KIND_COMP;
      REQ_WRITENOSNPZERO:             return KIND_COMP;
      REQ_CLEANSHAREDPERSISTSEP:      return KIND_COMP_PERSIST;
      REQ_READNOSNPSEP:               return KIND_READ_SEP;
      REQ_WRNOSNPFULL_CLEANSH,
      REQ_WRNOSNPFULL_CLEANINV,
      REQ_WRNOSNPFULL_CLEANSHPS,
      REQ_WRNOSNPPTL_CLEANSH,
      REQ_WRNOSNPPTL_CLEANINV,
      REQ_WRNOSNPPTL_CLEANSHPS:       return KIND_WRITE_CMO;
      REQ_ATOMICSWAP,
      REQ_ATOMICCOMPARE:              return KIND_ATOMIC_LOAD;
      default: begin
        if (f.opcode >= REQ_ATOMICSTORE && f.opcode < REQ_ATOMICLOAD) begin
          return KIND_ATOMIC_STORE;
        end
        if (f.opcode >= REQ_ATOMICLOAD && f.opcode < REQ_ATOMICSWAP) begin
          return KIND_ATOMIC_LOAD;
        end
        return KIND_COMP;
      end
    endcase
  endfunction

  // ==========================================================================
  // Expectations
  // ==========================================================================

  typedef struct packed {
    rsp_flit_t value;
    rsp_flit_t care;
  } rsp_expect_t;

  typedef struct packed {
    dat_flit_t value;
    dat_flit_t care;
  } dat_expect_t;

  typedef struct packed {
    logic [47:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic        lock;
    logic [3:0]  cache;
    logic [2:0]  prot;
    logic [3:0]  qos;
  } axi_addr_t;

  typedef struct packed {
    logic [255:0] data;
    logic [255:0] data_care;
    logic [31:0]  strb;
    logic [3:0]   user;
    logic         last;
  } w_beat_t;

  function automatic bit rsp_matches(rsp_expect_t e, rsp_flit_t f);
    return ((f ^ e.value) & e.care) == '0;
  endfunction

  function automatic bit dat_matches(dat_expect_t e, dat_flit_t f);
    return ((f ^ e.value) & e.care) == '0;
  endfunction

  function automatic string axi_text(axi_addr_t a);
    return $sformatf("addr=%h len=%0d size=%0d burst=%0d lock=%0d cache=%h prot=%0d qos=%0d", a.addr, a.len,
                     a.size, a.burst, a.lock, a.cache, a.prot, a.qos);
  endfunction

  function automatic string dat_diff(dat_expect_t e, dat_flit_t f);
    dat_flit_t diff;
    string     text;
    diff = (f ^ e.value) & e.care;
    text = "";
    if (diff.data != '0) begin
      text = {text, $sformatf(" data(exp %h got %h care %h)", e.value.data, f.data, e.care.data)};
    end
    if (diff.poison != '0) begin
      text = {text, $sformatf(" poison(exp %b got %b)", e.value.poison, f.poison)};
    end
    if (diff.be != '0) begin
      text = {text, $sformatf(" be(exp %h got %h)", e.value.be, f.be)};
    end
    diff.data   = '0;
    diff.poison = '0;
    diff.be     = '0;
    if (diff != '0) begin
      text = {text, $sformatf(" header(exp %s qos=%0d ccid=%0d trace=%0d)", dat_text(e.value), e.value.qos,
                              e.value.ccid, e.value.trace_tag)};
    end
    return text;
  endfunction

  // ==========================================================================
  // One request and its predicted outcome
  // ==========================================================================

  class snb_ref_req;

    int unsigned  seq;
    req_flit_t    flit;
    kind_t        kind;
    logic [41:0]  line;
    string        label;

    // Write payload as sent, over the whole line
    int           flits;
    logic [511:0] wdata;
    logic [63:0]  wbe;
    logic [7:0]   wpoison;
    logic [63:0]  wbad_check;
    bit           cancel;
    bit           hold_data;
    bit           reverse_data;

    // Bits flipped in the buffer row of each word of the line, as stored
    // {check, side, data}, for a write in the write buffer and for a read in
    // the read buffer
    logic [79:0]  upset[8];

    // Normal outcome
    rsp_expect_t  rsp[$];
    dat_expect_t  dat[$];
    bit           has_ar;
    axi_addr_t    ar;
    bit           has_aw;
    axi_addr_t    aw;
    w_beat_t      w[$];

    // Other allowed outcomes: failure by a memory reset, or an older
    // register value for a window read that overlaps a window write
    rsp_expect_t  fail_rsp[$];
    dat_expect_t  fail_dat[$];
    dat_expect_t  alt_dat[$];
    bit           may_fail;
    bit           failed;
    bit           use_alt;
    logic [63:0]  cfg_before[8];

    // Progress
    int           rsp_seen;
    int           dat_seen;
    dat_flit_t    dat_got[$];
    int           dbid;
    bit           has_dbid;
    int           data_flits_sent;
    int           w_beats_seen;
    bit           ar_seen;
    bit           r_done;
    bit           r_dropped;
    bit           aw_seen;
    bit           b_done;
    bit           b_dropped;
    bit           stale;
    bit           complete;
    longint       sent_cycle;
    longint       done_cycle;
    realtime      t_dbid;
    realtime      t_data;
    realtime      t_aw;
    realtime      t_b;
    realtime      t_comp;

    function new();
      seq             = 0;
      flit            = '0;
      kind            = KIND_COMP;
      line            = '0;
      label           = "";
      flits           = 0;
      wdata           = '0;
      wbe             = '0;
      wpoison         = '0;
      wbad_check      = '0;
      cancel          = 0;
      hold_data       = 0;
      reverse_data    = 0;
      has_ar          = 0;
      ar              = '0;
      has_aw          = 0;
      aw              = '0;
      may_fail        = 0;
      failed          = 0;
      use_alt         = 0;
      rsp_seen        = 0;
      dat_seen        = 0;
      dbid            = -1;
      has_dbid        = 0;
      data_flits_sent = 0;
      w_beats_seen    = 0;
      ar_seen         = 0;
      r_done          = 0;
      r_dropped       = 0;
      aw_seen         = 0;
      b_done          = 0;
      b_dropped       = 0;
      stale           = 0;
      complete        = 0;
      sent_cycle      = 0;
      done_cycle      = 0;
      t_dbid          = 0;
      t_data          = 0;
      t_aw            = 0;
      t_b             = 0;
      t_comp          = 0;
      foreach (upset[i]) begin
        upset[i] = '0;
      end
      foreach (cfg_before[i]) begin
        cfg_before[i] = '0;
      end
    endfunction

    function bit takes_data();
      return kind inside {KIND_WRITE, KIND_CFG_WRITE, KIND_BAD_WRITE, KIND_WRITE_CMO, KIND_ATOMIC_STORE,
                          KIND_ATOMIC_LOAD};
    endfunction

    function bit axi_pending();
      return (has_ar && !r_done) || (has_aw && !b_done);
    endfunction

    function int rsp_total();
      return failed ? fail_rsp.size() : rsp.size();
    endfunction

    function int dat_total();
      if (failed) begin
        return fail_dat.size();
      end
      return use_alt ? alt_dat.size() : dat.size();
    endfunction

    function bit chi_pending();
      return rsp_seen < rsp_total() || dat_seen < dat_total();
    endfunction

    function string describe();
      return $sformatf("#%0d %s op=%02h addr=%h size=%0d txn=%03h%s", seq, label, flit.opcode, flit.addr,
                       size_bytes(flit.size), flit.txn_id, has_dbid ? $sformatf(" dbid=%0d", dbid) : "");
    endfunction

  endclass

  // ==========================================================================
  // Model state: memory image and configuration registers
  // ==========================================================================

  class snb_ref_model;

    // Image of memory in request order, per 64-byte line
    logic [511:0] image_data[logic [41:0]];
    logic [7:0]   image_poison[logic [41:0]];
    logic [63:0]  image_known[logic [41:0]];

    // Configuration registers, and the requests that may still change them
    logic [63:0]  cfg_reg[8];
    logic [63:0]  cfg_known[8];
    snb_ref_req   cfg_open_write;

    int unsigned  next_seq;

    function new();
      next_seq       = 1;
      cfg_open_write = null;
      reset_config();
    endfunction

    function void reset_config();
      for (int i = 0; i < 8; i++) begin
        cfg_reg[i]   = '0;
        cfg_known[i] = '1;
      end
      cfg_reg[0]     = {16'h534E, 8'h42, 8'h01, 8'(RD_TRACKERS), 8'(WR_TRACKERS), 16'h0000};
      cfg_open_write = null;
    endfunction

    function void count(int index);
      if (cfg_reg[index][31:0] != 32'hFFFF_FFFF) begin
        cfg_reg[index][31:0] = cfg_reg[index][31:0] + 1;
      end
    endfunction

    // Every data flit except WriteDataCancel is checked, whatever its request
    // does with the data. The count is taken when the request is predicted,
    // so a register read must wait until the flit is in.
    function void count_bad_checks(snb_ref_req r);
      if (r.cancel) begin
        return;
      end
      for (int k = 0; k < r.flits; k++) begin
        bit half;
        half = (r.flits == 2) ? k[0] : r.flit.addr[5];
        if (r.wbad_check[32*half +: 32] != '0) begin
          cfg_reg[2][0]   = 1'b1;
          cfg_known[2][0] = 1'b1;
          count(5);
        end
      end
    endfunction

    // Flits that never reach memory take an armed write-buffer injection as
    // well. Their word 0 is never decoded, and whether its upset is counted
    // is not given, so UE_COUNT and ERR_STATUS[3] stay unknown until a later
    // write clears them. Flits are taken in RXREQ order, so a test keeps its
    // data flits in that order while an injection is armed.
    function void take_injection(snb_ref_req r, output bit taken, output bit undecoded);
      bit half;
      bit poisoned;
      taken      = 0;
      undecoded = 0;
      if (r.cancel || cfg_reg[1][1:0] == 2'd0) begin
        return;
      end
      half       = first_flit_half(r);
      poisoned   = r.wpoison[4*half] || r.wbad_check[32*half +: 8] != '0;
      taken      = 1;
      undecoded = cfg_reg[1][1:0] != 2'd1 || poisoned;
      cfg_reg[1][1:0] = 2'd0;
      if (undecoded) begin
        cfg_known[2][3]    = 1'b0;
        cfg_known[4][31:0] = '0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Memory image
    // ------------------------------------------------------------------------

    function void touch(logic [41:0] line);
      if (!image_data.exists(line)) begin
        image_data[line]   = {initial_chunk({line, 1'b1}), initial_chunk({line, 1'b0})};
        image_poison[line] = '0;
        image_known[line]  = '1;
      end
    endfunction

    function void preload_poison(logic [41:0] line, logic [7:0] poison);
      touch(line);
      image_poison[line] = image_poison[line] | poison;
    endfunction

    function void apply_write(logic [41:0] line, bit half, logic [255:0] data, logic [31:0] strb,
                              logic [3:0] wuser);
      logic [255:0] old_data;
      logic [3:0]   old_poison;
      touch(line);
      old_data   = image_data[line][256*half +: 256];
      old_poison = image_poison[line][4*half +: 4];
      image_data[line][256*half +: 256] = merge_bytes(old_data, data, strb);
      image_poison[line][4*half +: 4]   = merge_poison(old_poison, strb, wuser);
    endfunction

    function void forget_bytes(logic [41:0] line, logic [63:0] bytes);
      touch(line);
      image_known[line] = image_known[line] & ~bytes;
    endfunction

    // ------------------------------------------------------------------------
    // Prediction of one request, in RXREQ order
    // ------------------------------------------------------------------------

    function void predict(snb_ref_req r);
      r.seq  = next_seq;
      next_seq++;
      r.kind = classify(r.flit);
      r.line = r.flit.addr[47:6];
      case (r.kind)
        KIND_READ:         predict_read(r);
        KIND_WRITE:        predict_write(r);
        KIND_CFG_READ:     predict_cfg_read(r);
        KIND_CFG_WRITE:    predict_cfg_write(r);
        KIND_BAD_READ:     predict_bad_read(r);
        KIND_BAD_WRITE:    predict_bad_write(r);
        KIND_COMP:         add_rsp(r, RSP_COMP, RESPERR_NDERR);
        KIND_COMP_PERSIST: add_rsp(r, RSP_COMPPERSIST, RESPERR_NDERR);
        KIND_READ_SEP:     predict_read_sep(r);
        KIND_WRITE_CMO:    predict_sunk_write(r);
        KIND_ATOMIC_STORE: predict_sunk_write(r);
        KIND_ATOMIC_LOAD:  predict_atomic_load(r);
        default: ;
      endcase
      if (r.fail_rsp.size() == 0 && r.fail_dat.size() == 0) begin
        r.fail_rsp = r.rsp;
        r.fail_dat = r.dat;
      end
    endfunction

    function rsp_expect_t rsp_item(snb_ref_req r, logic [4:0] opcode, logic [1:0] resp_err);
      rsp_expect_t e;
      e.value           = '0;
      e.value.qos       = r.flit.qos;
      e.value.tgt_id    = r.flit.src_id;
      e.value.src_id    = r.flit.tgt_id;
      e.value.txn_id    = r.flit.txn_id;
      e.value.opcode    = opcode;
      e.value.resp_err  = resp_err;
      e.value.trace_tag = r.flit.trace_tag;
      e.care            = '1;
      if (opcode == RSP_DBIDRESP || opcode == RSP_COMPDBIDRESP) begin
        e.care.dbid = 12'hFE0;
      end
      return e;
    endfunction

    function void add_rsp(snb_ref_req r, logic [4:0] opcode, logic [1:0] resp_err);
      r.rsp.push_back(rsp_item(r, opcode, resp_err));
    endfunction

    // DataCheck is checked against the data as sent, for every flit, by the
    // scoreboard, so it is left out here.
    function dat_expect_t dat_item(snb_ref_req r, logic [3:0] opcode, bit chunk, logic [255:0] data,
                                   logic [255:0] data_care, logic [3:0] poison, logic [1:0] resp_err);
      dat_expect_t e;
      e.value           = '0;
      e.value.qos       = r.flit.qos;
      e.value.tgt_id    = r.flit.return_nid;
      e.value.src_id    = r.flit.tgt_id;
      e.value.txn_id    = r.flit.return_txn_id;
      e.value.home_nid  = r.flit.src_id;
      e.value.opcode    = opcode;
      e.value.resp_err  = resp_err;
      e.value.resp      = RESP_UC;
      e.value.dbid      = r.flit.txn_id;
      e.value.ccid      = r.flit.addr[5:4];
      e.value.data_id   = {chunk, 1'b0};
      e.value.trace_tag = r.flit.trace_tag;
      e.value.be        = '1;
      e.value.poison    = poison;
      e.value.data      = data & ~word_mask(poison);
      e.care            = '1;
      e.care.data_check = '0;
      e.care.data       = data_care | word_mask(poison);
      return e;
    endfunction

    function axi_addr_t axi_attributes(snb_ref_req r, logic [47:0] addr, int beats, bit wrap);
      axi_addr_t a;
      a.addr  = addr;
      a.len   = 8'(beats - 1);
      a.size  = 3'd5;
      a.burst = wrap ? 2'b10 : 2'b01;
      a.lock  = 1'b0;
      a.cache = axi_cache(r.flit.mem_attr);
      a.prot  = {1'b0, r.flit.ns, 1'b0};
      a.qos   = r.flit.qos;
      return a;
    endfunction

    // Bits 2 and 3 are both taken as Cacheable and Allocate together.
    function logic [3:0] axi_cache(logic [3:0] mem_attr);
      logic allocate;
      allocate = mem_attr[MEMATTR_CACHEABLE] & mem_attr[MEMATTR_ALLOCATE];
      return {allocate, allocate, ~mem_attr[MEMATTR_DEVICE], mem_attr[MEMATTR_EWA]};
    endfunction

    // ------------------------------------------------------------------------
    // ReadNoSnp to memory
    // ------------------------------------------------------------------------

    function void predict_read(snb_ref_req r);
      int           beats;
      bit           first;
      logic [1:0]   resp;
      logic [1:0]   resp_err;
      logic [1:0]   inject;

      touch(r.line);
      beats      = (r.flit.size == 3'd6) ? 2 : 1;
      first      = r.flit.addr[5];
      inject     = cfg_reg[1][3:2];
      cfg_reg[1][3:2] = 2'd0;
      if (r.flit.order != 2'b00) begin
        add_rsp(r, RSP_READRECEIPT, RESPERR_OK);
      end

      resp = axi_resp_for({r.flit.addr[47:6], first, 5'b0});
      if (beats == 2) begin
        resp = worse_resp(resp, axi_resp_for({r.flit.addr[47:6], ~first, 5'b0}));
      end
      resp_err = resp_err_for(resp);
      if (resp_failed(resp)) begin
        cfg_reg[2][4] = 1'b1;
      end

      for (int k = 0; k < beats; k++) begin
        bit           chunk;
        logic [255:0] data;
        logic [255:0] care;
        logic [3:0]   poison;
        logic [3:0]   corrected;
        logic [3:0]   uncorrectable;
        chunk  = first ^ k[0];
        data   = image_data[r.line][256*chunk +: 256];
        care   = byte_mask(image_known[r.line][32*chunk +: 32]);
        poison = image_poison[r.line][4*chunk +: 4];
        if (resp_failed(axi_resp_for({r.flit.addr[47:6], chunk, 5'b0}))) begin
          data   = ERROR_PATTERN;
          care   = '1;
          poison = '0;
        end

        // Upsets, injected or in the row
        // A single upset is corrected unless the word is already poisoned.
        for (int w = 0; w < 4; w++) begin
          int flips;
          flips = $countones(r.upset[4*chunk + w]);
          if (k == 0 && w == 0) begin
            flips += int'(inject);
          end
          uncorrectable[w] = flips == 2 || (flips == 1 && poison[w]);
          corrected[w]     = flips == 1 && !poison[w];
        end
        poison = poison | uncorrectable;
        if (uncorrectable != '0) begin
          cfg_reg[2][2] = 1'b1;
          count(4);
          cfg_reg[6]    = {16'h0, r.flit.addr};
        end
        if (corrected != '0) begin
          cfg_reg[2][1] = 1'b1;
          count(3);
        end
        r.dat.push_back(dat_item(r, DAT_COMPDATA, chunk, data, care, poison, resp_err));
        r.fail_dat.push_back(dat_item(r, DAT_COMPDATA, chunk, '0, '1, 4'hF, RESPERR_NDERR));
      end

      r.fail_rsp = r.rsp;
      r.has_ar   = 1;
      r.ar       = axi_attributes(r, {r.flit.addr[47:5], 5'b0}, beats, beats == 2);
    endfunction

    // ------------------------------------------------------------------------
    // WriteNoSnpFull and WriteNoSnpPtl to memory
    // ------------------------------------------------------------------------

    function void predict_write(snb_ref_req r);
      logic [1:0] resp;
      bit         wbuf_ue;
      int         injected_flit;

      touch(r.line);
      r.flits = (r.flit.size == 3'd6) ? 2 : 1;
      add_rsp(r, RSP_DBIDRESP, RESPERR_OK);
      r.fail_rsp.push_back(r.rsp[0]);
      r.fail_rsp.push_back(rsp_item(r, RSP_COMP, RESPERR_NDERR));
      if (r.cancel) begin
        add_rsp(r, RSP_COMP, RESPERR_OK);
        return;
      end

      count_bad_checks(r);
      wbuf_ue       = 0;
      resp          = AXI_OKAY;
      injected_flit = first_flit_half(r);
      for (int k = 0; k < r.flits; k++) begin
        w_beat_t    beat;
        logic [3:0] bad_words;
        logic [3:0] uncorrectable;
        bit         half;
        half       = (r.flits == 2) ? k[0] : r.flit.addr[5];
        beat.strb  = r.wbe[32*half +: 32];
        beat.data  = r.wdata[256*half +: 256];
        bad_words  = r.wpoison[4*half +: 4] | words_touched(r.wbad_check[32*half +: 32]);

        // Upsets, injected or in the row
        // A single upset is corrected unless the word is already poisoned.
        for (int w = 0; w < 4; w++) begin
          int flips;
          flips = $countones(r.upset[4*half + w]);
          if (half == injected_flit && w == 0) begin
            flips += int'(cfg_reg[1][1:0]);
          end
          uncorrectable[w] = flips == 2 || (flips == 1 && bad_words[w]);
        end
        if (uncorrectable != '0) begin
          bad_words     = bad_words | uncorrectable;
          wbuf_ue       = 1;
          cfg_reg[2][3] = 1'b1;
          count(4);
        end

        // Uncorrectable words leave with every strobe set
        for (int w = 0; w < 4; w++) begin
          if (uncorrectable[w]) begin
            beat.strb[8*w +: 8] = 8'hFF;
          end
        end
        beat.user      = bad_words;
        beat.data_care = byte_mask(beat.strb) & ~word_mask(bad_words);
        beat.last      = (k == r.flits - 1);
        r.w.push_back(beat);
        resp = worse_resp(resp, axi_resp_for({r.flit.addr[47:6], half, 5'b0}));
      end
      cfg_reg[1][1:0] = 2'd0;

      if (!resp_failed(resp)) begin
        foreach (r.w[k]) begin
          apply_write(r.line, (r.flits == 2) ? k[0] : r.flit.addr[5], r.w[k].data, r.w[k].strb, r.w[k].user);
        end
      end else begin
        cfg_reg[2][5] = 1'b1;
      end

      if (resp_failed(resp)) begin
        add_rsp(r, RSP_COMP, resp_err_for(resp));
      end else begin
        add_rsp(r, RSP_COMP, wbuf_ue ? RESPERR_DERR : RESPERR_OK);
      end

      r.has_aw = 1;
      if (r.flits == 2) begin
        r.aw = axi_attributes(r, {r.flit.addr[47:6], 6'b0}, 2, 0);
      end else begin
        r.aw = axi_attributes(r, {r.flit.addr[47:5], 5'b0}, 1, 0);
      end
    endfunction

    // Half of the line whose flit the bench sends first
    function bit first_flit_half(snb_ref_req r);
      if (r.flits == 1) begin
        return r.flit.addr[5];
      end
      return r.reverse_data;
    endfunction

    // ------------------------------------------------------------------------
    // Configuration window
    // ------------------------------------------------------------------------

    function logic [255:0] cfg_block(logic [63:0] regs[8], logic [6:0] block);
      logic [255:0] data;
      data = '0;
      if (block <= 7'd1) begin
        for (int i = 0; i < 4; i++) begin
          data[64*i +: 64] = regs[4 * int'(block) + i];
        end
      end
      return data;
    endfunction

    function logic [255:0] cfg_block_care(logic [6:0] block);
      logic [255:0] care;
      care = '1;
      if (block <= 7'd1) begin
        for (int i = 0; i < 4; i++) begin
          care[64*i +: 64] = cfg_known[4 * int'(block) + i];
        end
      end
      return care;
    endfunction

    function void predict_cfg_read(snb_ref_req r);
      logic [6:0] block;
      block = r.flit.addr[11:5];
      if (r.flit.order != 2'b00) begin
        add_rsp(r, RSP_READRECEIPT, RESPERR_OK);
      end
      r.dat.push_back(dat_item(r, DAT_COMPDATA, r.flit.addr[5], cfg_block(cfg_reg, block),
                               cfg_block_care(block), 4'h0, RESPERR_OK));
      if (cfg_open_write != null) begin
        r.alt_dat.push_back(dat_item(r, DAT_COMPDATA, r.flit.addr[5], cfg_block(cfg_open_write.cfg_before, block),
                                     cfg_block_care(block), 4'h0, RESPERR_OK));
      end
    endfunction

    // The order of the clear and the count of one flit is not given, so a
    // window write with a DataCheck error that clears DCHK_COUNT or
    // ERR_STATUS[0] leaves them unknown until a clean write clears them.
    function void predict_cfg_write(snb_ref_req r);
      logic [255:0] data;
      logic [31:0]  be;
      logic [6:0]   block;
      bit           bad_check;
      bit           taken;
      bit           undecoded;
      r.flits = 1;
      add_rsp(r, RSP_DBIDRESP, RESPERR_OK);
      add_rsp(r, RSP_COMP, RESPERR_OK);
      r.cfg_before = cfg_reg;
      if (r.cancel) begin
        return;
      end
      block     = r.flit.addr[11:5];
      data      = r.wdata[256*r.flit.addr[5] +: 256];
      be        = r.wbe[32*r.flit.addr[5] +: 32];
      bad_check = r.wbad_check[32*r.flit.addr[5] +: 32] != '0;
      count_bad_checks(r);
      take_injection(r, taken, undecoded);
      if (undecoded) begin
        r.rsp[1].care.resp_err = '0;
      end
      cfg_open_write = r;
      if (block > 7'd1) begin
        return;
      end
      for (int i = 0; i < 4; i++) begin
        int          index;
        logic [63:0] value;
        logic [63:0] mask;
        index = 4 * int'(block) + i;
        value = data[64*i +: 64];
        for (int b = 0; b < 8; b++) begin
          mask[8*b +: 8] = {8{be[8*i + b]}};
        end
        if (be[8*i +: 8] == '0) begin
          continue;
        end
        case (index)
          // A flit that takes the injection clears the field, also when it
          // sets the field again.
          1: begin
            cfg_reg[1] = {60'h0, (cfg_reg[1][3:0] & ~mask[3:0]) | (value[3:0] & mask[3:0])};
            if (taken) begin
              cfg_reg[1][1:0] = 2'd0;
            end
          end
          2: begin
            cfg_reg[2] = cfg_reg[2] & ~(value & mask);
            if (value[0] && mask[0]) begin
              cfg_known[2][0] = !bad_check;
            end
            if (value[3] && mask[3]) begin
              cfg_known[2][3] = !undecoded;
            end
          end
          3:       cfg_reg[3] = '0;
          4: begin
            cfg_reg[4]   = '0;
            cfg_known[4] = undecoded ? 64'hFFFF_FFFF_0000_0000 : '1;
          end
          5: begin
            cfg_reg[5]   = '0;
            cfg_known[5] = bad_check ? 64'hFFFF_FFFF_0000_0000 : '1;
          end
          7:       cfg_reg[7] = (cfg_reg[7] & ~mask) | (value & mask);
          default: ;
        endcase
      end
    endfunction

    // Called once the Comp of a window write has been seen
    function void cfg_write_done(snb_ref_req r);
      if (cfg_open_write == r) begin
        cfg_open_write = null;
      end
    endfunction

    // Window accesses the block refuses: full flow with NDERR, no effect
    function void predict_bad_read(snb_ref_req r);
      int beats;
      beats = (r.flit.size == 3'd6) ? 2 : 1;
      if (r.flit.order != 2'b00) begin
        add_rsp(r, RSP_READRECEIPT, RESPERR_OK);
      end
      for (int k = 0; k < beats; k++) begin
        r.dat.push_back(dat_item(r, DAT_COMPDATA, r.flit.addr[5] ^ k[0], '0, '1, 4'h0, RESPERR_NDERR));
      end
    endfunction

    // A cancelled write also completes with NDERR, because the refusal sets
    // the RespErr of whichever flow its opcode takes.
    function void predict_bad_write(snb_ref_req r);
      bit taken;
      bit undecoded;
      r.flits = (r.flit.size == 3'd6) ? 2 : 1;
      add_rsp(r, RSP_DBIDRESP, RESPERR_OK);
      add_rsp(r, RSP_COMP, RESPERR_NDERR);
      count_bad_checks(r);
      take_injection(r, taken, undecoded);
    endfunction

    // ------------------------------------------------------------------------
    // Opcodes completed with NDERR and no AXI transfer
    // ------------------------------------------------------------------------

    function void predict_read_sep(snb_ref_req r);
      int beats;
      add_rsp(r, RSP_READRECEIPT, RESPERR_OK);
      beats = (r.flit.size == 3'd6) ? 2 : 1;
      for (int k = 0; k < beats; k++) begin
        r.dat.push_back(dat_item(r, DAT_DATASEPRESP, r.flit.addr[5] ^ k[0], '0, '1, 4'h0, RESPERR_NDERR));
      end
    endfunction

    function void predict_sunk_write(snb_ref_req r);
      bit taken;
      bit undecoded;
      r.flits = (r.kind == KIND_WRITE_CMO && r.flit.size == 3'd6) ? 2 : 1;
      add_rsp(r, RSP_COMPDBIDRESP, RESPERR_NDERR);
      count_bad_checks(r);
      take_injection(r, taken, undecoded);
    endfunction

    // The atomic CompData goes to SrcID with TxnID.
    function void predict_atomic_load(snb_ref_req r);
      dat_expect_t e;
      bit          taken;
      bit          undecoded;
      r.flits = 1;
      add_rsp(r, RSP_DBIDRESP, RESPERR_OK);
      count_bad_checks(r);
      take_injection(r, taken, undecoded);
      e = dat_item(r, DAT_COMPDATA, r.flit.addr[5], '0, '1, 4'h0, RESPERR_NDERR);
      e.value.tgt_id = r.flit.src_id;
      e.value.txn_id = r.flit.txn_id;
      r.dat.push_back(e);
    endfunction

  endclass

endpackage
