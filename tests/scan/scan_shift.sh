#!/bin/sh
# ============================================================================
# scan_shift.sh
# Scan shift simulation of a stitched snb netlist
# ============================================================================
set -eu

netlist=${1:?usage: tests/scan/scan_shift.sh NETLIST [CHAIN_REPORT]}
report=${2:-build/snb/scan/chains.txt}
work=${SCAN_WORK:-build/snb/scan/sim}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

if [ ! -f "$netlist" ] || [ ! -f "$report" ]; then
  echo "SCAN FAIL: missing $netlist or $report" >&2
  exit 1
fi
mkdir -p "$work"

# Cell models from the Liberty views of every Vt
libs=""
for vt in LVT RVT SLVT; do
  libs="$libs $(ls $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib* | grep -v FAKE | tr '\n' ' ')"
done
yosys -q -p "read_liberty -ignore_miss_func $libs; write_verilog -noattr $work/cells.v"

# Taps, fill and decap have no pins and no Liberty function
grep -oE '^ *[A-Za-z0-9_]+ [^ ]+ \(\);' "$netlist" | awk '{print $1}' | sort -u |
  sed 's/.*/module &; endmodule/' > "$work/physical.v"

# Lengths that the stitch reported
plusargs=""
longest=0
while read -r chain domain length last; do
  case $chain in
    [0-9]*)
      plusargs="$plusargs +length$chain=$length"
      if [ "$length" -gt "$longest" ]; then
        longest=$length
      fi
      ;;
  esac
done < "$report"

verilator --binary --timing -j "${THREADS:-3}" -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module scan_shift_tb -Mdir "$work/obj" \
  tests/scan/scan_shift_tb.sv "$work/cells.v" "$work/physical.v" sim/fakeregfile_*.v "$netlist" > "$work/build.log"

"$work/obj/Vscan_shift_tb" +max_length=$((longest + 8)) $plusargs | tee "$work/scan_shift.log"
grep -q "^SCAN PASS" "$work/scan_shift.log"
