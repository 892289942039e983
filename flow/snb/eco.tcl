# ============================================================================
# eco.tcl
# Timing ECO on the routed database of snb
# ============================================================================

# ECO_CORNERS names the corners loaded in this session. Slew is repaired at
# the corner loaded, setup when SS is loaded, and hold when FF is loaded or
# SS misses it. A hold session loads FF alone, so that the fast view
# carries only fast delays.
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
set step      [file rootname [file tail $output]]
file mkdir [file dirname $output]

# Extracted parasitics of the routed design, one file a corner. The kit has
# one set of extraction rules, so both corners default to the same file.
# With one corner loaded the timer has no corner names.
proc read_view_spef {path} {
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      read_spef -corner $corner $path
    }
  } else {
    read_spef $path
  }
}

read_db $input
source flow/lib/settings.tcl
set ::clock_tree_built 1

# The port budgets take as reference the register nearest the mean clock
# arrival when the SDC is read, so the parasitics are read first, as
# sign-off does. Read the other way round, the wires are not yet annotated
# and the reference moved by 6 ps in shift at FF (run r23).
read_view_spef $spef_in
read_sdc_checked $sdc

# The fanout limit of settings.tcl guards the repairs on estimated wires.
# Here the slews come from extraction and are repaired as they are, and
# that limit would split every net above 32 loads (405 nets and 631
# buffers on the database of run r18).
set_max_fanout 1000 [current_design]

