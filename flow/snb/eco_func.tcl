# ============================================================================
# eco_func.tcl
# Functional patch on the released database of snb
# ============================================================================

# Setup and slew are repaired at SS, hold at FF. The high mode's
# constraints serve both, as in the released route (route.tcl).
set corners {SS FF}
source flow/snb/setup.tcl
source flow/snb/taps.tcl

set input    [env_or STAGE_IN  $build_dir/final/snb.odb]
set spef_in  [env_or SPEF_IN   [file rootname $input].spef]
set patch    [env_or ECO_PATCH $build_dir/eco_func/patch.txt]
set output   [env_or STAGE_OUT $build_dir/eco_func/step0_grt.odb]
set mark_sdc [env_or ECO_MARK_SDC eco/poison_mark.sdc]
set step     [file rootname [file tail $output]]
file mkdir [file dirname $output]

read_db $input
source flow/lib/settings.tcl
set ::clock_tree_built 1
source flow/snb/eco_func_lib.tcl
read_view_spef $spef_in
read_sdc_checked $sdc_high
set_max_fanout 1000 [current_design]

set stage_start [clock seconds]
set block [ord::get_db_block]
set db    [ord::get_db]

report_eco_timing before

# ----------------------------------------------------------------------------
# Netlist before the patch
# ----------------------------------------------------------------------------
remove_fillers

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}

