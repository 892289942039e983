# ============================================================================
# scan_swap.tcl
# Swap plain flops for their scan twins
# ============================================================================

# DFFHQN and DFFLQN become SDFH and SDFL of the same size and Vt, which keep
# D, CLK and QN. SI stays open until the chains are stitched.

set block   [ord::get_db_block]
set db      [ord::get_db]

# SE hangs on the port net, or on the output of a port buffer already there
set scan_en [[$block findBTerm scan_en] getNet]
set loads   [$scan_en getITerms]
if {[llength $loads] == 1} {
  set port_buffer [[lindex $loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set scan_en [[$port_buffer findITerm Y] getNet]
  }
}

# The clock mux and the reset synchronizers stay plain. The crossing handshake
# flops of snb_xing_ctrl are set synchronously by the synchronized reset, so
# they are swapped and stitched into the chains like any other flop.
set unscanned {u_mem_clk_mux.* u_mesh_reset_sync.* u_mem_reset_sync.*}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
    continue
  }

  set name [$inst getName]
  set skip 0
  foreach pattern $unscanned {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }

  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan_swap: no master SDF${edge}x${size}_ASAP7_75t_$vt for $name"
  }

  # odb swaps only masters with equal pins, so the twin is a new instance
  # under the same name on the same nets
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status   [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

puts "scan_swap: $swapped flops swapped, $kept kept plain"
