#!/bin/sh
# ============================================================================
# own_checks.sh
# Project checks on the final snb database
# ============================================================================
# Every check runs even after a failure and ends in one line
# "own: NAME PASS|FAIL figure". A check that cannot run fails.

final=${FINAL_DIR:-build/snb/final}
work=${OWN_DIR:-build/snb/own}
chains=${SCAN_REPORT:-build/snb/scan/chains.txt}
threads=${THREADS:-3}

passed=0
failed=0
mkdir -p "$work"

result() {
  name=$1
  verdict=$2
  shift 2
  echo "own: $name $verdict $*"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Value of "FIGURE NAME value" in a log, or empty
figure() {
  sed -n "s/^FIGURE $1 \([-0-9.]*\)\$/\1/p" "$2" | tail -1
}

missing=""
for file in snb.odb snb.v snb.spef; do
  if [ ! -s "$final/$file" ]; then
    missing="$missing $final/$file"
  fi
done
if [ -n "$missing" ]; then
  echo "own: missing$missing"
fi

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
log=$work/scan_shift.log
if [ ! -s "$final/snb.v" ] || [ ! -s "$chains" ]; then
  result scan_shift FAIL "missing $final/snb.v or $chains"
elif SCAN_WORK=$work/scan THREADS=$threads sh tests/scan/scan_shift.sh "$final/snb.v" "$chains" > "$log" 2>&1 &&
     grep -q '^SCAN PASS' "$log"; then
  longest=$(sed -n 's/^chain [0-9]* length \([0-9]*\)$/\1/p' "$log" | sort -n | tail -1)
  result scan_shift PASS "$(grep '^SCAN PASS' "$log" | sed 's/^SCAN PASS //'), longest $longest flops"
elif grep -q '^SCAN FAIL' "$log"; then
  result scan_shift FAIL "$(grep '^SCAN FAIL' "$log" | sed 's/^SCAN FAIL //'), see $log"
else
  result scan_shift FAIL "did not run, see $log"
fi

# ----------------------------------------------------------------------------
# Four-state reset simulation of the RTL
# ----------------------------------------------------------------------------
log=$work/xprop.log
if sh tests/xprop/run.sh rtl "$work/xprop" > "$log" 2>&1 && grep -q '^XPROP PASS$' "$log"; then
  result xprop PASS "$(grep '^[0-9]* passed, [0-9]* failed$' "$log")"
elif grep -q '^[0-9]* passed, [0-9]* failed$' "$log"; then
  result xprop FAIL "$(grep '^[0-9]* passed, [0-9]* failed$' "$log"), see $log"
else
  result xprop FAIL "did not run, see $log"
fi

# ----------------------------------------------------------------------------
# Clock trees, every mode at SS and FF
# ----------------------------------------------------------------------------
# The database is taken as it is, so the report never starts the flow.
log=$work/clock_tree.log
if [ ! -s "$final/snb.odb" ] || [ ! -s "$final/snb.spef" ]; then
  result clock_tree FAIL "missing $final/snb.odb or $final/snb.spef"
else
  make -o "$final/snb.odb" clock_report FLOW_THREADS="$threads" > "$log" 2>&1
  status=$?
  reports=$(grep -c '^Clock trees, mode' "$log")
  skew=$(sed -n 's/^FIGURE clock_skew_[a-z]*_[a-z]*_[A-Z]*_ps \([-0-9.]*\)$/\1/p' "$log" | sort -g | tail -1)
  mesh=$(sed -n 's/^FIGURE clock_insertion_mesh_\(high\|low\)_[A-Z]*_ps \([-0-9.]*\)$/\2/p' "$log" | sort -g | tail -1)
  mem=$(sed -n 's/^FIGURE clock_insertion_mem_\(high\|low\)_[A-Z]*_ps \([-0-9.]*\)$/\2/p' "$log" | sort -g | tail -1)
  summary="insertion mesh_clk ${mesh:-?} ps, mem_clk ${mem:-?} ps, skew ${skew:-?} ps, $reports of 6 reports"
  if [ "$status" -eq 0 ] && [ "$reports" -eq 6 ] && ! grep -q '^CLOCK FAIL\|^Error' "$log"; then
    result clock_tree PASS "$summary"
  else
    result clock_tree FAIL "$summary, see $log"
  fi
fi

# ----------------------------------------------------------------------------
# SLVT share and utilization of the L
# ----------------------------------------------------------------------------
log=$work/final_checks.log
if [ ! -s "$final/snb.odb" ]; then
  result slvt_share FAIL "missing $final/snb.odb"
  result l_utilization FAIL "missing $final/snb.odb"
else
  DATABASE=$final/snb.odb BUILD_DIR=$work openroad -threads "$threads" -no_init -no_splash -exit \
    scripts/final_checks.tcl > "$log" 2>&1
  for check in slvt_share l_utilization; do
    value=$(figure "${check}_pct" "$log")
    if grep -q "^PASS $check " "$log" && ! grep -q "^FAIL $check:" "$log"; then
      result $check PASS "$value%"
    elif [ -n "$value" ]; then
      result $check FAIL "$value%, see $log"
    else
      result $check FAIL "did not run, see $log"
    fi
  done
fi

# ----------------------------------------------------------------------------
# Clock mux with routed delays
# ----------------------------------------------------------------------------
log=$work/clk_mux.log
if [ ! -s "$final/snb.odb" ] || [ ! -s "$final/snb.spef" ]; then
  result clk_mux FAIL "missing $final/snb.odb or $final/snb.spef"
else
  CLK_MUX_OUT=$work/clk_mux THREADS=$threads sh tests/clk_mux/run.sh "$final/snb.odb" "$final/snb.spef" > "$log" 2>&1
  status=$?
  pulse=$(figure clk_mux_narrowest_pulse_ps "$log")
  switch=$(figure clk_mux_switch_ps "$log")
  summary="narrowest pulse ${pulse:-?} ps, switch ${switch:-?} ps"
  if [ "$status" -eq 0 ] && grep -q '^CLK_MUX PASS$' "$log"; then
    result clk_mux PASS "$summary"
  elif [ -n "$pulse" ]; then
    result clk_mux FAIL "$summary, see $log"
  else
    result clk_mux FAIL "did not run, see $log"
  fi
fi

echo "own: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