# Pins of each clock net, so that the route keeps the released wires of
# every clock net that the patch leaves as it was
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
set clock_nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
    dict set clock_nets_before [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
# The patch names cells and nets as Verilog does. The database keeps the
# brackets of an escaped name with a backslash, but not those of a port bus.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco_func: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  foreach candidate [list [db_name $name] $name] {
    set net [[ord::get_db_block] findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "eco_func: no net $name"
}

proc new_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm [db_name $pin]]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm $pin]
  }
  if {$iterm eq "NULL"} {
    error "eco_func: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# A net of the patch: port NAME, pin INSTANCE PIN, at INSTANCE PIN (the net
# on an endpoint before the patch), net NAME or new NAME
proc patch_net {token} {
  lassign $token kind first second
  switch $kind {
    at {
      set net [[find_iterm [find_inst $first] $second] getNet]
      if {$net eq "NULL"} {
        error "eco_func: $first/$second has no net"
      }
      return $net
    }
    port {
      return [[[ord::get_db_block] findBTerm $first] getNet]
    }
    pin {
      set iterm [find_iterm [find_inst $first] $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [new_net "eco_q_[llength [[ord::get_db_block] getNets]]"]
        $iterm connect $net
      }
      return $net
    }
    net {
      return [find_net $first]
    }
    new {
      return [new_net $first]
    }
  }
  error "eco_func: unknown net token $token"
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
# Scan enable as the swap of the released flow finds it
set scan_en [[$block findBTerm scan_en] getNet]
set loads   [$scan_en getITerms]
if {[llength $loads] == 1} {
  set port_buffer [[lindex $loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set scan_en [[$port_buffer findITerm Y] getNet]
  }
}

set patch_file [open $patch]
set patch_lines [split [read $patch_file] "\n"]
close $patch_file

set new_insts     {}
set new_registers {}
set endpoints     {}
set old_nets      {}
set current       NULL
foreach line $patch_lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\{[^\}]*\}|\S+} $line]
  set words [lmap word $words {string trim $word "{}"}]
  switch [lindex $words 0] {
    register {
      lassign $words - name master domain
      if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
        error "eco_func: register $name is a $master, which has no scan twin"
      }
      set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] [db_name $name]]
      [$inst findITerm SE] connect $scan_en
      [$inst findITerm QN] connect [new_net "eco_q_[llength $new_registers]"]
      lappend new_insts $inst
      lappend new_registers [list $inst $domain]
    }
    inverter {
      lassign $words - name input inverted
      set inst [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] $name]
      [$inst findITerm A] connect [find_net $input]
      [$inst findITerm Y] connect [new_net $inverted]
      lappend new_insts $inst
    }
    cell {
      lassign $words - name master
      set current [odb::dbInst_create $block [$db findMaster $master] $name]
      lappend new_insts $current
    }
    connect {
      set pin [lindex $words 1]
      if {[lindex $words 2] ne "open"} {
        [$current findITerm $pin] connect [patch_net [lrange $words 2 end]]
      }
    }
    endpoint {
      if {[lindex $words 1] eq "port"} {
        set bterm [$block findBTerm [lindex $words 2]]
        set net [patch_net [lrange $words 3 end]]
        lappend old_nets [$bterm getNet]
        $bterm disconnect
        $bterm connect $net
        lappend endpoints $bterm
      } else {
        set iterm [find_iterm [find_inst [lindex $words 1]] [lindex $words 2]]
        set net [patch_net [lrange $words 3 end]]
        if {[$iterm getNet] ne "NULL"} {
          lappend old_nets [$iterm getNet]
        }
        $iterm disconnect
        $iterm connect $net
        lappend endpoints $iterm
      }
    }
    default {
      error "eco_func: unreadable patch line: $line"
    }
  }
}
puts "FIGURE eco_func_patch_cells [llength $new_insts]"
puts "FIGURE eco_func_new_registers [llength $new_registers]"
puts "FIGURE eco_func_endpoints [llength $endpoints]"

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------
# A gate goes once none of its outputs has a load. Registers, macros and
# the clock network stay, since they are never in a swept cone.
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# The work list holds names, since a net may be reached twice and is gone
# after the first time.
set swept 0
set work [lsort -unique [lmap net $old_nets {$net getName}]]
while {[llength $work] > 0} {
  set net  [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [has_load $net]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
    continue
  }
  set live 0
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[has_load $other]} {
        set live 1
      }
      lappend outputs $other
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [$other getName]
    }
  }
  if {$live} {
    continue
  }
  odb::dbInst_destroy $inst
  foreach other [lsort -unique $outputs] {
    if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
      odb::dbNet_destroy $other
    }
  }
  incr swept
  lappend work {*}$inputs
}
puts "FIGURE eco_func_swept_cells $swept"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the pins that it joins, placed cells
# first and new cells after a few rounds, and detailed placement then moves
# only the new cells.
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed {}
foreach inst $new_insts {
  dict set placed $inst 0
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $placed $neighbour] && [dict get $placed $neighbour] == 0} {
          continue
        }
        lassign [inst_center $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if {[llength $xs] > 0} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
set unplaced 0
dict for {inst done} $placed {
  if {!$done} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "eco_func: $unplaced new cells join no placed cell"
}

# ----------------------------------------------------------------------------
# Fanout trees of the new loads
# ----------------------------------------------------------------------------
# A net with more than fanout_limit new loads (each bit of the write
# buffer's read row reaches the mark multiplexers of all 64 rows) gets a
# tree of buffers, each placed at the middle of at most fanout_group of
# those loads, split by halves across the longer side of their box, and
# level by level until the net itself keeps no more than fanout_limit new
# loads. Left to the slew repair, such a net became a chain: 19 buffers in
# series, 470 ps of the 1,002 ps from the read row's register to
# u_wbuf.mark_read[2]_reg, which missed setup by 125.3 ps after the
# repair on global-route wires (run r31c). The scan-enable net is left to
# the slew repair, which buffers it (run r31b), and clock nets to the
# clock steps below.
set fanout_limit  24
set fanout_group  12
set fanout_buffer BUFx12f_ASAP7_75t_SL

proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_loads [lrange $sorted $half end] $size]]
}

proc new_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $::placed [$iterm getInst]]} {
      lassign [inst_center [$iterm getInst]] x y
      lappend loads [list $iterm $x $y]
    }
  }
  return $loads
}

