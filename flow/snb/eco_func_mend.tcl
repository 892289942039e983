# ============================================================================
# eco_func_mend.tcl
# Router markers left by the patch step's detailed route
# ============================================================================
# The patch step's full route can end with a few markers (run r30c: one
# M2 spacing marker between a wire of axi_awaddr[36] and the pin shapes at
# the south edge). This step reads its database (step0_patch_failed.odb),
# makes each net named in a marker anew, so that the incremental global
# route gives it new guides, routes those nets with the pass schedule of
# the timing ECO (eco.tcl), and then finishes as the patch step does: fill,
# supplies, database, DEF, netlists and SPEF.

set corners {SS FF}
source flow/snb/setup.tcl

set input   [env_or STAGE_IN  $build_dir/eco_func/step0_patch_failed.odb]
set output  [env_or STAGE_OUT $build_dir/eco_func/step0_patch.odb]
set drc_in  [env_or DRC_IN    $report_dir/eco_drc_step0_patch.rpt]
set step    [file rootname [file tail $output]]_mend

read_db $input
source flow/lib/settings.tcl
set ::clock_tree_built 1
read_sdc_checked $sdc_high
read_sdc_checked [env_or ECO_MARK_SDC eco/poison_mark.sdc]
source flow/snb/eco_func_lib.tcl

set stage_start [clock seconds]
set block [ord::get_db_block]

lassign [router_markers $drc_in] markers names
puts "FIGURE eco_func_mend_markers_in $markers"
if {$markers == 0 || [llength $names] == 0} {
  error "eco_func_mend: $drc_in names no marker with a net"
}

# Each net named in a marker is made anew inside the incremental global
# route, which marks it for routing.
global_route -start_incremental
set remade 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "eco_func_mend: marker net $name is not a signal net of the database"
  }
  remake_net $net
  puts "eco_func_mend: $name made anew"
  incr remade
}
global_route -end_incremental
puts "FIGURE eco_func_mend_nets $remade"

# The pass schedule of the timing ECO (eco.tcl)
set first_pass {35 0 3 8 0 8 0.95 3 1}
set cleanup_passes {
  {7  0 8  8 32 16 0.95 0 0}
  {7 -1 8  8 32 16 0.95 0 0}
  {7 -2 8  8 32 16 0.95 0 0}
  {7 -3 8  8 32 16 0.95 0 0}
  {7  0 8 16 32 24 0.95 0 0}
  {7 -1 8 16 32 24 0.95 0 0}
  {7 -2 8 16 32 32 0.95 0 0}
}
set route_start [clock seconds]
set drc_report $report_dir/eco_drc_$step.rpt
file delete $drc_report
set_thread_count [env_or ROUTE_THREADS 8]
detailed_route -single_step_dr -output_drc $drc_report -verbose 1
drt::step_dr {*}$first_pass
foreach pass $cleanup_passes {
  if {[detailed_route_num_drvs] == 0} {
    break
  }
  drt::step_dr {*}$pass
}
drt::step_end
puts "FIGURE eco_func_mend_route_seconds [expr {[clock seconds] - $route_start}]"

finish_patch_step $drc_report $output
