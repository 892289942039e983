# ============================================================================
# settings.tcl
# Settings shared by every stage after the link
# ============================================================================

# ----------------------------------------------------------------------------
# Cells kept from repair
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin. Scan and clock-gate cells come only from their
# own steps.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# ----------------------------------------------------------------------------
# Fanout for repair
# ----------------------------------------------------------------------------
# Placement slew estimates let one BUFx10 keep 113 loads, which reached
# 391 ps of slew once routed (run r18). Repair splits nets above 32 loads.
set_max_fanout 32 [current_design]

# ----------------------------------------------------------------------------
# Routing layers and parasitics
# ----------------------------------------------------------------------------
source flow/lib/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
