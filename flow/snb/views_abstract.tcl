# ============================================================================
# views_abstract.tcl
# Raw abstract, outline and placements of snb
# ============================================================================

set read_views 0
source flow/snb/setup.tcl
source flow/lib/floorplan.tcl

set from_dir  [env_or VIEWS_FROM $build_dir/final]
set views_dir [env_or VIEWS_DIR $build_dir/views]
set work_dir  [env_or VIEWS_WORK $views_dir/work]
file mkdir $work_dir

read_db $from_dir/snb.odb
set block [ord::get_db_block]

write_abstract_lef $work_dir/snb.raw.lef

# ----------------------------------------------------------------------------
# Outline, in microns, without the closing point
# ----------------------------------------------------------------------------
set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [list [microns [[$points get $i] getX]] [microns [[$points get $i] getY]]]
  if {$point ni $outline} {
    lappend outline $point
  }
}
set out [open $work_dir/snb.outline w]
foreach point $outline {
  puts $out $point
}
close $out

# ----------------------------------------------------------------------------
# Instances by master, fill and taps included
# ----------------------------------------------------------------------------
set count {}
foreach inst [$block getInsts] {
  dict incr count [[$inst getMaster] getName]
}
set out [open $work_dir/snb.masters w]
dict for {master number} $count {
  puts $out "$master $number"
}
close $out

# ----------------------------------------------------------------------------
# Placement of each instance, origin in microns and orientation
# ----------------------------------------------------------------------------
set out [open $work_dir/snb.placements w]
foreach inst [$block getInsts] {
  lassign [$inst getOrigin] x y
  puts $out "[[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient]"
}
close $out

puts "FIGURE views_outline_vertices [llength $outline]"
puts "FIGURE views_instances [llength [$block getInsts]]"
