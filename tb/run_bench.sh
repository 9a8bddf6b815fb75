#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/bench/obj}
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload starts resets complement edges maxsum backpressure busy overflow posequeue lanes)
fi

# the package first, then the rest of the design and the memory models
if [ -n "${BENCH_RTL:-}" ]; then
  read -r -a design <<< "$BENCH_RTL"
else
  design=(rtl/pte_pkg.sv)
  for file in rtl/*.sv tb/models/*.sv; do
    [ "$file" = rtl/pte_pkg.sv ] || design+=("$file")
  done
fi

# the kit's clock gate model, only when the design instantiates it
cells=()
if grep -q ICGx1_ASAP7_75t_R "${design[@]}"; then
  cells=(-Wno-lint -Wno-style -Wno-SPECIFYIGN
         "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
fi

mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module pte_tb \
  -Mdir "$build" -o pte_tb "${cells[@]}" "${design[@]}" tb/pte_tb.sv > "$build/verilator.log" 2>&1 || {
  tail -n 40 "$build/verilator.log"
  exit 1
}

status=0
for test in "${tests[@]}"; do
  log="$build/$test.log"
  began=$(date +%s.%N)
  "$build/pte_tb" +test="$test" +period_ns=1 > "$log" 2>&1 || true
  ended=$(date +%s.%N)
  # the simulator's own report lines start with '- '
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    verdict=pass
  else
    verdict=FAIL
    status=1
  fi
  printf '%-14s %-5s %6.2f s  %s\n' "$test" "$verdict" "$(echo "$ended - $began" | bc)" \
    "$(grep -e '^SUMMARY' -e '^FIGURE' -e 'BENCH FAIL' "$log" | tr '\n' ' ')"
done
exit $status
