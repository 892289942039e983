# ============================================================================
# snb_functional.sdc
# Clocks, ports and crossings of the high and low modes
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name mesh_clk  -period 1000 [get_ports mesh_clk]
create_clock -name mem_pll_a -period 938  [get_ports mem_pll_a]
create_clock -name mem_pll_b -period 1250 [get_ports mem_pll_b]

# mem_clk follows the PLL that the mode selects, and it replaces both PLL
# clocks downstream of the merge gate. It is combinational so that its source
# latency runs through the gate and not through the falling-edge enable flops.
# mem_clk_sel is not held by case analysis, because it reaches the gates only
# through those flops, and both enables and their gating checks stay timed.
create_generated_clock -name mem_clk -combinational -divide_by 1 \
  -source [get_ports $mem_source] -master_clock $mem_source \
  [get_pins u_mem_clk_mux.u_merge/Y]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional clocks pass both DFT clock muxes
set_case_analysis 0 [get_ports scan_mode]

# Scan flops capture D
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates, drivers and loads
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register files have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# CHI ports, mesh_clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set mesh_outside [at_mean_arrival mesh_clk]
set chi_inputs   [get_ports chi_* -filter "direction == input"]
set chi_outputs  [get_ports chi_* -filter "direction == output"]

set_input_delay  {*}$mesh_outside -max 400 $chi_inputs
set_input_delay  {*}$mesh_outside -min 0   $chi_inputs
set_output_delay {*}$mesh_outside -max 400 $chi_outputs
set_output_delay {*}$mesh_outside -min 0   $chi_outputs

# ----------------------------------------------------------------------------
# AXI ports, mem_clk
# ----------------------------------------------------------------------------
set mem_outside  [at_mean_arrival mem_clk]
set axi_inputs   [get_ports axi_* -filter "direction == input"]
set axi_outputs  [get_ports axi_* -filter "direction == output"]

set_input_delay  {*}$mem_outside -max $axi_delay $axi_inputs
set_input_delay  {*}$mem_outside -min 0          $axi_inputs
set_output_delay {*}$mem_outside -max $axi_delay $axi_outputs
set_output_delay {*}$mem_outside -min 0          $axi_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Each chain lies in one domain, so its ports take the clock of the register
# at their far end. An unstitched port defaults to mesh_clk.
set mem_registers [dict create]
foreach cell [all_registers -clock mem_clk -cells] {
  dict set mem_registers [get_full_name $cell] 1
}

foreach port [get_ports scan_in*] {
  set outside $mesh_outside
  foreach cell [sta::get_fanout -from $port -endpoints_only -flat -only_cells] {
    if {[dict exists $mem_registers [get_full_name $cell]]} {
      set outside $mem_outside
    }
  }
  set_input_delay {*}$outside -max 400 $port
  set_input_delay {*}$outside -min 0   $port
}

foreach port [get_ports scan_out*] {
  set outside $mesh_outside
  foreach cell [sta::get_fanin -to $port -startpoints_only -flat -only_cells] {
    if {[dict exists $mem_registers [get_full_name $cell]]} {
      set outside $mem_outside
    }
  }
  set_output_delay {*}$outside -max 400 $port
  set_output_delay {*}$outside -min 0   $port
}

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# The resets and mem_clk_sel have no clock of their own. Each reaches only
# synchronizer chains and asynchronous reset pins, so its arrival is bounded
# from the pin and its hold is left to the synchronizers.
set async_inputs [get_ports {mesh_rst_n mem_rst_n mem_clk_sel}]
set_max_delay 800 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# ----------------------------------------------------------------------------
# Crossings between mesh_clk and mem_clk
# ----------------------------------------------------------------------------
proc first_stages {clock} {
  set stages {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match {*u_sync_*.stage1*} [get_full_name $cell]]} {
      lappend stages $cell
    }
  }
  return $stages
}

set mesh_first [first_stages mesh_clk]
set mem_first  [first_stages mem_clk]

# Gray pointer bits and status levels into the mesh side's first stages. The
# clocks are unrelated, so the arrival is bounded without clock latency and
# the synchronizer resolves hold.
set_max_delay 800 -ignore_clock_latency -from [get_clocks mem_clk] -to $mesh_first
set_false_path -hold -from [get_clocks mem_clk] -to $mesh_first

# Gray pointer bits and status levels into the mem side's first stages, as above
set_max_delay 800 -ignore_clock_latency -from [get_clocks mesh_clk] -to $mem_first
set_false_path -hold -from [get_clocks mesh_clk] -to $mem_first

# Completion FIFO words are read on mesh_clk only after their write pointer
# has passed a synchronizer, which is two mesh_clk edges after the write, so
# their paths share the pointer's bound.
set completion_store [get_cells u_cmpl_fifo.*store*]
set_max_delay 800 -ignore_clock_latency -from $completion_store -to [get_clocks mesh_clk]
set_false_path -hold -from $completion_store -to [get_clocks mesh_clk]

# A write-buffer row's poison marks are written on mesh_clk with the row, and
# the mem side reads them only for a write request that has crossed the
# request FIFO, whose write pointer passes a synchronizer after the row is
# written, so their paths share the pointer's bound.
set mark_store [get_cells u_wbuf.mark_store*]
set_max_delay 800 -ignore_clock_latency -from $mark_store -to [get_clocks mem_clk]
set_false_path -hold -from $mark_store -to [get_clocks mem_clk]

# ----------------------------------------------------------------------------
# Crossings inside the memory clock mux
# ----------------------------------------------------------------------------
# The mem_pll_a side's request is blocked by the mem_pll_b enable. The first
# stage is bounded like the pointers above and the stage after it resolves hold.
set_max_delay 800 -ignore_clock_latency -from [get_clocks mem_pll_b] -to [get_cells u_mem_clk_mux.*a_stage1*]
set_false_path -hold -from [get_clocks mem_pll_b] -to [get_cells u_mem_clk_mux.*a_stage1*]

# The mem_pll_b side's request is blocked by the mem_pll_a enable, as above
set_max_delay 800 -ignore_clock_latency -from [get_clocks mem_pll_a] -to [get_cells u_mem_clk_mux.*b_stage1*]
set_false_path -hold -from [get_clocks mem_pll_a] -to [get_cells u_mem_clk_mux.*b_stage1*]
