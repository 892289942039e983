# ============================================================================
# final_checks.tcl
# SLVT share and utilization of the L
# ============================================================================

set read_views 0
source flow/snb/setup.tcl
source flow/lib/floorplan.tcl

set database [env_or DATABASE $build_dir/final/snb.odb]
read_db $database

set block    [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Cells by class and Vt
# ----------------------------------------------------------------------------
# Only LEF class CORE counts as a cell: logic, flops, buffers and the tie
# cells (CORE TIEHIGH, CORE TIELOW). Taps (CORE WELLTAP), fill and decap
# (CORE SPACER) and the SRAMs (BLOCK) are left out of the share.
set counts     [dict create SL 0 L 0 R 0]
set vt_area    [dict create SL 0.0 L 0.0 R 0.0]
set cells      0
set cell_area  0.0
set tap_area   0.0
set fill_area  0.0
set sram_area  0.0
set taps       0
set fills      0
set srams      0
set unknown    {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set class  [$master getType]
  if {[$master isBlock]} {
    incr srams
    set sram_area [expr {$sram_area + $area}]
  } elseif {$class eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } elseif {$class eq "CORE_SPACER"} {
    incr fills
    set fill_area [expr {$fill_area + $area}]
  } elseif {$class in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      lappend unknown [$master getName]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    dict incr counts $vt
    dict set vt_area $vt [expr {[dict get $vt_area $vt] + $area}]
  } else {
    lappend unknown "[$master getName] ($class)"
  }
}

puts [format "%-22s %8s %12s" class instances area_um2]
puts [format "%-22s %8d %12.1f" "cells (CORE)" $cells $cell_area]
puts [format "%-22s %8d %12.1f" "taps (WELLTAP)" $taps $tap_area]
puts [format "%-22s %8d %12.1f" "fill, decap (SPACER)" $fills $fill_area]
puts [format "%-22s %8d %12.1f" "SRAMs (BLOCK)" $srams $sram_area]
puts ""


# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
set slvt_limit 25.0

if {[llength $unknown] > 0} {
  lappend failures "slvt_share: [llength $unknown] instances of no known class or Vt, first [lindex $unknown 0]"
} elseif {$cells == 0} {
  lappend failures "slvt_share: no cells of class CORE in $database"
} else {
  puts [format "%-5s %8s %7s %12s %7s" vt cells count% area_um2 area%]
  foreach vt {SL L R} {
    puts [format "%-5s %8d %7.2f %12.1f %7.2f" $vt [dict get $counts $vt] \
      [expr {100.0 * [dict get $counts $vt] / $cells}] [dict get $vt_area $vt] \
      [expr {100.0 * [dict get $vt_area $vt] / $cell_area}]]
  }
  set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]
  puts [format "FIGURE slvt_share_pct %.2f" $slvt_share]
  if {$slvt_share > $slvt_limit} {
    lappend failures [format "slvt_share: SLVT share %.2f%% of cells is over %.0f%%" $slvt_share $slvt_limit]
  } else {
    puts [format "PASS slvt_share %.2f%% of %d cells, limit %.0f%%" $slvt_share $cells $slvt_limit]
  }
}
puts ""

# ----------------------------------------------------------------------------
# Utilization of the L
# ----------------------------------------------------------------------------
# Cells and taps at their LEF size and each SRAM at its LEF outline without
# the halo, over the L core: the die's outer rectangle less the core margin,
# less the notch at its drawn size. Fill is left out. This is the measure of
# the placement reports, so the figures compare across stages.
set outline   [die_outline]
set width     [dict get $outline width]
set height    [dict get $outline height]
set notch_x   [dict get $outline notch_x]
set notch_y   [dict get $outline notch_y]
set core_area [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin)
                     - ($width - $notch_x) * $notch_y}]
set used_area [expr {$cell_area + $tap_area + $sram_area}]

puts [format "die %.2f by %.2f um, notch corner (%.2f, %.2f) um, core area %.1f um2" \
  $width $height $notch_x $notch_y $core_area]
puts [format "cells %.1f + taps %.1f + SRAMs %.1f = %.1f um2" \
  $cell_area $tap_area $sram_area $used_area]
if {$core_area <= 0.0 || $used_area <= 0.0} {
  lappend failures "l_utilization: the L cannot be measured"
} else {
  set utilization [expr {100.0 * $used_area / $core_area}]
  puts [format "FIGURE l_utilization_pct %.1f" $utilization]
  puts [format "PASS l_utilization %.1f%% of the L core (starting utilization %.0f%%, no upper limit)" \
    $utilization [expr {100.0 * $start_utilization}]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "final_checks: [llength $failures] failures in $database"
  exit 1
}
puts "final_checks: $database passes"
