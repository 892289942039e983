# ============================================================================
# views_sdc.tcl
# Integration constraints of one mode and corner on the routed design
# ============================================================================

# One corner a session. With SS and FF loaded together, the timer mixed the
# two corners in the source latency of the generated mem_clk.
set corner $::env(CORNER)
source flow/snb/setup.tcl

set mode      [env_or MODE high]
set from_dir  [env_or VIEWS_FROM $build_dir/final]
set views_dir [env_or VIEWS_DIR $build_dir/views]
set work_dir  [env_or VIEWS_WORK $views_dir/work]
set inner_sdc [env_or INNER_SDC ""]
file mkdir $views_dir $work_dir

set sdc [dict get [list high $sdc_high low $sdc_low shift $sdc_shift] $mode]

read_db $from_dir/snb.odb
read_spef $views_dir/snb.spef

# The clock ports get no driving cell. write_timing_model would add its delay
# to every arc of the model, and the latencies below are taken from the port.
rename set_driving_cell block_set_driving_cell
proc set_driving_cell {args} {
  set ports {}
  set clock_free [all_inputs -no_clocks]
  foreach port [lindex $args end] {
    if {$port in $clock_free} {
      lappend ports $port
    }
  }
  block_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Constraint commands called by the SDC
# ----------------------------------------------------------------------------
# Every command named create_, set_, unset_, remove_, reset_, delete_, group_
# or current_ is traced while the SDC and the files it sources are read. A
# call made from inside another traced command is not counted. The caller's
# frame lies two below the trace's own. A call at the top of the mode's file
# has no file in its frame, because OpenSTA reads that file line by line.
proc call_enter {name call operation} {
  if {$::call_depth == 0 && ![dict exists $::called $name]} {
    set frame [info frame [expr {[info frame] - 2}]]
    if {[dict exists $frame file]} {
      dict set ::called_at $name "[dict get $frame file]:[dict get $frame line]"
    } elseif {[dict exists $frame proc] && [dict get $frame proc] ne "::sta::include_file"} {
      dict set ::called_at $name "proc [dict get $frame proc]"
    } else {
      dict set ::called_at $name "[info script]:$::sta::include_line"
    }
  }
  if {$::call_depth == 0} {
    dict incr ::called $name
  }
  incr ::call_depth
}

proc call_leave {name call code result operation} {
  incr ::call_depth -1
}

set called {}
set called_at {}
set call_depth 0
set traced {}
foreach command [info commands ::*] {
  if {[regexp {^::((create|set|unset|remove|reset|delete|group|current)_\S+)$} $command -> name]} {
    set origin [namespace origin $command]
    trace add execution $origin enter [list call_enter $name]
    trace add execution $origin leave [list call_leave $name]
    lappend traced $origin $name
  }
}

read_sdc_checked $sdc

foreach {origin name} $traced {
  trace remove execution $origin enter [list call_enter $name]
  trace remove execution $origin leave [list call_leave $name]
}

# ----------------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------------
set written $work_dir/snb_${mode}_${corner}_block.sdc
write_sdc -no_timestamp -digits 4 $written

set stream [open $written]
set text [read $stream]
close $stream
regsub -all {\\\n\s*} $text { } text

# ----------------------------------------------------------------------------
# Every command called is written back
# ----------------------------------------------------------------------------
# The check goes by command name, so a lost call of a command that is
# written for its other calls passes. A command that write_sdc never writes
# stops the run unless it is listed here with its reason, because the
# integration SDC is built from the written file alone.
set unwritten {
  set_thread_count  {threads of the session, not a constraint}
  set_debug_level   {messages of the session, not a constraint}
}

set written_count {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    dict incr written_count [lindex [split $line] 0]
  }
}

if {[dict size $called] == 0} {
  error "views_sdc: no constraint command was traced while [file tail $sdc] was read"
}

set lost {}
foreach name [lsort [dict keys $called]] {
  set back 0
  if {[dict exists $written_count $name]} {
    set back [dict get $written_count $name]
  }
  puts [format "views_sdc: %-26s %6d calls %6d written" $name [dict get $called $name] $back]
  if {$back == 0 && ![dict exists $unwritten $name]} {
    lappend lost "$name (called at [dict get $called_at $name])"
  }
}
if {[llength $lost] > 0} {
  error "views_sdc: write_sdc wrote back no [join $lost {, no }], so the integration SDC would lose it"
}

# ----------------------------------------------------------------------------
# Clocks of the ports and of the registers
# ----------------------------------------------------------------------------
# Each port budget counts from the mean clock arrival at the registers of its
# domain. At the top that arrival belongs to a virtual clock, so the budgets
# keep their meaning against the timing model, which hides the registers.
proc trim {value} {
  return [string trimright [string trimright [format %.4f $value] 0] .]
}

