# ============================================================================
# snb.toml
# Sign-off configuration of the flat block snb
# ============================================================================

include = ["signoff/snb.limits.toml", "signoff/snb_power.toml"]
design  = "design.json"

# About 85,000 instances after routing, so every tool gets four times its
# usual time-out
patience = 4

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/snb/synth/snb.v"
odb   = "build/snb/final/snb.odb"
gds   = "build/snb/final/snb.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "high"
sdc  = ["constraints/snb_high.sdc"]

[[mode]]
name = "low"
sdc  = ["constraints/snb_low.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/snb_shift.sdc"]

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------
# The platform's fakeregfile models have other ports, so each takes the
# project's own model. With SNB_UPSET defined (the bench's defines in
# design.json) the data buffer models also take row upsets that the
# testbench arms, in RTL and netlist runs alike, since they find their macro
# by instance path.
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement, so the RTL only declares the scan ports"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_req_fifo.wr_gray*", "u_req_fifo.rd_gray*",
          "u_cmpl_fifo.u_rc_fifo.wr_gray*", "u_cmpl_fifo.u_wc_fifo.wr_gray*"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop snb_sync in the reading domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_xing_ctrl.mesh_req_reg", "u_xing_ctrl.mesh_ack_reg",
          "u_xing_ctrl.mem_req_reg", "u_xing_ctrl.mem_ack_reg", "u_axi_issue.stale_wbeats_reg"]
reason = "reset handshake and write drain levels, each through a two-flop snb_sync in the other domain"

[[crossing]]
scheme   = "synchroniser"
from     = ["mem_clk_sel"]
gated_by = ["u_mem_clk_mux.en_a_reg", "u_mem_clk_mux.en_b_reg"]
reason   = "asynchronous set point from the memory controller, into two falling-edge stages on each PLL clock inside the clock mux"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_mem_clk_mux.en_a_reg", "u_mem_clk_mux.en_b_reg"]
gated_by = ["mem_clk_sel"]
reason   = "each PLL side's enable blocks the other side's request, which passes two falling-edge stages on the other PLL clock"

[[crossing]]
scheme = "reset"
from   = ["mesh_rst_n", "mem_rst_n"]
modes  = ["high", "low"]
reason = "asynchronous reset pins, asserted at once and released through snb_reset_sync in their own domain"

[[crossing]]
scheme = "other"
from   = ["mesh_rst_n", "mem_rst_n"]
modes  = ["shift"]
reason = "in scan mode the reset pins bypass the synchronizers and the tester holds them like the scan inputs"

# The register files carry the request FIFO, write data and read data across
# inside the macros, where the search does not look. Their reads follow the
# synchronized pointers just as the completion FIFO's words below do.
[[crossing]]
scheme = "qualified"
from   = ["u_cmpl_fifo.u_rc_fifo.store*", "u_cmpl_fifo.u_wc_fifo.store*"]
reason = "completion FIFO words, read on mesh_clk only after their Gray write pointer is synchronized"

# The write buffer's poison marks sit in flops beside the macros, one bit per
# word per row, written on mesh_clk with the row. The mem side reads a row's
# marks only for a write request that has crossed the request FIFO, whose
# write pointer passes a synchronizer after the row is written.
[[crossing]]
scheme = "qualified"
from   = ["u_wbuf.mark_store*"]
reason = "write-buffer poison marks, read on mem_clk with their row only after the write request crosses the request FIFO through its synchronized pointer"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["chi_rx_sactive", "chi_rxreq_flitpend", "chi_rxdat_flitpend"]
reason = "The flitpend inputs and chi_rx_sactive are not used (interface specification, sections 2.2 and 3.2). Flitpend is an early hint that the block does not need"

[[allow]]
what   = "unread_input"
names  = ["axi_bid[5]"]
reason = "AWID is {0, write tracker} (interface specification, section 5.1), so BID bit 5 carries nothing"