set stage_start [clock seconds]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
proc report_eco_timing {when} {
  puts "eco: $::mode $::corners $when"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts [format "FIGURE eco_setup_wns_%s_ps %.1f" $when [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts [format "FIGURE eco_setup_tns_%s_ps %.1f" $when [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts [format "FIGURE eco_hold_wns_%s_ps %.1f" $when [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts "FIGURE eco_slew_violations_$when [sta::max_slew_violation_count]"
}

report_eco_timing before

# ----------------------------------------------------------------------------
# Netlist before the edits
# ----------------------------------------------------------------------------
# Each instance keeps its master and origin, each net the pins it joins, so
# that every net whose pins change or move is found afterwards, including
# nets merged by a removed buffer or a pin swap.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

remove_fillers

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The resizer sees the extracted parasitics of every net it leaves alone,
# and no wire on the nets it changes (EST-0027), so slew and setup are
# repaired with margins for the wires that the router gives those nets.
global_route -start_incremental

# Every output port is driven by a buffer. One whose driver is a logic gate
# (axi_rready in run r23, a NOR gate that also feeds logic inside) gets a
# buffer after that gate, which then drives the port and the inside loads.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] &&
        ![regexp {^(BUF|INV|TIE|DFF|SDF|DHL|DLL|ICG)} $master]} {
      incr port_buffers
      puts "eco: output [$bterm getName] driven by $master gets a buffer"
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
        -buffer_name ${step}_port$port_buffers -net_name ${step}_port_net$port_buffers
      break
    }
  }
}
puts "FIGURE eco_port_buffers $port_buffers"

# ----------------------------------------------------------------------------
# SRAM clock tap trim
# ----------------------------------------------------------------------------
# The SRAM clock pins lead the registers on purpose (taps.tcl), and the
# earliest of them sets each domain's skew. The taps are sized on
# global-route wires, and the routed wires moved them: in run r24 the tap of
# u_rbuf.g_macro[4] rclk, a BUFx8 LVT on the root net, reached its pin at
# 193.1 ps at SS against 201.9 ps for the next SRAM pin and 281.4 ps for the
# latest register, 88.4 ps of skew. In the SS session of a functional mode
# each tap whose pin lies more than the skew limit less a guard before the
# latest register is given the master, among the threshold flavours of its
# size and then among every tap size, whose arrival on the extracted wires
# is the earliest at or after that floor. A flavour of the same size has
# the same outline and pins (checked below), so its nets keep their wires.
# A master is refused that takes the pin's lead under the lead floor, its
# read data under lead_setup_keep of setup, or its slew over 250 ps.
set trim_skew_guard 2.0
set trim_slew_limit 250.0
set trim_masters {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f} {
  foreach flavour {R L SL} {
    lappend trim_masters ${size}_ASAP7_75t_$flavour
  }
}

# Outline and pin shapes of a master, which a flavour swap must keep
proc master_shape {name} {
  set master [[ord::get_db] findMaster $name]
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shape [$mterm getName] [lsort $boxes]
  }
  return $shape
}

proc same_footprint {a b} {
  return [expr {[master_shape $a] eq [master_shape $b]}]
}

proc trim_sram_taps {} {
  set block [ord::get_db_block]
  set swaps 0
  foreach {domain cell} $::root_cells {
    sta::find_timing
    set registers {}
    set srams {}
    foreach {pin is_block} [tap_tree_sinks [tap_root_net $cell]] {
      if {$is_block} {
        lappend srams $pin
      } else {
        lappend registers [tap_arrival $pin]
      }
    }
    set latest [tcl::mathfunc::max {*}$registers]
    set mean   [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
    set floor  [expr {$latest - $::domain_skew_limit + $::trim_skew_guard}]
    set last   [expr {$mean - $::lead_floor}]
    puts [format "eco: trim %s registers mean %.1f latest %.1f ps, SRAM pins from %.1f to %.1f ps" \
      $domain $mean $latest $floor $last]
    foreach pin $srams {
      set before [tap_arrival $pin]
      if {$before >= $floor} {
        continue
      }
      lassign [split $pin /] inst_name term_name
      set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
        puts "eco: trim $pin at [format %.1f $before] ps has no tap of its own"
        continue
      }
      set tap [$driver getInst]
      set tap_name [$tap getName]
      set original [[$tap getMaster] getName]
      set read_setup [lindex [sram_pin_slacks $pin] 1]
      set choice ""
      set trials {}
      foreach master $::trim_masters {
        if {$master eq $original} {
          continue
        }
        replace_cell $tap_name $master
        sta::find_timing
        set arrival [tap_arrival $pin]
        set slew [get_property [get_pins $pin] slew_max]
        set same [same_footprint $master $original]
        if {$arrival >= $floor && $arrival <= $last && $slew <= $::trim_slew_limit &&
            $read_setup - ($arrival - $before) >= $::lead_setup_keep} {
          lappend trials [list [expr {!$same}] $arrival $master $slew]
        }
      }
      replace_cell $tap_name $original
      if {[llength $trials] == 0} {
        puts [format "eco: trim %s at %.1f ps: no master of the tap reaches %.1f ps" $pin $before $floor]
        continue
      }
      # A master of the same footprint first, then the earliest arrival
      # (lsort keeps the order of equal elements)
      set best [lindex [lsort -integer -index 0 [lsort -real -index 1 $trials]] 0]
      lassign $best moved arrival master slew
      replace_cell $tap_name $master
      incr swaps
      puts [format "eco: trim %s tap %s %s -> %s, %.1f -> %.1f ps, slew %.0f ps%s" \
        $pin $tap_name $original $master $before $arrival $slew [expr {$moved ? ", new outline" : ""}]]
    }
  }
  sta::find_timing
  return $swaps
}

set trim_swaps 0
if {$corners eq "SS" && $mode ne "shift"} {
  source flow/snb/taps.tcl
  set trim_swaps [trim_sram_taps]
}
puts "FIGURE eco_trim_swaps $trim_swaps"

repair_design -slew_margin 10

# The resizer judges a net by the slew at its driver, so a strong driver
# whose far loads see more through the routed wire is left alone (a BUFx24
# with 120 loads at 325 ps in run r18). A buffer takes the far half of the
# loads of each such net, and the repair runs again.
utl::redirectStringBegin
report_check_types -max_slew -violators
set violators [utl::redirectStringEnd]
set slow_nets {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $violators] {
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    set object [get_ports -quiet $pin]
  }
  dict set slow_nets [get_full_name [get_nets -of_objects $object]] 1
}
set split 0
foreach name [dict keys $slow_nets] {
  set driver ""
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $name]] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {[get_property $pin direction] eq "output"} {
      set driver [list $x $y]
    } else {
      lappend loads [list $pin $x $y]
    }
  }
  if {$driver eq "" || [llength $loads] < 4} {
    continue
  }
  set ranked {}
  foreach load $loads {
    lassign $load pin x y
    lappend ranked [list [expr {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1])}] $pin]
  }
  set far {}
  foreach load [lrange [lsort -integer -index 0 $ranked] [expr {[llength $ranked] / 2}] end] {
    lappend far [lindex $load 1]
  }
  incr split
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $name] -load_pins $far \
    -buffer_name ${step}_split$split -net_name ${step}_split_net$split
}
puts "FIGURE eco_split_nets $split"
if {$split > 0} {
  repair_design -slew_margin 10
}

