#!/bin/sh
# ============================================================================
# run.sh
# Netlist simulation of the memory clock mux
# ============================================================================
# Usage: tests/clk_mux/run.sh [NETLIST.v | DATABASE.odb [PARASITICS.spef]]
# Without an argument, rtl/snb_clk_mux.sv is synthesized to ASAP7 cells first
# and simulated without delays. From a database, the mux is cut out with its
# delays at SS, from the SPEF or else from placement estimates.
# CLK_MUX_OUT names the output folder.

set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${CLK_MUX_OUT:-$root/build/clk_mux}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
models="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
specify=""
vvp_options=""
plusargs=""

mkdir -p "$out"
cd "$root"

# Netlist
if [ $# -ge 1 ] && [ "${1%.odb}" != "$1" ]; then
  test -s "$1"
  DATABASE=$1 SPEF=${2:-} OUT_DIR=$out \
    openroad -threads "${THREADS:-2}" -no_init -no_splash -exit \
    "$here/routed_mux.tcl" > "$out/routed_mux.log" 2>&1 || {
    tail -20 "$out/routed_mux.log"
    echo "CLK_MUX FAIL: the mux could not be cut from $1" >&2
    exit 1
  }
  sed -n '/^cone of/,/^routed_mux:/p' "$out/routed_mux.log"
  netlist=$out/snb_clk_mux_routed.v

  # The routed mux holds LVT and SLVT cells, and the kit has RVT models
  # only. Each model is copied under every Vt's cell names, with a time
  # precision fine enough to keep the annotated delays.
  mkdir -p "$out/cells"
  copies=""
  for model in $models; do
    for vt in R L SL; do
      copy=$out/cells/${vt}_$(basename "$model")
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e 's|`timescale 1ns/10ps|`timescale 1ns/1fs|' \
        "$model" > "$copy"
      copies="$copies $copy"
    done
  done
  models=$copies
  # An output edge is matched to a PLL edge up to 150 ps earlier, which
  # covers the mux delay and stays far below either period
  specify=-gspecify
  vvp_options=-sdf-warn
  plusargs="+sdf=$out/snb_clk_mux_routed.sdf +window=150"
elif [ $# -ge 1 ]; then
  netlist=$1
else
  netlist=$out/snb_clk_mux_netlist.v
  yosys -q -l "$out/synth.log" -p "
    read_liberty -lib $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    read_liberty -lib $libs/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
    read_liberty -lib $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
    read_liberty -lib $libs/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
    read_slang rtl/snb_clk_mux.sv
    synth -top snb_clk_mux -flatten
    dfflibmap -liberty $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    abc -liberty $libs/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
    opt_clean
    stat
    write_verilog -noattr $netlist
  "
fi
test -s "$netlist"

# Simulation with the kit's cell models
iverilog -g2012 $specify -o "$out/tb.vvp" -s snb_clk_mux_tb \
  "$here/snb_clk_mux_tb.sv" "$netlist" $models 2> "$out/iverilog.log" || {
  cat "$out/iverilog.log"
  exit 1
}
vvp -n "$out/tb.vvp" $vvp_options $plusargs > "$out/sim.log" 2>&1
cat "$out/sim.log"

# A delay that Icarus could not place is a delay lost
if grep -q 'SDF ERROR\|SDF WARNING' "$out/sim.log"; then
  echo "CLK_MUX FAIL: the SDF was not annotated in full" >&2
  exit 1
fi
grep -q '^CLK_MUX PASS$' "$out/sim.log"
