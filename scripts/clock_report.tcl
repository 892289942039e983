# ============================================================================
# clock_report.tcl
# Insertion delay and skew per clock domain
# ============================================================================

# Run with openroad from the project root, one mode and one corner a session:
#   MODE=high CORNER=SS openroad -exit scripts/clock_report.tcl
# With ARRIVALS=file, the arrivals are read from that file and no design is
# loaded.

set mode     $::env(MODE)
set corner   $::env(CORNER)
set arrivals [expr {[info exists ::env(ARRIVALS)] ? $::env(ARRIVALS) : ""}]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set insertion_limit {mesh_clk 350.0 mem_clk 400.0}
set skew_limit      80.0
set domain_clock [dict create \
  high  {mesh mesh_clk mem mem_clk} \
  low   {mesh mesh_clk mem mem_clk} \
  shift {mesh scan_clk mem scan_clk}]
set roots {mesh u_mesh_test_mux.u_mux mem u_mem_test_mux.u_mux}

# ----------------------------------------------------------------------------
# Arrivals from the routed design
# ----------------------------------------------------------------------------
if {$arrivals eq ""} {
  source flow/snb/setup.tcl
  set sdc_shift [env_or SDC_SHIFT constraints/snb_shift.sdc]
  set sdc       [dict get [list high $sdc_high low $sdc_low shift $sdc_shift] $mode]
  set database  [env_or DATABASE $build_dir/final/snb.odb]
  set spef      [env_or SPEF $build_dir/final/snb.spef]
  set arrivals  $report_dir/clock_arrivals_${mode}_${corner}.txt

  read_db $database
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc_checked $sdc

  # Tree walk shared with the flow
  source flow/snb/taps.tcl

  # Latest rising arrival of each clock at a pin, in ps
  proc clock_arrivals {pin} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
        dict set found $clock $time
      }
    }
    $paths finish
    return $found
  }

  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set out [open $arrivals w]
  puts $out "# clock arrivals in ps, mode $mode, corner $corner, $database"
  foreach {domain cell} $roots {
    set root [[[$block findInst $cell] findITerm Y] getNet]
    puts $out "domain $domain [$root getName]"
    foreach {name is_block} [tap_tree_sinks $root] {
      set kind [expr {$is_block ? "sram" : "register"}]
      dict for {clock time} [clock_arrivals [sta::find_pin $name]] {
        puts $out [format "sink %s %s %s %.2f" $kind $clock $name $time]
      }
    }
    puts $out "end $domain"
  }
  close $out
}

# ----------------------------------------------------------------------------
# Parse
# ----------------------------------------------------------------------------
set input [open $arrivals]
set lines [split [read $input] "\n"]
close $input

set seen {}
set times {}
set domain ""
set number 0
foreach line $lines {
  incr number
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[regexp {^domain (\S+) \S+$} $line -> name] && $domain eq ""} {
    set domain $name
    dict set seen $domain 0
  } elseif {[regexp {^end (\S+)$} $line -> name] && $name eq $domain} {
    dict set seen $domain 1
    set domain ""
  } elseif {[regexp {^sink (register|sram) (\S+) (\S+) (-?[0-9.]+)$} $line -> kind clock pin time] && $domain ne ""} {
    if {$clock eq [dict get $domain_clock $mode $domain]} {
      dict lappend times $domain/$kind $time
    }
  } else {
    error "clock_report: $arrivals line $number is not understood: $line"
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
foreach {domain cell} $roots {
  if {![dict exists $seen $domain] || ![dict get $seen $domain]} {
    error "clock_report: $arrivals has no complete section for the $domain domain"
  }
  foreach kind {register sram} {
    if {![dict exists $times $domain/$kind]} {
      error "clock_report: no $kind of the $domain domain is clocked by [dict get $domain_clock $mode $domain]"
    }
  }
}

set failures {}
puts "Clock trees, mode $mode, corner $corner (ps)"
puts [format "%-6s %-9s %6s %5s %8s %8s %8s %8s %9s %8s" \
  domain clock sinks srams earliest mean latest skew sram_lead limit]
foreach {domain cell} $roots {
  set clock [dict get $domain_clock $mode $domain]
  set registers [dict get $times $domain/register]
  set srams     [dict get $times $domain/sram]
  set all       [concat $registers $srams]
  set earliest  [tcl::mathfunc::min {*}$all]
  set latest    [tcl::mathfunc::max {*}$all]
  set mean      [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
  set skew      [expr {$latest - $earliest}]
  set lead      [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers]) -
                       [tcl::mathop::+ {*}$srams] / double([llength $srams])}]
  set limit     [expr {[dict exists $insertion_limit $clock] ? [dict get $insertion_limit $clock] : "-"}]
  puts [format "%-6s %-9s %6d %5d %8.1f %8.1f %8.1f %8.1f %9.1f %8s" \
    $domain $clock [llength $all] [llength $srams] $earliest $mean $latest $skew $lead $limit]
  puts [format "FIGURE clock_insertion_%s_%s_%s_ps %.1f" $domain $mode $corner $latest]
  puts [format "FIGURE clock_skew_%s_%s_%s_ps %.1f" $domain $mode $corner $skew]

  if {$limit ne "-" && $latest > $limit} {
    lappend failures [format "%s insertion %.1f ps is over %.0f ps" $clock $latest $limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s domain skew %.1f ps is over %.0f ps" $domain $skew $skew_limit]
  }
}

foreach failure $failures {
  puts "CLOCK FAIL $failure"
}
if {[llength $failures] > 0} {
  error "clock_report: [llength $failures] clock targets missed in $mode at $corner"
}
puts "clock_report: $mode at $corner within limits"
