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
#
# A pin whose access point no longer meets its old wires stops the router
# with DRT-1231, also on a net that the mend did not touch (run r31d: the
# scan enable of u_req_decode.rd_hold_index[40]_reg). The net of each such
# pin is then listed in the again file (AGAIN_FILE) and the step exits with
# code 3 before it writes anything; eco.mk runs it again on the same input,
# and the nets in the again file are made anew with the marker nets. A
# second detailed_route in one session does not see wires destroyed after
# the first, so the retry is a session of its own.
#
# A mend that ends with markers of its own writes its database in place of
# its input (exit code 4, as the route step), and eco.mk runs it again with
# its own marker report as DRC_IN. Markers on a kept clock wire beside a
# supply or tap shape (run r32a: 46, on 16 clock nets) can only go with a
# new route of the clock net, since the router does not rip up a wire
# without a guide; the supply net itself stays as it is. The again file
# stays over those rounds: in r32 the same scan-enable pin stopped each
# session whose mend did not make its net anew.

set corners {SS FF}
source flow/snb/setup.tcl

set input   [env_or STAGE_IN  $build_dir/eco_func/step0_patch_failed.odb]
set output  [env_or STAGE_OUT $build_dir/eco_func/step0_patch.odb]
set drc_in  [env_or DRC_IN    $report_dir/eco_drc_step0_patch.rpt]
set step    [file rootname [file tail $output]]_mend
set again_file [env_or AGAIN_FILE [file rootname $output]_mend.again]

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
set again_names {}
if {[file exists $again_file]} {
  set again [open $again_file]
  set again_names [lsort -unique [regexp -all -inline {\S+} [read $again]]]
  close $again
}
puts "FIGURE eco_func_mend_again_nets [llength $again_names]"
set names [lsort -unique [concat $names $again_names]]

# Each net named in a marker is made anew inside the incremental global
# route, which marks it for routing.
global_route -start_incremental
set remade 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_func_mend: marker net $name is not a net of the database"
  }
  # A supply net's shapes stay; the signal net beside it is made anew
  if {[$net isSpecial]} {
    puts "eco_func_mend: $name is a supply net and stays"
    continue
  }
  remake_net $net
  puts "eco_func_mend: $name made anew"
  incr remade
}
global_route -end_incremental
puts "FIGURE eco_func_mend_nets $remade"
if {$remade == 0} {
  error "eco_func_mend: $drc_in names no signal net"
}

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
set route_log $report_dir/eco_route_$step.log
file delete $drc_report
set_thread_count [env_or ROUTE_THREADS 8]
utl::redirectFileBegin $route_log
set failed [catch {
  detailed_route -single_step_dr -output_drc $drc_report -verbose 1
  drt::step_dr {*}$first_pass
  foreach pass $cleanup_passes {
    if {[detailed_route_num_drvs] == 0} {
      break
    }
    drt::step_dr {*}$pass
  }
  drt::step_end
} message]
utl::redirectFileEnd
set route_file [open $route_log]
set log [read $route_file]
close $route_file
puts -nonewline $log
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {[llength $pins] == 0} {
    error "eco_func_mend: detailed route failed: $message"
  }
  set again [open $again_file a]
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_func_mend: $pin has no access point and no net"
    }
    set name [[$iterm getNet] getName]
    if {$name in $names} {
      error "eco_func_mend: $pin has no access point, and its net $name was made anew in this session"
    }
    puts "eco_func_mend: $pin has no access point, its net $name goes to $again_file"
    puts $again $name
  }
  close $again
  puts "FIGURE eco_func_mend_route_seconds [expr {[clock seconds] - $route_start}]"
  exit 3
}
puts "FIGURE eco_func_mend_route_seconds [expr {[clock seconds] - $route_start}]"

finish_patch_step $drc_report $output
