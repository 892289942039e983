# ============================================================================
# taps.tcl
# SRAM clock taps, tree queries and lead plan
# ============================================================================

set root_cells    {mesh u_mesh_test_mux.u_mux mem u_mem_test_mux.u_mux}
set sram_lead_min 40.0
set sram_lead_max 60.0

# The taps aim at the early half of the lead window. Routing spread the
# leads of run r18 by up to 11 ps past the window, and the earliest SRAM pin
# sets each domain's skew.
set sram_aim_min  41.0
set sram_aim_max  49.0
set tap_sizes     {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
                   BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# The sizing on global-route wires also tries the threshold flavours in
# between. One step of tap_sizes moved a lead by 15 to 20 ps at the small
# sizes in run r20, against a band of 10 ps, and 14 of 32 SRAM pins ended
# outside their bands. The clock stage steps through tap_sizes alone.
set tap_trial_sizes [concat $tap_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_L
                                        BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}]

# ----------------------------------------------------------------------------
# Tree queries
# ----------------------------------------------------------------------------
proc tap_root_net {cell} {
  return [[[[ord::get_db_block] findInst $cell] findITerm Y] getNet]
}

# Sinks below a net through the tree's buffers and inverters, as
# {instance/pin is_block} pairs
proc tap_tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]" [[$inst getMaster] isBlock]
      }
    }
  }
  return $sinks
}

# Latest rising clock arrival at a pin over the loaded corners, in ps
proc tap_arrival {pin} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "taps: no clock arrival at $pin"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Register mean and SRAM leads of one domain
proc tap_leads {cell} {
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
  set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
  set leads {}
  foreach pin $srams {
    lappend leads $pin [expr {$mean - [tap_arrival $pin]}]
  }
  return [list $mean $leads]
}

# ----------------------------------------------------------------------------
# Lead plan
# ----------------------------------------------------------------------------
# Each SRAM clock pin gets a band of leads of its own. Every picosecond of
# lead spares one of hold buffering at the SRAM inputs, so the band is the
# top 10 ps under the pin's ceiling. The ceiling is the least of 50 ps, the
# skew limit less the registers' late tail and a guard for detailed
# routing, and the lead at which the SRAM inputs keep 10 ps of setup. Read
# data with less than 10 ps of setup lifts the floor. Hold that the lead
# leaves is repaired in the data path.
set lead_floor         30.0
set lead_ceiling       50.0
set lead_band          10.0
set lead_setup_keep    10.0
set domain_skew_limit  80.0
set route_skew_guard    5.0

# Tap buffer of an SRAM clock pin. A pin that shares its driver with other
# sinks has no tap of its own, and its driver is never resized here.
proc tap_buffer {pin} {
  lassign [split $pin /] inst_name term_name
  set net [[[[ord::get_db_block] findInst $inst_name] findITerm $term_name] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
    return ""
  }
  set buffer [$driver getInst]
  if {[lsearch -exact $::tap_trial_sizes [[$buffer getMaster] getName]] < 0} {
    return ""
  }
  return $buffer
}

# Worst setup slack at the SRAM inputs that a clock pin captures, and of
# the read data it launches. The fakeregfile pins share the first letter of
# their clock (raddr_in, ren_in and rdata_out with rclk).
proc sram_pin_slacks {pin} {
  lassign [split $pin /] inst_name clock_name
  set side [string index $clock_name 0]
  set input_setup 1e9
  set read_setup  1e9
  foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [string index $name 0] ne $side || $name eq $clock_name} {
      continue
    }
    set setup [get_property [sta::find_pin $inst_name/$name] slack_max]
    if {[$iterm isInputSignal]} {
      set input_setup [expr {min($input_setup, $setup)}]
    } else {
      set read_setup [expr {min($read_setup, $setup)}]
    }
  }
  return [list $input_setup $read_setup]
}