if {"SS" in $corners && $mode ne "shift"} {
  repair_timing -setup -setup_margin 10
}
if {"FF" in $corners || [sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
  repair_timing -hold -hold_margin 4 -max_buffer_percent 5
}

# Endpoints that need more hold margin than the repair gives (RSZ-0064, or
# the crossings in shift mode) get a delay cell in a file of insert_buffer
# commands, each with -load_pins, -buffer_cell, -buffer_name and -net_name.
if {$mends ne ""} {
  source $mends
}
report_eco_timing repaired

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Cells that kept their master are locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Changed cells and nets
# ----------------------------------------------------------------------------
set new_cells     0
set swapped_in_place 0
set resized_cells 0
set moved_cells   0
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr new_cells
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized_cells
    # A flavour swap in place keeps the outline and pins, and so its wires
    if {[lindex [dict get $cells_before $name] 1] eq [$inst getOrigin] &&
        [same_footprint [lindex [dict get $cells_before $name] 0] [[$inst getMaster] getName]]} {
      incr swapped_in_place
      continue
    }
  } elseif {[lindex [dict get $cells_before $name] 1] ne [$inst getOrigin]} {
    incr moved_cells
  } else {
    continue
  }
  dict set changed_insts $name 1
}
set removed_cells 0
dict for {name cell} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}
puts "FIGURE eco_new_cells $new_cells"
puts "FIGURE eco_resized_cells $resized_cells"
puts "FIGURE eco_swapped_in_place $swapped_in_place"
puts "FIGURE eco_moved_cells $moved_cells"
puts "FIGURE eco_removed_cells $removed_cells"
set changed [expr {$new_cells + $resized_cells + $moved_cells + $removed_cells}]
puts "FIGURE eco_changed_cells $changed"

# A net is routed again when it is new, joins other pins than before, or
# reaches a new, resized or moved cell.
set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend reroute $net
  }
}
puts "FIGURE eco_changed_nets [llength $reroute]"

# Nets that stopped an earlier session of this step (below) are routed
# again as well.
set again_file [file rootname $output].reroute
set again_names {}
if {[file exists $again_file]} {
  set again [open $again_file]
  set again_names [lsort -unique [split [string trim [read $again]] "\n"]]
  close $again
  foreach name $again_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: net $name of $again_file is not in the design"
    }
    if {$net ni $reroute} {
      lappend reroute $net
    }
  }
}

# The incremental global route routes only the nets that the resizer made
# or reconnected. A net that keeps its pins, whose wire goes because it
# stopped the router or reaches a cell with a new outline, is made anew
# with the same name and pins, which the global router then routes. (Its
# wire destroyed and a pin disconnected and connected again, such a net
# got no guide, on the r23 database after the SS step of high mode.)
proc recreate_net {net} {
  set block [ord::get_db_block]
  set name  [$net getName]
  set type  [$net getSigType]
  set rule  [$net getNonDefaultRule]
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

set recreated 0
set routed {}
foreach net $reroute {
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} {
    set net [recreate_net $net]
    incr recreated
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend routed $net
}
set reroute $routed
puts "FIGURE eco_recreated_nets $recreated"
puts "FIGURE eco_rerouted_nets [llength $reroute]"

global_route -end_incremental -congestion_report_file $report_dir/congestion_$step.rpt

# The detailed router may rip up any net that has guides, so every net that
# keeps its wires loses its guides. Nets with a non-default rule (the clock
# trunks) keep theirs: read back from the database, their wide wires can
# show spacing markers beside cells, which the router repairs only on a net
# that it may rip up.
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

proc describe_net {net} {
  return "[$net getName] ([join [net_pins $net] { }])"
}

foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
    $net clearGuides
  }
}

# A changed net can still come out of the incremental global route without
# a guide (one of 82 in the hold step of shift mode on the r25 database).
# Such nets are made anew and given a second incremental round, and any
# left without a guide then stop the step.
set unguided [unguided_nets]
puts "FIGURE eco_unguided_nets [llength $unguided]"
if {[llength $unguided] > 0} {
  global_route -start_incremental
  set again {}
  foreach net $unguided {
    puts "eco: no guide on [describe_net $net], made anew"
    lappend again [recreate_net $net]
  }
  global_route -end_incremental
  set unguided [unguided_nets]
  if {[llength $unguided] > 0} {
    foreach net $unguided {
      puts "eco: still no guide on [describe_net $net]"
    }
    error "eco: [llength $unguided] nets without wire have no guide"
  }
}

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------
# The router reads every net that still has wires as routed. It keeps such
# nets in its first three iterations (INCR) and later rips up only nets
# with guides, near markers. Its first iteration still sweeps the whole
# die, each worker reading the wires 2 um around its box, and its pin
# access is computed for every instance.
#
# Two cases stop the step, and its session is run again with the nets
# concerned in the reroute file (exit code 3), since a second
# detailed_route in one session does not see wires destroyed after the
# first. A pin whose new access point no longer meets its old wires stops
# the router with DRT-1231, also on a net that was not changed. A marker
# that only nets without guides can resolve outlasts every pass.

