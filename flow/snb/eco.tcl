# ============================================================================
# eco.tcl
# Timing ECO on the routed database of snb
# ============================================================================

# ECO_CORNERS names the corners loaded in this session. Setup and slew are
# repaired when SS is loaded, hold when FF is. A hold session loads FF
# alone, so that the fast view carries only fast delays.
set corners {SS FF}
if {[info exists ::env(ECO_CORNERS)]} {
  set corners [split $::env(ECO_CORNERS) +]
}
source flow/snb/setup.tcl

set mode      [env_or MODE high]
set sdc_shift [env_or SDC_SHIFT constraints/snb_shift.sdc]
set sdc       [dict get [list high $sdc_high low $sdc_low shift $sdc_shift] $mode]
set input     [env_or STAGE_IN  $build_dir/finish/snb.odb]
set output    [env_or STAGE_OUT $build_dir/eco/snb.odb]
set spef_in   [env_or SPEF_IN   [file rootname $input].spef]
set mends     [env_or ECO_MENDS ""]
file mkdir [file dirname $output]

read_db $input
source flow/lib/settings.tcl
set ::clock_tree_built 1
read_sdc_checked $sdc

set stage_start [clock seconds]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extracted parasitics of the routed design, one file a corner. The kit has
# one set of extraction rules, so both corners default to the same file.
# With one corner loaded the timer has no corner names
proc read_view_spef {path} {
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      read_spef -corner $corner $path
    }
  } else {
    read_spef $path
  }
}
read_view_spef $spef_in

puts "eco: $mode $corners before"
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Cells already placed are locked so that legalization moves only what the
# ECO adds or resizes.
remove_fillers

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

if {"SS" in $corners} {
  repair_design
  if {$mode ne "shift"} {
    repair_timing -setup -setup_margin 0 -max_passes 5
  }
}
if {"FF" in $corners} {
  repair_timing -hold -hold_margin 4 -max_buffer_percent 5
}

# Endpoints that hold repair leaves behind (RSZ-0064) are mended by hand in
# a file of insert_buffer commands, each with -load_pins, -buffer_cell,
# -buffer_name and -net_name.
if {$mends ne ""} {
  source $mends
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net on a new or resized cell loses its wires and is routed again
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "FIGURE eco_changed_cells $changed"

global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# A session that starts from a database has no routes of its own, so the
# global router has just given every net a guide, and the detailed router
# routes every net that has one. Only the nets that lost their wires keep
# their guides, so that every other net stays as it was routed.
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
  } else {
    incr guided
  }
}
puts "FIGURE eco_rerouted_nets $guided"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_thread_count [env_or ROUTE_THREADS 8]
detailed_route \
  -output_drc $report_dir/eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

if {[check_antennas] > 0} {
  error "eco: antenna violations after detailed routing"
}

set markers 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set report [open $report_dir/eco_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $report
}
# Markers that remain go to the sign-off DRC, as after the main route
puts "FIGURE eco_router_violations $markers"

# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
check_supplies

write_db      $output
write_def     [file rootname $output].def
write_verilog [file rootname $output].v
write_verilog -include_pwr_gnd [file rootname $output]_pg.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $output].spef

read_view_spef [file rootname $output].spef
puts "eco: $mode $corners after"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "FIGURE eco_seconds [expr {[clock seconds] - $stage_start}]"
