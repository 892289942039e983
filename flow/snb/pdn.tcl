# ============================================================================
# pdn.tcl
# Power grid from followpins to the M9 bump straps
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M8 reaches M5 through a via stack at every crossing. The M6 straps run
# midway between the M8 straps, so those stacks never land on an M6 strap of
# the other rail. M9 straps stand 8 um apart on each rail, so every 16 um
# bump pad covers two straps of its own rail.
set m6_width  0.288
set m6_offset [expr {$m8_offset + $m8_width / 2.0 + $m8_pitch / 4.0 - $m6_width / 2.0}]

define_pdn_grid -name core -voltage_domains CORE -pins {}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m8_pitch / 2.0 - $m6_width}] \
  -pitch $m8_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2.0 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] \
  -pitch $m9_pitch -offset [expr {$m9_pitch / 2.0 - $core_margin}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAM rails run on M4 across each macro, so M5 straps cross them inside
# its outline.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 4

pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt

# ----------------------------------------------------------------------------
# Wider M8 and M9 over the SRAMs
# ----------------------------------------------------------------------------
# pdngen gives one width a layer, so the straps that cross an SRAM or its
# halo are redrawn wider over their whole length. At 1.0 um and wider the
# deck asks 1.0 um of spacing, which the 2.7 um M8 and 4 um M9 rail pitches
# leave room for.
proc widen_over_srams {layer width} {
  set block [ord::get_db_block]
  set halo  [dbu $::macro_halo]
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[[[$block getTech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
      lappend spans [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
    } else {
      lappend spans [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    }
  }

  set half [expr {[dbu $width] / 2}]
  set count 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        set horizontal [expr {$x2 - $x1 > $y2 - $y1}]
        set centre [expr {$horizontal ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
        set crosses 0
        foreach span $spans {
          if {$centre >= [lindex $span 0] && $centre <= [lindex $span 1]} {
            set crosses 1
          }
        }
        if {!$crosses || ($horizontal ? $y2 - $y1 : $x2 - $x1) >= 2 * $half} {
          continue
        }
        set tech_layer [$box getTechLayer]
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        if {$horizontal} {
          odb::dbSBox_create $swire $tech_layer $x1 [expr {$centre - $half}] \
            $x2 [expr {$centre + $half}] $shape
        } else {
          odb::dbSBox_create $swire $tech_layer [expr {$centre - $half}] $y1 \
            [expr {$centre + $half}] $y2 $shape
        }
        incr count
      }
    }
  }
  puts "FIGURE widened_straps_$layer $count"
}

widen_over_srams M8 1.6
widen_over_srams M9 2.4

# ----------------------------------------------------------------------------
# Bump pins
# ----------------------------------------------------------------------------
# The SoC feeds each rail from 16 um pads on a 40 um pitch, the VSS pads
# offset by half a pitch in both axes. A pad that lies partly over the notch
# or the die edge still feeds the straps under the part that lies on the L.
# A rail's block pins are the pieces of its own M9 straps under its pads, so
# the drop analysis and sign-off feed the grid exactly there.
proc add_bump_pins {net_name first_x first_y} {
  set block [ord::get_db_block]
  set net   [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps $box
      }
    }
  }

  set half [expr {$::bump_size / 2.0}]
  set die  [$block getDieArea]
  set pads 0
  set partial 0
  for {set x $first_x} {$x - $half < [microns [$die xMax]]} {set x [expr {$x + $::bump_pitch}]} {
    for {set y $first_y} {$y - $half < [microns [$die yMax]]} {set y [expr {$y + $::bump_pitch}]} {
      set pad_x1 [dbu [expr {$x - $half}]]
      set pad_y1 [dbu [expr {$y - $half}]]
      set pad_x2 [dbu [expr {$x + $half}]]
      set pad_y2 [dbu [expr {$y + $half}]]
      set covered 0
      foreach box $straps {
        set x1 [expr {max($pad_x1, [$box xMin])}]
        set y1 [expr {max($pad_y1, [$box yMin])}]
        set x2 [expr {min($pad_x2, [$box xMax])}]
        set y2 [expr {min($pad_y2, [$box yMax])}]
        if {$x1 < $x2 && $y1 < $y2} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin [$box getTechLayer] $x1 $y1 $x2 $y2
          $bpin setPlacementStatus FIRM
          set covered 1
        }
      }
      incr pads $covered
      if {$covered && ![inside_l $::outline [expr {$x - $half}] [expr {$y - $half}] \
                                            [expr {$x + $half}] [expr {$y + $half}]]} {
        incr partial
      }
    }
  }
  puts "FIGURE bump_pads_$net_name $pads"
  puts "FIGURE bump_pads_partial_$net_name $partial"
  return $pads
}

set outline [die_outline]
set half_pitch [expr {$bump_pitch / 2.0}]
add_bump_pins VDD $half_pitch $half_pitch
add_bump_pins VSS 0.0 0.0