set fanout_nets 0
set fanout_buffers 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || $net eq $scan_en} {
    continue
  }
  if {[llength [new_loads $net]] <= $fanout_limit} {
    continue
  }
  incr fanout_nets
  set loads [new_loads $net]
  while {[llength $loads] > $fanout_limit} {
    foreach group [split_loads $loads $fanout_group] {
      incr fanout_buffers
      set buffer [odb::dbInst_create $block [$db findMaster $fanout_buffer] eco_fanout$fanout_buffers]
      set out [odb::dbNet_create $block eco_fanout_net$fanout_buffers]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      set xs {}
      set ys {}
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $out
        lappend xs $x
        lappend ys $y
      }
      $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                          [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $buffer setPlacementStatus PLACED
      dict set placed $buffer 1
      lappend new_insts $buffer
    }
    set loads [new_loads $net]
  }
}
puts "FIGURE eco_func_fanout_nets $fanout_nets"
puts "FIGURE eco_func_fanout_buffers $fanout_buffers"

# The new loads on released nets (the write buffer's read row drives the
# 64:1 mark multiplexers) are buffered before legalization. The new nets
# carry no parasitics yet, so the resizer sees their pin loads only.
#
# scan_en and scan_mode are constant in high mode, and the resizer leaves a
# constant net alone. The new registers' scan enables hang on the root of
# the released scan-enable tree, which then drove 299 pins at 3.45 ns of
# slew after the route (run r30c, 145 of its 741 slew violations' nets and
# most of their pins). Their case analysis is lifted for each slew repair,
# as in the released route (route.tcl).
proc repair_slew {margin args} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $margin {*}$args
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
repair_slew 10
set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && ![dict exists $placed $inst]} {
    dict set placed $inst 1
    lappend repair_cells $inst
  }
}
puts "FIGURE eco_func_repair_cells [llength $repair_cells]"

# Start cells that kept their master are locked. One that the resizer gave
# another size may move, and the frozen check lists it.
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
# The new cells keep a site free on each side. Packed into the gaps of the
# released rows without it, their pins crowded M2: the first attempt (run
# r29a) still had 3,731 router markers after four cleanup passes, 999 of
# them shorts and 684 end-of-line keep-outs on M2.
set padded {}
foreach inst [concat $new_insts $repair_cells] {
  lappend padded [get_cells [$inst getName]]
}
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement -max_displacement {300 60}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

puts "FIGURE eco_func_placed_cells [expr {[llength $new_insts] + [llength $repair_cells]}]"

# ----------------------------------------------------------------------------
# Clocks of the new registers
# ----------------------------------------------------------------------------
# Each new register joins the nearest leaf net of its domain's tree whose
# sinks all see the clock at least clock_guard before the domain's latest
# register, so that the added load cannot set a new latest arrival. A leaf
# net takes at most leaf_extra new registers, which add about a picosecond
# each to its arrival.
set clock_guard 4.0
set leaf_extra  3
set domain_roots {mesh_clock u_mesh_test_mux.u_mux mem_clock u_mem_test_mux.u_mux}

