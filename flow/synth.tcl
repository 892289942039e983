# ============================================================================
# synth.tcl
# Yosys synthesis of snb at the SS corner
# ============================================================================

yosys -import

set platform     $::env(PLATFORM_DIR)
set lib_dir      $platform/lib/NLDM
set out_dir      $::env(SYNTH_DIR)
set rtl_files    $::env(RTL_FILES)
set threads      $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT alone at synthesis. RVT and SLVT come in only through repair after
# placement, which keeps SLVT well under its quarter of the cells.
set cell_libs [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]

# RVT views serve only the kit cells that the clock wrappers instantiate
set kit_libs [list \
  $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]

set macro_libs [list \
  $lib_dir/fakeregfile_128x64.lib \
  $lib_dir/fakeregfile_64x64.lib \
  $lib_dir/fakeregfile_32x46.lib]

# The platform bars the xp and x1p sizes. DFFHQx4 and DFFLQx4 have no scan
# twin, so every plain flop must come out as DFFHQN or DFFLQN for the swap to
# SDFH and SDFL after floorplan.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQx4*
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$kit_libs {*}$macro_libs

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
# Kit cells in the clock wrappers and the fakeregfile macros resolve to the
# Liberty black boxes read above. Unpacked arrays stay registers, one per
# element, because a memory mapped back to flops loses the element names and
# the comparison with the RTL then cannot pair its registers.
read_slang --top snb --threads $threads --ignore-assertions --no-implicit-memories {*}$rtl_files

hierarchy -check -top snb

# Mark each register's own variable, so that it wins over the shallower
# aliases that ports make when the names are chosen below
setattr -set keep 1 t:\$*dff* %co1:+\[Q\] t:\$*dff* %d

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# The steps of Yosys's synth script, with don't-care bits kept and every
# register held. Without them, registers with no reset that load one
# constant, or load the same value as another register, were folded away.
# They differ from the RTL until first loaded, so the comparison with the
# RTL could not pair 1,135 registers of run r17.
# Carries use the Kogge-Stone map, and ABC runs once at the end with the cell
# library, so the platform's full-adder map is left out.
setattr -set keep 1 t:\$*dff* t:\$*dlatch*

yosys proc
flatten
opt_expr -keepdc
opt_clean
check
opt -keepdc -nodffe -nosdff
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean

opt -keepdc -fast -full
memory_map
setattr -set keep 1 t:\$*dff* t:\$*dlatch*
opt -keepdc -full
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
setattr -set keep 1 t:\$_*DFF* t:\$_DLATCH*
opt -keepdc -fast
check

chformal -remove
delete t:\$print
opt -keepdc -purge

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------
# Name each flop after the bit that it drives, so that the constraints, the
# scan scripts and equivalence find the RTL's registers.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_DLATCH*
setattr -unset keep w:*
setattr -unset keep t:\$_*DFF* t:\$_DLATCH*
opt_clean -purge

# ----------------------------------------------------------------------------
# Flops and latches
# ----------------------------------------------------------------------------
techmap -map $platform/yoSys/cells_latch_L.v
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------
# ORFS's delay script, not its area script. The area script's map closes
# faster paths, but on ASAP7 blocks of this size it leaves about a third of the
# cells in SLVT after repair, over the quarter that is allowed.
setundef -zero

set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr

abc -script $::env(FLOW_HOME)/scripts/abc_speed.script \
  {*}$lib_args {*}$dont_use_args -constr $constr_file

splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Checks, reports and netlist
# ----------------------------------------------------------------------------
tee -o $out_dir/check.txt check
check -assert -mapped
set stat_libs {}
foreach lib [concat $cell_libs $kit_libs $macro_libs] {
  lappend stat_libs -liberty $lib
}
set stat_text [tee -q -s result.string stat {*}$stat_libs]
set stat_file [open $out_dir/stat.txt w]
puts $stat_file $stat_text
close $stat_file

write_verilog -noattr -noexpr -nohex -nodec $out_dir/snb.v

# ----------------------------------------------------------------------------
# Cell count by group
# ----------------------------------------------------------------------------
set groups {
  macros  {fakeregfile_*}
  flops   {DFF* SDF* DHL* DLL*}
  buffers {BUF* HB*}
  ties    {TIE*}
  logic   {*}
}
set count [dict create]
set area  [dict create]
foreach {name patterns} $groups {
  dict set count $name 0
  dict set area  $name 0.0
}

# Areas come from the Liberty views, because stat prints three digits
foreach line [split $stat_text "\n"] {
  if {![regexp {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_\S+|fakeregfile_\S+)$} $line -> cells type]} {
    continue
  }
  set cell_area [expr {$cells * [rtlil::get_attr -mod -string $type area]}]
  foreach {name patterns} $groups {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $type]} {
        set hit 1
      }
    }
    if {$hit} {
      dict incr count $name $cells
      dict set area $name [expr {[dict get $area $name] + $cell_area}]
      break
    }
  }
}

set report [open $out_dir/cells.txt w]
puts $report [format "%-10s %8s %12s" group cells area_um2]
set total_cells 0
set total_area  0.0
foreach {name patterns} $groups {
  puts $report [format "%-10s %8d %12.1f" $name [dict get $count $name] [dict get $area $name]]
  incr total_cells [dict get $count $name]
  set total_area [expr {$total_area + [dict get $area $name]}]
}
puts $report [format "%-10s %8d %12.1f" total $total_cells $total_area]
close $report