[[allow]]
what   = "unread_input"
names  = ["chi_rxreq_flit[49]", "chi_rxreq_flit[121]", "chi_rxreq_flit[122]", "chi_rxreq_flit[125]",
          "chi_rxreq_flit[126]", "chi_rxreq_flit[127]", "chi_rxreq_flit[128]", "chi_rxreq_flit[133]",
          "chi_rxreq_flit[134]", "chi_rxreq_flit[135]", "chi_rxreq_flit[136]", "chi_rxreq_flit[137]",
          "chi_rxreq_flit[138]", "chi_rxreq_flit[139]", "chi_rxreq_flit[140]", "chi_rxreq_flit[141]",
          "chi_rxreq_flit[142]", "chi_rxreq_flit[143]", "chi_rxreq_flit[144]", "chi_rxreq_flit[145]",
          "chi_rxreq_flit[146]"]
reason = "Request fields that the block does not use (interface specification, section 3.1): Endian, LikelyShared, AllowRetry, PCrdType, SnpAttr, DoDWT, LPID, Excl, ExpCompAck and TagOp"

[[allow]]
what   = "unread_input"
names  = ["chi_rxdat_flit[0]", "chi_rxdat_flit[1]", "chi_rxdat_flit[2]", "chi_rxdat_flit[3]",
          "chi_rxdat_flit[4]", "chi_rxdat_flit[5]", "chi_rxdat_flit[6]", "chi_rxdat_flit[7]",
          "chi_rxdat_flit[8]", "chi_rxdat_flit[9]", "chi_rxdat_flit[10]", "chi_rxdat_flit[11]",
          "chi_rxdat_flit[12]", "chi_rxdat_flit[13]", "chi_rxdat_flit[14]", "chi_rxdat_flit[15]",
          "chi_rxdat_flit[16]", "chi_rxdat_flit[17]", "chi_rxdat_flit[18]", "chi_rxdat_flit[19]",
          "chi_rxdat_flit[20]", "chi_rxdat_flit[21]", "chi_rxdat_flit[22]", "chi_rxdat_flit[23]",
          "chi_rxdat_flit[24]", "chi_rxdat_flit[25]", "chi_rxdat_flit[31]", "chi_rxdat_flit[32]",
          "chi_rxdat_flit[33]", "chi_rxdat_flit[34]", "chi_rxdat_flit[35]", "chi_rxdat_flit[36]",
          "chi_rxdat_flit[37]", "chi_rxdat_flit[38]", "chi_rxdat_flit[39]", "chi_rxdat_flit[40]",
          "chi_rxdat_flit[41]", "chi_rxdat_flit[42]", "chi_rxdat_flit[43]", "chi_rxdat_flit[44]",
          "chi_rxdat_flit[45]", "chi_rxdat_flit[46]", "chi_rxdat_flit[47]", "chi_rxdat_flit[48]",
          "chi_rxdat_flit[53]", "chi_rxdat_flit[54]", "chi_rxdat_flit[55]", "chi_rxdat_flit[56]",
          "chi_rxdat_flit[57]", "chi_rxdat_flit[58]", "chi_rxdat_flit[59]", "chi_rxdat_flit[60]",
          "chi_rxdat_flit[61]", "chi_rxdat_flit[62]", "chi_rxdat_flit[63]", "chi_rxdat_flit[64]",
          "chi_rxdat_flit[65]", "chi_rxdat_flit[66]", "chi_rxdat_flit[67]", "chi_rxdat_flit[68]",
          "chi_rxdat_flit[69]", "chi_rxdat_flit[70]", "chi_rxdat_flit[71]", "chi_rxdat_flit[72]",
          "chi_rxdat_flit[73]", "chi_rxdat_flit[74]", "chi_rxdat_flit[75]", "chi_rxdat_flit[76]",
          "chi_rxdat_flit[77]", "chi_rxdat_flit[78]", "chi_rxdat_flit[79]", "chi_rxdat_flit[81]",
          "chi_rxdat_flit[82]", "chi_rxdat_flit[83]", "chi_rxdat_flit[84]", "chi_rxdat_flit[85]",
          "chi_rxdat_flit[86]", "chi_rxdat_flit[87]", "chi_rxdat_flit[88]", "chi_rxdat_flit[89]",
          "chi_rxdat_flit[90]", "chi_rxdat_flit[91]", "chi_rxdat_flit[92]", "chi_rxdat_flit[93]"]
reason = "RXDAT uses only Opcode, TxnID, DataID, BE, Data, DataCheck and Poison (interface specification, section 3.1). A flit goes to write tracker TxnID[4:0] and row {TxnID[4:0], DataID[1]} (section 4.5), so TxnID[11:5] and DataID[0] are not read either"