# The size of each wire's encoding tells whether the router rewrote it
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [list [$wire count] [$wire length]]
}

set wires_before {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set wires_before [$net getName] [wire_signature $net]
  }
}

# The first pass runs in workers of 35 by 35 gcells (20 um) instead of the
# router's 7. Most workers only read wires and check them, and large ones
# read less margin, so the pass takes less memory and time (15 min and
# 17 GB at 6 threads on r18, against about 28 GB for 7 gcells). The
# router's own iterations 1 and 2 are left out: in the INCR mode they run
# every worker again, with or without markers. The passes kept are its
# iterations 3 to 16, which reach only workers with markers.
set first_pass {35 0 3 8 0 8 0.95 3 1}
set cleanup_passes {
  {7  0 8  8 32 16 0.95 0 0}
  {7 -1 8  8 32 16 0.95 0 0}
  {7 -2 8  8 32 16 0.95 0 0}
  {7 -3 8  8 32 16 0.95 0 0}
  {7 -4 8  8 32 16 0.95 0 0}
  {7 -5 8  8 32 16 0.95 0 0}
  {7 -6 8  8 32 16 0.95 0 0}
  {7  0 8 16 32 24 0.95 0 0}
  {7 -1 8 16 32 24 0.95 0 0}
  {7 -2 8 16 32 24 0.95 0 0}
  {7 -3 8 16 32 24 0.95 0 0}
  {7 -4 8 16 32 24 0.95 0 0}
  {7 -5 8 16 32 32 0.95 0 0}
  {7 -6 8 16 32 32 0.95 0 0}
}

set route_start [clock seconds]
set route_log $report_dir/eco_route_$step.log
set drc_report $report_dir/eco_drc_$step.rpt
file delete $drc_report
set again_nets {}
if {[llength $reroute] > 0} {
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
      error "eco: detailed route failed: $message"
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $pin has no access point and no net"
      }
      puts "eco: $pin has no access point"
      lappend again_nets [[$iterm getNet] getName]
    }
  }
  puts "FIGURE eco_router_iterations [regexp -all {DRT-0195} $log]"
}
puts "FIGURE eco_route_seconds [expr {[clock seconds] - $route_start}]"

set markers 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
    foreach {source name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getGuides]] == 0} {
        lappend again_nets $name
      }
    }
  }
  close $report
}
puts "FIGURE eco_router_violations $markers"

if {[llength $again_nets] > 0} {
  set again [open $again_file a]
  foreach name [lsort -unique $again_nets] {
    puts $again $name
  }
  close $again
  puts "eco: [llength [lsort -unique $again_nets]] nets go to $again_file, the step runs again"
  exit 3
}

if {[check_antennas] > 0} {
  error "eco: antenna violations after detailed routing"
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
puts "FIGURE eco_unrouted_nets $open_nets"

# Nets that the router was not asked to route but whose wires differ
set disturbed 0
dict for {name signature} $wires_before {
  if {[wire_signature [$block findNet $name]] ne $signature} {
    incr disturbed
    if {$disturbed <= 20} {
      puts "eco: $name was routed again"
    }
  }
}
puts "FIGURE eco_other_nets_changed $disturbed"

if {$markers > 0 || $open_nets > 0} {
  write_db [file rootname $output]_failed.odb
  error "eco: $markers router markers and $open_nets unrouted nets"
}

# ----------------------------------------------------------------------------
# Fill and views
# ----------------------------------------------------------------------------
# A net that bears the name of an instance is refused by Verilog readers
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "FIGURE eco_renamed_nets $renamed"

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
check_supplies

write_db      $output
write_def     [file rootname $output].def
write_verilog [file rootname $output].v
write_verilog -include_pwr_gnd [file rootname $output]_pg.v

# With no net routed again the wires are those of the input
if {[llength $reroute] > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef [file rootname $output].spef
} else {
  file copy -force $spef_in [file rootname $output].spef
}

read_view_spef [file rootname $output].spef
report_eco_timing after
puts "FIGURE eco_seconds [expr {[clock seconds] - $stage_start}]"