proc tidy {line} {
  regsub -all {\m([0-9]+)\.0+\M} $line {\1} line
  regsub -all {\m([0-9]+\.[0-9]*[1-9])0+\M} $line {\1} line
  return $line
}

set port_clocks {}
set virtual {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] == 1 && [llength [get_ports -quiet [get_full_name [lindex $sources 0]]]] == 1} {
    lappend port_clocks $name
  }
}

set latency {}
foreach line [split $text \n] {
  if {[regexp {^set_(input|output)_delay .* -clock \[get_clocks \{(\S+)\}\] .*-reference_pin } $line -> side clock]} {
    if {![dict exists $virtual $clock]} {
      dict set virtual $clock ${clock}_outside
      dict set latency $clock [mean_clock_arrival $clock]
    }
  }
}

# ----------------------------------------------------------------------------
# Sorting of the timer's constraints
# ----------------------------------------------------------------------------
# Port budgets are rewritten against the virtual clocks. Constraints on
# ports and port clocks are kept. Those that name cells, pins or inner clocks
# only concern paths inside the block and go to the model's own file. The
# environment (drivers, loads, derates) is the top's. Any other command stops
# the run, so nothing is dropped unseen.
set kept {}
set inner {}
set budgets {}
set port_clocks_seen {}
set uncertainty {}
set environment {set_load set_driving_cell set_input_transition set_timing_derate set_propagated_clock}

proc names_clocks {line} {
  set found {}
  foreach {match name} [regexp -all -inline {get_clocks \{([^\}]+)\}} $line] {
    lappend found $name
  }
  foreach {match name} [regexp -all -inline {^set_clock_uncertainty -\S+ \S+ (\S+)$} $line] {
    lappend found $name
  }
  return $found
}

foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set command [lindex [split $line] 0]
  set inner_clock 0
  foreach name [names_clocks $line] {
    if {$name ni $port_clocks} {
      set inner_clock 1
    }
  }

  if {$command in {set_input_delay set_output_delay}} {
    set referenced [regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $line {} line]
    if {![regexp {^(\S+) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*) \[get_ports \{([^\}]+)\}\]$} \
           $line -> command value clock options port]} {
      error "views_sdc: unparsed port budget: $line"
    }
    if {$referenced} {
      set clock [dict get $virtual $clock]
    } elseif {$inner_clock} {
      error "views_sdc: budget on an inner clock without a register reference: $line"
    }
    regsub { -add_delay} $options {} options
    dict lappend budgets [list $clock $command $options [trim $value]] $port
    dict lappend port_clocks_seen [list $port $command $options] $clock
  } elseif {$command eq "set_clock_uncertainty"} {
    if {![regexp {^set_clock_uncertainty (-setup|-hold) (\S+) (\S+)$} $line -> side value clock]} {
      error "views_sdc: unparsed uncertainty: $line"
    }
    dict set uncertainty $clock $side [trim $value]
  } elseif {$command eq "current_design" || $command in $environment} {
    continue
  } elseif {$command eq "create_clock" && [regexp {get_ports} $line] && ![regexp {get_pins} $line]} {
    lappend kept $line
  } elseif {$command in {create_clock create_generated_clock set_disable_timing set_case_analysis
                          set_max_delay set_min_delay set_false_path set_multicycle_path}} {
    if {$inner_clock || [regexp {get_(cells|pins|nets)} $line]} {
      lappend inner $line
    } else {
      lappend kept $line
    }
  } else {
    error "views_sdc: command not sorted: $line"
  }
}

# ----------------------------------------------------------------------------
# Buses whose every bit shares one budget are written as a bus
# ----------------------------------------------------------------------------
set bus_width {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[regexp {^(.+)\[[0-9]+\]$} [get_full_name $port] -> base]} {
    dict incr bus_width $base
  }
}

proc port_patterns {ports} {
  set bits {}
  set plain {}
  foreach port $ports {
    if {[regexp {^(.+)\[[0-9]+\]$} $port -> base]} {
      dict lappend bits $base $port
    } else {
      lappend plain $port
    }
  }
  set patterns $plain
  dict for {base members} $bits {
    if {[llength $members] == [dict get $::bus_width $base]} {
      lappend patterns "$base\[*\]"
    } else {
      lappend patterns {*}[lsort -dictionary $members]
    }
  }
  return [lsort -dictionary $patterns]
}

# ----------------------------------------------------------------------------
# Integration SDC
# ----------------------------------------------------------------------------
proc clock_period {name} {
  return [sta::time_sta_ui [[sta::find_clock $name] period]]
}

# A port with budgets against two clocks needs -add_delay on both
set add_delay ""
dict for {key clocks} $port_clocks_seen {
  if {[llength [lsort -unique $clocks]] > 1} {
    set add_delay " -add_delay"
  }
}

