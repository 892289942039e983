#!/bin/sh
# ============================================================================
# ci.sh
# Continuous integration checks, one line each
# ============================================================================
# The function checks, the short tests and the flow through global placement
# run side by side, then the checks on the stitched database. Every step runs
# even after a failure, and a step that leaves no result counts as failed.

mkdir -p build/ci
rm -f build/ci/*.result
start=$(date +%s)

step() {
  name=$1
  shift
  begin=$(date +%s)
  if "$@" > build/ci/$name.log 2>&1; then
    verdict=passed
  else
    verdict=FAILED
  fi
  seconds=$(($(date +%s) - begin))
  echo "$verdict $seconds" > build/ci/$name.result
  if [ $verdict = passed ]; then
    echo "ci: $name passed in $seconds s"
  else
    echo "ci: $name FAILED in $seconds s, last lines of build/ci/$name.log:"
    tail -25 build/ci/$name.log
  fi
}

# ----------------------------------------------------------------------------
# Function, short tests and flow side by side
# ----------------------------------------------------------------------------
step function make bench &
function_pid=$!
{
  step secded_unit make unit
  step clk_mux make clk-mux
} &
tests_pid=$!
step global_place make gpl THREADS=8

# ----------------------------------------------------------------------------
# Stitched database
# ----------------------------------------------------------------------------
# Both checks read gpl.odb at once. make -o keeps each from remaking it or
# rewriting the hashed input lists that it depends on while the other reads.
database=build/snb/gpl.odb
step floorplan_check make -o $database check &
check_pid=$!
step early make -o $database early
wait $check_pid $tests_pid $function_pid

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# The function run ends SIGNOFF PARTIAL when all that it ran passed, or OPEN
# when every failure is on the pending list.
for name in function; do
  if grep -q "SIGNOFF \(PARTIAL\|OPEN\)" build/ci/$name.log; then
    echo "passed 0" > build/ci/${name}_verdict.result
    echo "ci: $name verdict $(grep -o 'SIGNOFF [A-Z]*' build/ci/$name.log | tail -1)"
  else
    echo "FAILED 0" > build/ci/${name}_verdict.result
    echo "ci: $name verdict missing or failing"
  fi
done

passed=0
failed=0
for name in function function_verdict secded_unit clk_mux global_place floorplan_check early; do
  if grep -q "^passed " build/ci/$name.result 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "ci: $passed passed, $failed failed in $((($(date +%s) - start + 59) / 60)) minutes"
[ "$failed" -eq 0 ]
