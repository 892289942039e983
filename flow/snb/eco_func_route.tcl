# ============================================================================
# eco_func_route.tcl
# Detailed route of the functional patch
# ============================================================================
# Reads the patch step's database after its global route and repair
# (step0_grt.odb, from eco_func.tcl) and routes every net in detail with
# the router's own schedule, as the released route does. The clock nets
# that the patch left alone keep their released wires: every net that has
# wires here is one of them, and it loses the guide that the global route
# gave it, so that the router reads it as routed and does not rip it up.

set corners {SS FF}
source flow/snb/setup.tcl

set input   [env_or STAGE_IN  $build_dir/eco_func/step0_grt.odb]
set output  [env_or STAGE_OUT $build_dir/eco_func/step0_patch.odb]
set step    [file rootname [file tail $output]]

read_db $input
source flow/lib/settings.tcl
set ::clock_tree_built 1
read_sdc_checked $sdc_high
read_sdc_checked [env_or ECO_MARK_SDC eco/poison_mark.sdc]
source flow/snb/eco_func_lib.tcl

set stage_start [clock seconds]
set block [ord::get_db_block]

# A kept clock net whose sink the repair moved lost its wire there, and
# some such nets also came out of the incremental global route without a
# guide (57 in run r31c). Each net with neither is made anew inside an
# incremental global route, which then routes it.
proc unguided_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0 &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend found $net
    }
  }
  return $found
}

set unguided [unguided_nets]
puts "FIGURE eco_func_unguided_nets [llength $unguided]"
if {[llength $unguided] > 0} {
  global_route -start_incremental
  foreach net $unguided {
    puts "eco_func_route: [$net getName] has neither wire nor guide, made anew"
    remake_net $net
  }
  global_route -end_incremental
  set unguided [unguided_nets]
  puts "FIGURE eco_func_unguided_nets_after [llength $unguided]"
  if {[llength $unguided] > 0} {
    error "eco_func_route: [llength $unguided] nets have neither wire nor guide"
  }
}

set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getSigType] ne "CLOCK"} {
    error "eco_func_route: [$net getName] has wires and is no clock net"
  }
  $net clearGuides
  incr kept
}
puts "FIGURE eco_func_clock_nets_kept_wires $kept"

set route_start [clock seconds]
set drc_report $report_dir/eco_drc_$step.rpt
file delete $drc_report
set_thread_count [env_or ROUTE_THREADS 8]
detailed_route \
  -output_drc $drc_report \
  -droute_end_iter 64 \
  -verbose 1
puts "FIGURE eco_func_route_seconds [expr {[clock seconds] - $route_start}]"

# Markers stop the step with exit code 4 and its database in
# step0_patch_failed.odb, which eco_func_mend.tcl routes again around them.
finish_patch_step $drc_report $output