sta::find_timing
set leaves {}
foreach {domain cell} $domain_roots {
  set arrivals {}
  set by_net {}
  foreach {pin is_block} [tap_tree_sinks [tap_root_net $cell]] {
    if {$is_block} {
      continue
    }
    lassign [split $pin /] inst_name term_name
    set sink [[$block findInst $inst_name] findITerm $term_name]
    set arrival [tap_arrival $pin]
    lappend arrivals $arrival
    dict lappend by_net [[$sink getNet] getName] [list $sink $arrival]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set candidates {}
  dict for {name sinks} $by_net {
    set late 0.0
    set xs {}
    set ys {}
    foreach item $sinks {
      lassign $item sink arrival
      set late [expr {max($late, $arrival)}]
      lassign [inst_center [$sink getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    if {$late <= $latest - $clock_guard} {
      lappend candidates [list $name [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                               [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  dict set leaves $domain $candidates
  puts [format "eco_func: %s latest register %.1f ps, %d of %d leaf nets at least %.0f ps earlier" \
    $domain $latest [llength $candidates] [dict size $by_net] $clock_guard]
  puts "FIGURE eco_func_${domain}_latest_ps [format %.1f $latest]"
  puts "FIGURE eco_func_${domain}_leaf_candidates [llength $candidates]"
}

set taken {}
foreach item $new_registers {
  lassign $item inst domain
  if {![dict exists $leaves $domain]} {
    error "eco_func: [$inst getName] has clock $domain, which has no tree"
  }
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 0
  foreach candidate [dict get $leaves $domain] {
    lassign $candidate name cx cy
    if {[dict exists $taken $name] && [dict get $taken $name] >= $leaf_extra} {
      continue
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_func: no leaf net left for [$inst getName]"
  }
  dict incr taken $best
  [$inst findITerm CLK] connect [$block findNet $best]
}
puts "FIGURE eco_func_clock_leaf_nets [dict size $taken]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each new register goes into the chain right after the nearest scan flop of
# its domain, ahead of that flop's successor, so that no chain changes its
# ends or its domain.
set net_domain {}
foreach {domain cell} $domain_roots {
  foreach {pin is_block} [tap_tree_sinks [tap_root_net $cell]] {
    if {!$is_block} {
      lassign [split $pin /] inst_name term_name
      dict set net_domain [[[[$block findInst $inst_name] findITerm $term_name] getNet] getName] $domain
    }
  }
}

set new_set {}
foreach item $new_registers {
  dict set new_set [lindex $item 0] 1
}
set scan_flops {mesh_clock {} mem_clock {}}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $new_set $inst] &&
      [[$inst findITerm SI] getNet] ne "NULL"} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [dict exists $net_domain [$net getName]]} {
      dict lappend scan_flops [dict get $net_domain [$net getName]] $inst
    }
  }
}

# The successor of a flop is the pin that its output feeds into the chain,
# through the hold buffers that repair may have put on the way
proc scan_next {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_buffer_* [$inst getName]]} {
          return $iterm
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return NULL
}

# Flops of a chain in shift order, from scan_in to the scan_out buffer
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set next [scan_next $net]
    if {$next eq "NULL"} {
      error "eco_func: chain $chain breaks after [llength $flops] flops"
    }
    if {[[$next getMTerm] getName] ne "SI"} {
      break
    }
    lappend flops [$next getInst]
    set net [[[$next getInst] findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      error "eco_func: chain $chain does not end"
    }
  }
  if {[[$next getInst] getName] ne "scan_out_buffer_$chain"} {
    error "eco_func: chain $chain does not reach scan_out_buffer_$chain"
  }
  return $flops
}

# A new register goes after a flop within scan_window of its nearest one,
# on the shortest chain among them, so that the chains of a domain stay
# near one length.
set scan_window [expr {30 * [$block getDbUnitsPerMicron]}]
set chain_of {}
set chain_length {}
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [chain_flops $chain]
  foreach flop $flops {
    dict set chain_of $flop $chain
  }
  dict set chain_length $chain [llength $flops]
}

set tail {}
set stitched 0
foreach item $new_registers {
  lassign $item inst domain
  lassign [inst_center $inst] x y
  set ranked {}
  foreach flop [dict get $scan_flops $domain] {
    lassign [inst_center $flop] fx fy
    lappend ranked [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set nearest [lindex $ranked 0 0]
  set best ""
  foreach entry $ranked {
    lassign $entry distance flop
    if {$distance > $nearest + $scan_window} {
      break
    }
    if {![dict exists $chain_of $flop]} {
      continue
    }
    set length [dict get $chain_length [dict get $chain_of $flop]]
    if {$best eq "" || $length < $best_length} {
      set best $flop
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "eco_func: no chained flop near [$inst getName]"
  }
  set after $best
  if {[dict exists $tail $best]} {
    set after [dict get $tail $best]
  }
  set successor [scan_next [[$after findITerm QN] getNet]]
  if {$successor eq "NULL"} {
    error "eco_func: [$after getName] has no scan successor"
  }
  set feed [$successor getNet]
  $successor disconnect
  [$inst findITerm SI] connect $feed
  $successor connect [[$inst findITerm QN] getNet]
  dict set tail $best $inst
  dict incr chain_length [dict get $chain_of $best]
  incr stitched
}
puts "FIGURE eco_func_scan_stitched $stitched"
puts "FIGURE eco_func_scan_insertion_points [dict size $tail]"

# Chain report in the form of the stitch
set chain_report [env_or SCAN_REPORT $build_dir/eco_func/scan/chains.txt]
file mkdir [file dirname $chain_report]
set report [open $chain_report w]
puts $report [format "%-6s %-16s %7s  %s" chain domain length last]
set longest 0
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [chain_flops $chain]
  set last [lindex $flops end]
  set domain [dict get {mesh_clock mesh_clk mem_clock mem_clk} \
    [dict get $net_domain [[[$last findITerm CLK] getNet] getName]]]
  puts $report [format "%-6d %-16s %7d  %s" $chain $domain [llength $flops] [$last getName]]
  set longest [expr {max($longest, [llength $flops])}]
}
close $report
puts "FIGURE eco_func_scan_longest_chain $longest"

# ----------------------------------------------------------------------------
# Timing of the patch
# ----------------------------------------------------------------------------
# The mark crossing's bound names the new mark registers, so it is read
# once they exist. Without it the repairs below saw the marks' paths to
# mem_clk under the released constraints only, and after the route the
# mark multiplexer missed its bound by 335.8 ps (run r30c).
read_sdc_checked $mark_sdc

# The new nets have no wires yet, so their delays are estimated from
# placement.
estimate_parasitics -placement
report_eco_timing patched
report_checks -path_delay max -group_path_count 5 -format end -digits 1

# ----------------------------------------------------------------------------
# Repair before routing
# ----------------------------------------------------------------------------
# So estimated, the patch missed setup by 525.9 ps at SS in high mode, with
# 1,198 slew violations where new cells drive released loads across the
# rows (run r30a). Repaired only after the route, in the first ECO step,
# every net that the repair touches would be routed a second time. Slew and
# setup are therefore repaired here, and again with hold on global-route
# wires below.
# Buffers of the released netlist are kept (-skip_buffer_removal). A start
# cell that the repair resizes may move in legalization, and the frozen
# check lists it.
repair_slew 10
repair_timing -setup -setup_margin 10 -skip_buffer_removal
set timing_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && ![dict exists $placed $inst]} {
    dict set placed $inst 1
    lappend timing_cells $inst
  }
}
puts "FIGURE eco_func_timing_repair_cells [llength $timing_cells]"
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "FIGURE eco_func_start_cells_resized $resized"

set padded {}
foreach inst $timing_cells {
  lappend padded [get_cells [$inst getName]]
}
if {[llength $padded] > 0} {
  set_placement_padding -instances $padded -left 1 -right 1
}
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
detailed_placement -max_displacement {300 60}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 1] ne [$inst getOrigin]} {
    incr moved
  }
}
puts "FIGURE eco_func_start_cells_moved $moved"

