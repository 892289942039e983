# ============================================================================
# snb_eco.toml
# Sign-off configuration of snb after the poison-mark ECO
# ============================================================================
# The ECO changes the function of the released database (release 1.2) by the
# patch eco/poison_mark.patch, which make applies to a copy of the RTL and
# testbench in build/eco/src. The limits are the locked ones, unchanged.

include = ["signoff/snb.limits.toml", "signoff/snb_power.toml"]
design  = "eco/design.json"

# About 85,000 instances after routing, so every tool gets four times its
# usual time-out
patience = 4

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/snb/eco_func/synth/snb.v"
odb   = "build/snb/eco_func/final/snb.odb"
gds   = "build/snb/eco_func/final/snb.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The ECO starts from the released database and keeps its pins, pin order,
# outline and the placement of every cell that it does not remove.
[frozen]
start = "build/snb/final/snb.odb"
keep  = ["pins", "pin_order", "outline", "placement"]
# frozen except: begin (written by flow/frozen_except.py)
# frozen except: end

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "high"
sdc  = ["constraints/snb_high.sdc", "eco/poison_mark.sdc"]

[[mode]]
name = "low"
sdc  = ["constraints/snb_low.sdc", "eco/poison_mark.sdc"]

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
# Goals of the ECO
# ----------------------------------------------------------------------------
# First set before run r29a from the trial on the clock-tree database (4,493
# patch cells, 81 repair buffers, 1,574 dead gates swept, about 6,000 nets
# with new pins) for an incremental route of the changed nets: 5,500 cells
# added, 2,000 removed and 9,000 nets rerouted. That route did not converge
# at this size (runs r29a and r30b), so the patch step routes the whole
# design again, keeping only the clock nets that the patch leaves alone.
# Set again during run r31, from run r30c's figures: 5,306 cells added by
# the patch step and 275 by the first timing step, 943 removed, and 90,978
# signal wires destroyed and routed again; run r31 adds the hold repair at
# FF on global-route wires ahead of the route.
[[goal]]
figure = "cells_added"
max    = 7000

[[goal]]
figure = "cells_removed"
max    = 2000

[[goal]]
figure = "nets_rerouted"
max    = 95000
