# ============================================================================
# taps.tcl
# SRAM clock taps, tree queries and lead report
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
# Lead report
# ----------------------------------------------------------------------------
proc report_sram_leads {} {
  set outside 0
  foreach {domain cell} $::root_cells {
    lassign [tap_leads $cell] mean leads
    puts [format "taps: %s register mean %.1f ps" $domain $mean]
    foreach {pin lead} $leads {
      set note ""
      if {$lead < $::sram_lead_min || $lead > $::sram_lead_max} {
        incr outside
        set note ", outside the window"
      }
      puts [format "taps: %-44s %-4s lead %6.1f ps%s" $pin $domain $lead $note]
    }
  }
  puts "FIGURE sram_pins_outside_lead $outside"
}