estimate_parasitics -placement
report_eco_timing repaired
report_checks -path_delay max -group_path_count 5 -format end -digits 1

# ----------------------------------------------------------------------------
# Cells added and removed
# ----------------------------------------------------------------------------
set new_cells 0
set removed_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr new_cells
  }
}
set removed_file [open [file rootname $output]_removed.txt w]
dict for {name cell} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
    puts $removed_file $name
  }
}
close $removed_file
puts "FIGURE eco_func_cells_added $new_cells"
puts "FIGURE eco_func_cells_removed $removed_cells"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The whole design is routed again, globally and in detail, with the
# settings of the released route (flow/snb/route.tcl). The new and changed
# nets alone, routed incrementally with the pass schedule of the timing ECO
# (eco.tcl), did not converge at this size: about 8,000 nets left near
# 10,000 markers after a first pass of 45 to 60 minutes, and run r29a still
# had 3,731 after four cleanup passes. The released database's own detailed
# route, from its global route, reached 0 markers in 35 minutes at twelve
# threads (run r30).
#
# The clock nets keep their released wires, unless the patch changed their
# pins or a cell on them. Routed again with the rest, the mem_clk tree's
# wires changed so much that a leaf buffer's delay went from 39.3 to
# 81.4 ps at FF, and 265 endpoints missed hold at FF in high mode, most of
# them released paths (run r30c, against none on the released database).
# A kept net has wires and no guide, so the router reads it as routed and
# does not rip it up.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne
      [list [[$inst getMaster] getName] [$inst getOrigin]]} {
    dict set changed_cells $name 1
  }
}
set kept_clock_nets {}
set kept_names {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" ||
      ![dict exists $clock_nets_before $name] || [dict get $clock_nets_before $name] ne [net_pins $net]} {
    continue
  }
  set touched 0
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    lappend kept_clock_nets $net
    dict set kept_names $name 1
  }
}
puts "FIGURE eco_func_clock_nets [dict size $clock_nets_before]"
puts "FIGURE eco_func_clock_nets_kept [llength $kept_clock_nets]"

