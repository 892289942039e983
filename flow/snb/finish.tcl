# ============================================================================
# finish.tcl
# Fill, final checks and hand-off views of snb
# ============================================================================

source flow/snb/setup.tcl

set input     [env_or STAGE_IN  $build_dir/route.odb]
set final_dir [env_or FINAL_DIR $build_dir/final]
file mkdir $final_dir

read_db $input
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------
# A net that bears the name of an instance is refused by Verilog readers
# (Yosys, Verilator). Such a net takes a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "FIGURE renamed_nets $renamed"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only. Decap cells dropped in after routing can sit against
# M1 wires closer than the spacing rule allows.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement
check_supplies

if {[check_antennas] > 0} {
  error "finish: antenna violations"
}

set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr open_nets
  }
}
puts "FIGURE unrouted_nets $open_nets"
if {$open_nets > 0} {
  error "finish: $open_nets nets have no wire"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $final_dir/snb.odb
write_def     $final_dir/snb.def
write_verilog $final_dir/snb.v
write_verilog -include_pwr_gnd $final_dir/snb_pg.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/snb.spef

report_design_area
