# ============================================================================
# eco_func_lib.tcl
# Procedures of the functional ECO's patch step and of its mend
# ============================================================================
# Sourced by eco_func.tcl and eco_func_mend.tcl after the database and the
# high mode's constraints are read.

# With several corners loaded, setup and slew are the worst over them (SS)
# and hold too (FF).
proc report_eco_timing {when} {
  puts "eco_func: high $::corners $when"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts [format "FIGURE eco_func_setup_wns_%s_ps %.1f" $when [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts [format "FIGURE eco_func_setup_tns_%s_ps %.1f" $when [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts [format "FIGURE eco_func_hold_wns_%s_ps %.1f" $when [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts "FIGURE eco_func_hold_violations_$when [sta::endpoint_violation_count min]"
  puts "FIGURE eco_func_slew_violations_$when [sta::max_slew_violation_count]"
}

# Extracted parasitics, one file for every loaded corner (the kit has one
# set of extraction rules)
proc read_view_spef {path} {
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      read_spef -corner $corner $path
    }
  } else {
    read_spef $path
  }
}

# Markers in a router report, and the signal nets that they name
proc router_markers {drc_report} {
  set markers 0
  set nets {}
  if {![file exists $drc_report]} {
    return [list 0 {}]
  }
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
    foreach {source name} [regexp -all -inline {net:(\S+)} $line] {
      lappend nets $name
    }
  }
  close $report
  return [list $markers [lsort -unique $nets]]
}

# After the detailed route: markers and open nets stop the step (exit code
# 4, with the database in <output>_failed.odb); otherwise fill, supplies,
# the database, DEF, netlists and SPEF of the step are written.
proc finish_patch_step {drc_report output} {
  global platform_dir stage_start
  set block [ord::get_db_block]
  set markers [lindex [router_markers $drc_report] 0]
  puts "FIGURE eco_func_router_violations $markers"

  set open_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr open_nets
    }
  }
  puts "FIGURE eco_func_unrouted_nets $open_nets"
  if {$open_nets > 0} {
    write_db [file rootname $output]_failed.odb
    error "eco_func: $open_nets unrouted nets"
  }
  if {$markers > 0} {
    write_db [file rootname $output]_failed.odb
    puts "eco_func: $markers router markers, database in [file rootname $output]_failed.odb"
    exit 4
  }

  if {[check_antennas] > 0} {
    error "eco_func: antenna violations after detailed routing"
  }

  # Fill and views
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  puts "FIGURE eco_func_renamed_nets $renamed"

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
  report_eco_timing after
  puts "FIGURE eco_func_seconds [expr {[clock seconds] - $stage_start}]"
}

# A net made anew with the same name, type, rule and pins. Inside an
# incremental global route this marks it for routing.
proc remake_net {net} {
  set block  [ord::get_db_block]
  set name   [$net getName]
  set type   [$net getSigType]
  set rule   [$net getNonDefaultRule]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach bterm $bterms {
    $bterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
  return $net
}
