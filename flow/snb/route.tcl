# ============================================================================
# route.tcl
# Global routing, repair and detailed routing of snb
# ============================================================================

set corners {SS FF}
source flow/snb/setup.tcl

set stage [env_or STAGE global]
set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
if {$stage eq "global"} {
  read_db $build_dir/cts.odb
  source flow/lib/settings.tcl
  set ::clock_tree_built 1
  read_sdc_checked $sdc_high

  # M2 carries the followpins and most M1 pin escapes, and M3 the vias down
  # to them. The SRAM pins and their rails sit on M4. The upper layers route
  # close to their nominal capacity.
  # Run r21a tried 0.65 and 0.50 on M2 and M3 to move demand upward. The
  # clock nets' estimates on global-route wires then grew (mem_clk late
  # tail 29.1 to 59.4 ps on the same tree), while r20 routed in detail in
  # five passes with the values below.
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4 0.25
  set_global_routing_layer_adjustment M5 0.15
  set_global_routing_layer_adjustment M6 0.15
  set_global_routing_layer_adjustment M7 0.15

  pin_access
  global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose

  # Hold on placement wires
  # The clock stage repairs hold to 4 ps and this stage to 15 ps. In run
  # r19 that left 3,098 endpoints, most of them scan hops (one SDFH hold
  # arc on SI has no scan-enable condition), to the repair on global-route
  # wires, where each buffer costs an incremental route: 68 minutes on one
  # thread. They are repaired here on the clock stage's placement wires
  # first. The buffers go in after global routing, inside an incremental
  # route, because placed before it they were routed together with the
  # clock nets and the late register tail grew from 19.0 and 17.0 ps to
  # 25.0 and 29.2 ps.
  global_route -start_incremental
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set step_start [clock seconds]
  set cells_before [llength [[ord::get_db_block] getInsts]]
  repair_timing -hold -hold_margin 15 -max_buffer_percent 30
  puts "FIGURE hold_buffers_placement [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"
  puts "FIGURE hold_placement_seconds [expr {[clock seconds] - $step_start}]"
  detailed_placement
  global_route -end_incremental

  # Repair at global-route parasitics
  estimate_parasitics -global_routing
  puts "route: before repair"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  source flow/snb/taps.tcl
  report_sram_plan

  # Margins for the routed wires. In run r17 a 79-load net that this repair
  # left at 320 ps of slew came to 347.8 ps after routing, and hold repaired
  # to +4 ps here missed by up to 9.4 ps at FF. In run r18 setup fell from
  # +0.03 ps here to -29.1 ps after routing.
  # scan_en and scan_mode are constant in high mode, and the resizer leaves
  # a constant net alone, so the scan-enable tree was repaired only once,
  # on placement wires in the clock stage: run r19 routed ten of its pins
  # to 323.9 ps against 320. Its case analysis is lifted for this repair.
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin 20 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  repair_timing -setup -setup_margin 30 -repair_tns 100 -max_passes 10

  # SRAM clock taps on global-route wires
  # The taps are sized after the setup repair and ahead of the hold repair,
  # which then sees nearly the final leads. On the r19 database the hold
  # repair and its incremental route moved no mesh_clk lead and the
  # mem_clk leads by up to 3.7 ps.
  set step_start [clock seconds]
  global_route -start_incremental
  size_sram_taps
  detailed_placement
  global_route -end_incremental

  # swapMaster outside the resizer leaves the tap nets on the estimator's
  # list of stale parasitics, and only a placement estimate empties it. A
  # global-route estimate alone left the list full, and the next repair
  # stopped with EST-0104 (run r19).
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  puts "FIGURE tap_sizing_seconds [expr {[clock seconds] - $step_start}]"
  report_sram_plan

  set step_start [clock seconds]
  set cells_before [llength [[ord::get_db_block] getInsts]]
  repair_timing -hold -hold_margin 15 -max_buffer_percent 30
  puts "FIGURE hold_buffers_global [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"
  puts "FIGURE hold_global_seconds [expr {[clock seconds] - $step_start}]"

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

  estimate_parasitics -global_routing
  puts "route: after repair"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_clock_skew
  report_sram_plan

  # Antennas
  # The ASAP7 technology LEF gives no antenna rules, so this normally finds
  # nothing. Jumpers need no diode cell, which the kit lacks.
  if {[check_antennas] > 0} {
    repair_antennas -jumper_only -iterations 3
    if {[check_antennas] > 0} {
      error "route: antenna violations remain after global routing"
    }
  }

  write_db $build_dir/grt.odb
  puts "FIGURE global_route_seconds [expr {[clock seconds] - $stage_start}]"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router's result depends on the thread count, so it is fixed here and
# not taken from the machine.
if {$stage eq "detail"} {
  read_db $build_dir/grt.odb
  source flow/lib/settings.tcl

  # ROUTE_ITERATIONS cuts the router short for a trial database, whose
  # markers then go to the sign-off DRC.
  set_thread_count [env_or ROUTE_THREADS 8]
  detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -output_maze $report_dir/route_maze.log \
    -droute_end_iter [env_or ROUTE_ITERATIONS 64] \
    -verbose 1

  if {[check_antennas] > 0} {
    error "route: antenna violations after detailed routing"
  }

  # Router markers
  set markers 0
  if {[file exists $report_dir/route_drc.rpt]} {
    set report [open $report_dir/route_drc.rpt]
    foreach line [split [read $report] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $report
  }
  puts "FIGURE router_violations $markers"

  # Nets left without wire
  set open_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr open_nets
    }
  }
  puts "FIGURE unrouted_nets $open_nets"

  puts "FIGURE detail_route_seconds [expr {[clock seconds] - $stage_start}]"
  # Router markers are left to the sign-off DRC and listed there, so the
  # database goes on to fill and GDS. Nets without wire stop the flow.
  if {$open_nets > 0} {
    write_db $build_dir/route_failed.odb
    error "route: $open_nets unrouted nets"
  }
  write_db $build_dir/route.odb
}
