#!/bin/bash
# unit benches of the top level
# LANE_FILES gives a lane model whose drain word is {pose field (index mod 19), start count, index, lane, 6'b0, point count},
# CELL_MODELS a simulation model of the clock gate cell, and RTL_DIR another copy of the top's sources
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/top_rtl/unit}
tests=${TESTS:-registers starts resets points drain overhead}

if [ -z "${LANE_FILES:-}" ] || [ -z "${CELL_MODELS:-}" ]; then
  echo "LANE_FILES and CELL_MODELS must name the lane and the cell models"
  echo "0 passed, 1 failed"
  exit 1
fi

rtl=""
for module in pte_pkg pte_clock_gate pte_reset_sync pte_axi_regs pte_sequencer pte_fill_bcast pte_point_dist pte_reduce pte_result_port pte_top; do
  rtl="$rtl ${RTL_DIR:-rtl}/$module.sv"
done

rm -rf "$out/obj"
mkdir -p "$out"
cd "$root"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module top_tb -Itests/unit \
    --Mdir "$out/obj" -o top_tb $CELL_MODELS $LANE_FILES $rtl tests/unit/top_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for test in $tests; do
  log="$out/$test.log"
  timeout 600 "$out/obj/top_tb" +test="$test" > "$log" 2>&1
  # the simulator's own report follows the bench's last line
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    passed=$((passed + 1))
    echo "pass $test"
  else
    failed=$((failed + 1))
    echo "FAIL $test"
    grep -m 10 -e "ERROR" -e "%Error" -e "FAIL" "$log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