set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  $net clearGuides
  set wire [$net getWire]
  if {$wire ne "NULL" && ![dict exists $kept_names [$net getName]]} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "FIGURE eco_func_wires_destroyed $destroyed"

set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/congestion_$step.rpt -verbose
puts "FIGURE eco_func_global_route_seconds [expr {[clock seconds] - $stage_start}]"

# ----------------------------------------------------------------------------
# Repair on global-route wires
# ----------------------------------------------------------------------------
# As in the released route (route.tcl): slew and setup at SS with margins
# for the routed wires, then hold at FF. In run r30c the placement
# estimates above read -48.9 ps and 308 slew violations, and the routed
# wires -335.8 ps and 741. New cells are legalized with the start cells
# locked, inside an incremental global route. Here the setup repair may
# remove buffers: the placement repair's buffers of the read row's fanout
# to the mark multiplexers formed a chain of 14 (run r30c, 400 ps of the
# mark_read path). A released buffer that it removes is a removed start
# cell, which the frozen check lists.
set repair_start [clock seconds]
estimate_parasitics -global_routing
report_eco_timing global_route
set cells_grt [llength [$block getInsts]]
global_route -start_incremental
repair_slew 20 -cap_margin 10
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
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
set padded {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && ![dict exists $placed $inst]} {
    dict set placed $inst 1
    lappend padded [get_cells [$inst getName]]
  }
}
puts "FIGURE eco_func_global_route_repair_cells [llength $padded]"
if {[llength $padded] > 0} {
  set_placement_padding -instances $padded -left 1 -right 1
}
detailed_placement -max_displacement {300 60}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_${step}_repair.rpt
check_placement
estimate_parasitics -global_routing
report_eco_timing global_route_repaired
puts "FIGURE eco_func_global_route_repair_seconds [expr {[clock seconds] - $repair_start}]"

report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -format full -digits 1 -fields {cap slew fanout}

# A kept clock net whose sink the repair resized and legalization moved
# lost its wire in the incremental global route, which routed it again.
set rerouted_clock 0
foreach net $kept_clock_nets {
  if {[$net getWire] eq "NULL"} {
    incr rerouted_clock
  }
}
puts "FIGURE eco_func_clock_nets_rerouted [expr {[dict size $clock_nets_before] - [llength $kept_clock_nets] + $rerouted_clock}]"

set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr new_cells
  }
}
puts "FIGURE eco_func_cells_added_routed $new_cells"
set removed_cells 0
set removed_file [open [file rootname $output]_removed.txt w]
dict for {name cell} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
    puts $removed_file $name
  }
}
close $removed_file
puts "FIGURE eco_func_cells_removed_routed $removed_cells"

# The database goes to the route step (eco_func_route.tcl) with the
# guides of the global route.
write_db $output
puts "FIGURE eco_func_grt_seconds [expr {[clock seconds] - $stage_start}]"