proc ruled {out title} {
  puts $out ""
  puts $out "# [string repeat - 76]"
  puts $out "# $title"
  puts $out "# [string repeat - 76]"
}

proc port_list {patterns} {
  set lines {}
  for {set first 0} {$first < [llength $patterns]} {incr first 6} {
    lappend lines [join [lrange $patterns $first [expr {$first + 5}]]]
  }
  return "\[get_ports {[join $lines " \\\n    "]}\]"
}

set path $views_dir/snb_${mode}_${corner}.sdc
set out [open $path w]
puts $out "# [string repeat = 76]"
puts $out "# snb_${mode}_${corner}.sdc"
puts $out "# Integration constraints of snb, $mode mode, $corner corner"
puts $out "# [string repeat = 76]"
puts $out "# Written by flow/snb/views_sdc.tcl from [file tail $sdc] and the routed"
puts $out "# database. Units are ps and fF."

ruled $out "Clocks at the ports"
foreach line $kept {
  if {[lindex [split $line] 0] eq "create_clock"} {
    puts $out [tidy $line]
  }
}
foreach clock $port_clocks {
  dict for {side value} [dict get $uncertainty $clock] {
    puts $out "set_clock_uncertainty $side $value \[get_clocks $clock\]"
  }
}

ruled $out "Mode and exceptions on ports"
foreach line $kept {
  if {[lindex [split $line] 0] ne "create_clock"} {
    puts $out [tidy $line]
  }
}

# Virtual clocks and their budgets
dict for {clock name} $virtual {
  ruled $out "Registers outside the block, $name"
  puts $out "# The outside registers are clocked at the mean insertion delay of the"
  puts $out "# block's own $clock registers at this corner. The timing model holds"
  puts $out "# the block's tree in its arcs."
  puts $out "create_clock -name $name -period [trim [clock_period $clock]]"
  puts $out [format "set_clock_latency %.1f \[get_clocks %s\]" [dict get $latency $clock] $name]
  dict for {side value} [dict get $uncertainty $clock] {
    puts $out "set_clock_uncertainty $side $value \[get_clocks $name\]"
  }
  puts $out ""
  foreach key [lsort -dictionary [dict keys $budgets]] {
    lassign $key budget_clock command options value
    if {$budget_clock eq $name} {
      puts $out "$command $value -clock $name $options$add_delay [port_list [port_patterns [dict get $budgets $key]]]"
    }
  }
}

# Budgets against a port clock, as before the tree
foreach key [lsort -dictionary [dict keys $budgets]] {
  lassign $key budget_clock command options value
  if {$budget_clock in $port_clocks} {
    puts $out "$command $value -clock $budget_clock $options$add_delay [port_list [port_patterns [dict get $budgets $key]]]"
  }
}
close $out
puts "views_sdc: wrote $path"

# ----------------------------------------------------------------------------
# Inner constraints for the timing model
# ----------------------------------------------------------------------------
# A clock generated on an inner pin is not a port of the model, so its
# registers would get no arcs. The model times them from the port clock that
# the generated clock follows, and the merge gate's other inputs are cut so
# that no second clock reaches them. They name no corner, so one session of
# the mode writes them.
if {$inner_sdc ne ""} {
  set out [open $inner_sdc w]
  puts $out "# Inner constraints of snb for the timing model, $mode mode"
  puts $out "set_propagated_clock \[get_clocks {$port_clocks}\]"
  foreach line $inner {
    set command [lindex [split $line] 0]
    if {$command eq "set_disable_timing" || ($command eq "set_case_analysis" && ![regexp {get_clocks} $line])} {
      puts $out $line
    } elseif {$command eq "create_generated_clock"} {
      if {![regexp {\-master_clock \[get_clocks \{(\S+)\}\]} $line -> master] ||
          ![regexp {\[get_pins \{(\S+)\}\]$} $line -> target]} {
        error "views_sdc: unparsed generated clock: $line"
      }
      set master_port [lindex [get_property [get_clocks $master] sources] 0]
      set gate [get_cells -of_objects [get_pins $target]]
      foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
        set reached 0
        foreach start [sta::get_fanin -to [list $pin] -startpoints_only -flat] {
          if {$start eq $master_port} {
            set reached 1
          }
        }
        if {!$reached} {
          set from [get_property $pin lib_pin_name]
          set to   [get_property [get_pins $target] lib_pin_name]
          puts $out "set_disable_timing -from $from -to $to \[get_cells {[get_full_name $gate]}\]"
        }
      }
    }
  }
  close $out
  puts "views_sdc: wrote $inner_sdc, [llength $inner] inner constraints read"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
dict for {clock value} $latency {
  puts [format "FIGURE latency_%s_%s_%s %.1f" $mode $clock $corner $value]
}
