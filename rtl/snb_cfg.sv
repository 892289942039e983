// ============================================================================
// snb_cfg.sv
// Configuration registers of the reserved window
// ============================================================================

module snb_cfg
  import snb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Window writes
  input  logic                wr_valid,
  input  logic [6:0]          wr_block,
  input  logic [DATA_W-1:0]   wr_data,
  input  logic [BE_W-1:0]     wr_be,

  // Window reads
  input  logic [6:0]          rd_block,
  output logic [DATA_W-1:0]   rd_data,

  // Error injection
  output logic [1:0]          inj_wbuf,
  input  logic                inj_wbuf_done,
  output logic [1:0]          inj_rbuf,
  input  logic                inj_rbuf_taken,

  // Error events
  input  logic                dchk_event,
  input  logic                rbuf_ce_event,
  input  logic                rbuf_ue_event,
  input  logic [ADDR_W-1:0]   rbuf_ue_addr,
  input  logic [1:0]          wbuf_ue_beats,
  input  logic                axi_rd_err_event,
  input  logic                axi_wr_err_event
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam int REG_ECC_INJECT = 1;
  localparam int REG_ERR_STATUS = 2;
  localparam int REG_CE_COUNT   = 3;
  localparam int REG_UE_COUNT   = 4;
  localparam int REG_DCHK_COUNT = 5;
  localparam int REG_SCRATCH    = 7;

  localparam logic [63:0] ID_VALUE = {16'h534E, 8'h42, 8'h01, 8'(RD_TRACKERS), 8'(WR_TRACKERS), 16'h0000};

  logic [3:0]        ecc_inject;
  logic [5:0]        err_status;
  logic [31:0]       ce_count;
  logic [31:0]       ue_count;
  logic [31:0]       dchk_count;
  logic [ADDR_W-1:0] err_addr;
  logic [63:0]       scratch;

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------
  // Register k sits in block k/4, lane k%4 of the 32-byte flit
  logic [7:0]  reg_hit;
  logic [7:0]  reg_be   [8];
  logic [63:0] reg_data [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      reg_be[k]   = wr_be[8*(k%4) +: 8];
      reg_data[k] = wr_data[64*(k%4) +: 64];
      reg_hit[k]  = wr_valid && wr_block == 7'(k/4) && reg_be[k] != 8'h00;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic [1:0] ue_increment;
  logic       wbuf_ue_event;

  // UE_COUNT counts read flits and W beats (interface section 6). A write's
  // W beats with an uncorrectable word, at most two, are counted at its Comp.
  assign ue_increment = 2'(rbuf_ue_event) + wbuf_ue_beats;
  assign wbuf_ue_event = wbuf_ue_beats != 2'd0;

  // A write wins over a clear or a count in the same cycle. A new error wins
  // over a write-one-to-clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_inject <= '0;
      err_status <= '0;
      ce_count   <= '0;
      ue_count   <= '0;
      dchk_count <= '0;
      err_addr   <= '0;
      scratch    <= '0;
    end else begin
      if (inj_wbuf_done)
        ecc_inject[1:0] <= 2'b00;
      if (inj_rbuf_taken)
        ecc_inject[3:2] <= 2'b00;
      if (reg_hit[REG_ECC_INJECT] && reg_be[REG_ECC_INJECT][0])
        ecc_inject <= reg_data[REG_ECC_INJECT][3:0];

      if (reg_hit[REG_ERR_STATUS] && reg_be[REG_ERR_STATUS][0])
        err_status <= (err_status & ~reg_data[REG_ERR_STATUS][5:0]) | {axi_wr_err_event, axi_rd_err_event,
                      wbuf_ue_event, rbuf_ue_event, rbuf_ce_event, dchk_event};
      else
        err_status <= err_status | {axi_wr_err_event, axi_rd_err_event,
                      wbuf_ue_event, rbuf_ue_event, rbuf_ce_event, dchk_event};

      if (reg_hit[REG_CE_COUNT])
        ce_count <= '0;
      else if (rbuf_ce_event && ce_count != '1)
        ce_count <= ce_count + 32'd1;

      if (reg_hit[REG_UE_COUNT])
        ue_count <= '0;
      else if (ue_count > 32'hFFFF_FFFF - 32'(ue_increment))
        ue_count <= '1;
      else
        ue_count <= ue_count + 32'(ue_increment);

      if (reg_hit[REG_DCHK_COUNT])
        dchk_count <= '0;
      else if (dchk_event && dchk_count != '1)
        dchk_count <= dchk_count + 32'd1;

      if (rbuf_ue_event)
        err_addr <= rbuf_ue_addr;

      for (int b = 0; b < 8; b++) begin
        if (reg_hit[REG_SCRATCH] && reg_be[REG_SCRATCH][b])
          scratch[8*b +: 8] <= reg_data[REG_SCRATCH][8*b +: 8];
      end
    end
  end

  assign inj_wbuf = ecc_inject[1:0];
  assign inj_rbuf = ecc_inject[3:2];

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  always_comb begin
    case (rd_block)
      7'd0:    rd_data = {64'(ce_count), 64'(err_status), 64'(ecc_inject), ID_VALUE};
      7'd1:    rd_data = {scratch, 64'(err_addr), 64'(dchk_count), 64'(ue_count)};
      default: rd_data = '0;
    endcase
  end

endmodule
