#!/bin/bash
# SIM_COMMAND is the simulator's command up to its file list, and RTL_DIR may name a changed copy of rtl/
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${OUT:-build/fourstate}
rtl_dir=${RTL_DIR:-rtl}

if [ -z "${SIM_COMMAND:-}" ]; then
  echo "FOURSTATE FAIL: SIM_COMMAND is not set"
  exit 1
fi
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cell_models" ]; then
  echo "FOURSTATE FAIL: no cell models at $cell_models"
  exit 1
fi

# the package first
mkdir -p "$out"
list=$out/files.f
echo "$rtl_dir/pte_pkg.sv" > "$list"
for file in "$rtl_dir"/*.sv; do
  [ "$(basename "$file")" = pte_pkg.sv ] || echo "$file" >> "$list"
done
ls tb/models/*.sv >> "$list"
echo "-v $cell_models" >> "$list"
echo tests/fourstate/fourstate_tb.sv >> "$list"

log=$out/run.log
began=$(date +%s.%N)
$SIM_COMMAND -f "$list" > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $began" | bc)
{ grep -m 10 -i "error" "$log"; grep "FOURSTATE" "$log"; } | uniq
echo "exit $status after $seconds s, log in $log"

# a pass needs both the exit status and the bench's own line
if [ "$status" -ne 0 ] || ! grep -q "^FOURSTATE PASS" "$log"; then
  exit 1
fi