# Register arrivals and each SRAM pin's band of one domain, as
# {mean earliest latest {pin lead low high ...}}
proc tap_plan {cell} {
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
  set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
  set earliest [tcl::mathfunc::min {*}$registers]
  set latest [tcl::mathfunc::max {*}$registers]
  set ceiling [expr {min($::lead_ceiling, $::domain_skew_limit - ($latest - $mean) - $::route_skew_guard)}]

  # A lead raised by some amount takes as much setup slack from the SRAM
  # inputs, and a lead lowered takes it from the read data.
  set bands {}
  foreach pin $srams {
    set lead [expr {$mean - [tap_arrival $pin]}]
    lassign [sram_pin_slacks $pin] input_setup read_setup
    set high [expr {min($ceiling, $lead + $input_setup - $::lead_setup_keep)}]
    set low  [expr {max($::lead_floor, $high - $::lead_band, $lead - $read_setup + $::lead_setup_keep)}]
    if {$low > $high} {
      set low $high
    }
    lappend bands $pin $lead $low $high
  }
  return [list $mean $earliest $latest $bands]
}

# ----------------------------------------------------------------------------
# Tap sizing
# ----------------------------------------------------------------------------
# Every tap whose pin lies outside its band is tried at each size, all such
# taps together. Leads read straight after swapMaster did not follow the
# size and moved other pins by up to 16 ps, so each trial takes a fresh
# estimate of the global-route wires. Each tap then takes the size whose
# lead is nearest its band, and after that nearest the band's middle.
# Placement and the routes of the swapped taps are left to the caller.
proc size_sram_taps {} {
  set taps {}
  foreach {domain cell} $::root_cells {
    lassign [tap_plan $cell] mean earliest latest bands
    foreach {pin lead low high} $bands {
      if {$lead >= $low && $lead <= $high} {
        continue
      }
      set buffer [tap_buffer $pin]
      if {$buffer eq ""} {
        puts "taps: $pin has no tap buffer of its own and keeps its lead"
        continue
      }
      dict set taps $pin [list $domain $buffer [[$buffer getMaster] getName] $mean $lead $low $high]
    }
  }
  if {[dict size $taps] == 0} {
    puts "FIGURE sram_taps_resized 0"
    return 0
  }

  set trials {}
  foreach size $::tap_trial_sizes {
    dict for {pin tap} $taps {
      [lindex $tap 1] swapMaster [[ord::get_db] findMaster $size]
    }
    estimate_parasitics -global_routing
    sta::find_timing
    dict for {pin tap} $taps {
      dict lappend trials $pin $size [expr {[lindex $tap 3] - [tap_arrival $pin]}]
    }
  }

  set resized 0
  dict for {pin tap} $taps {
    lassign $tap domain buffer original mean lead low high
    set middle [expr {($low + $high) / 2.0}]
    set best {}
    foreach {size trial} [dict get $trials $pin] {
      set outside  [expr {max(0.0, $low - $trial, $trial - $high)}]
      set distance [expr {abs($trial - $middle)}]
      if {$best eq "" || $outside < [lindex $best 0] ||
          ($outside == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $outside $distance $size $trial]
      }
    }
    lassign $best outside distance size trial
    $buffer swapMaster [[ord::get_db] findMaster $size]
    if {$size ne $original} {
      incr resized
    }
    set leads {}
    foreach {name value} [dict get $trials $pin] {
      lappend leads [format %.1f $value]
    }
    puts [format "taps: %-44s %-4s lead %5.1f band %5.1f to %5.1f, %s to %s (%.1f), by size %s" \
      $pin $domain $lead $low $high $original $size $trial $leads]
  }
  puts "FIGURE sram_taps_resized $resized"
  return $resized
}

# ----------------------------------------------------------------------------
# Plan report
# ----------------------------------------------------------------------------
proc report_sram_plan {} {
  set outside 0
  foreach {domain cell} $::root_cells {
    lassign [tap_plan $cell] mean earliest latest bands
    set first $earliest
    set last $latest
    set largest -1e9
    foreach {pin lead low high} $bands {
      set note ""
      if {$lead < $low - 0.05 || $lead > $high + 0.05} {
        incr outside
        set note ", outside its band"
      }
      set largest [expr {max($largest, $lead)}]
      set first [expr {min($first, $mean - $lead)}]
      set last  [expr {max($last, $mean - $lead)}]
      puts [format "taps: %-44s %-4s lead %5.1f band %5.1f to %5.1f%s" $pin $domain $lead $low $high $note]
    }
    puts [format "taps: %s register mean %.1f, late tail %.1f, largest lead %.1f, skew %.1f ps" \
      $domain $mean [expr {$latest - $mean}] $largest [expr {$last - $first}]]
    puts [format "FIGURE %s_skew_estimate_ps %.1f" $domain [expr {$last - $first}]]
  }
  puts "FIGURE sram_pins_outside_band $outside"
}
