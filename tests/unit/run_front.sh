#!/usr/bin/env bash
# unit benches of the multiplier pool, projection and perspective, built with verilator --binary
set -uo pipefail

cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build/front/unit}
VERILATOR=${VERILATOR:-verilator}
THREADS=${THREADS:-2}
PACKAGE=${PACKAGE:-rtl/pte_pkg.sv}
mkdir -p "$BUILD"

# the clock gates simulate with the kit's own cell model
CELLS=${FLOW_HOME:?FLOW_HOME must name the installed flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$CELLS" ]; then
  echo "missing $CELLS"
  exit 1
fi
GATE=(rtl/pte_clock_gate.sv "$CELLS")

passed=0
failed=0

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

build() {
  local name=$1 top=$2
  shift 2
  rm -rf "$BUILD/$name"
  "$VERILATOR" --binary --timing -j "$THREADS" --timescale 1ns/1ps -Wno-fatal -Werror-USERERROR -Wno-lint -Wno-style \
    --top-module "$top" --Mdir "$BUILD/$name" -o "$top" "$@" > "$BUILD/$name.build.log" 2>&1
}

run() {
  local name=$1 top=$2
  shift 2
  "$BUILD/$name/$top" "$@" > "$BUILD/$name.run.log" 2>&1
  local status=$?
  grep -E '^(FAIL|mult_shared|project|perspective)' "$BUILD/$name.run.log" | head -5
  return $status
}

# vectors from the reference model
python3 tests/unit/front_vectors.py --case tests/cases/small --case tests/cases/workload \
  --case tests/cases/complement --project "$BUILD/project_cases.vec" --perspective "$BUILD/perspective_cases.vec"
record $? "vectors from the cases"
python3 tests/unit/front_vectors.py --seed 1 --seed 2 \
  --project "$BUILD/project_random.vec" --perspective "$BUILD/perspective_random.vec"
record $? "random vectors"

# multiplier pool, one build per shape
pool_shapes=(
  "-GN=12"
  "-GN=6"
  "-GN=1"
  "-GN=3 -GSIGNED_A=0"
  "-GN=3 -GAW=26 -GBW=16 -GSTAGES=2"
  "-GN=5 -GAW=17 -GBW=16 -GSIGNED_A=0 -GSIGNED_B=0 -GSTAGES=2"
  "-GN=16 -GSIGNED_B=0 -GSTAGES=2"
)
index=0
for shape in "${pool_shapes[@]}"; do
  name=mult_shared_$index
  # shellcheck disable=SC2086
  build "$name" mult_shared_tb $shape "$PACKAGE" rtl/pte_mult_shared.sv "${GATE[@]}" tests/unit/mult_shared_tb.sv \
    && run "$name" mult_shared_tb
  record $? "pool $shape"
  index=$((index + 1))
done

# projection and perspective
build project project_tb "$PACKAGE" rtl/pte_mult_shared.sv "${GATE[@]}" rtl/pte_project.sv tests/unit/project_tb.sv
record $? "projection build"
build perspective perspective_tb "$PACKAGE" "${GATE[@]}" rtl/pte_perspective.sv tests/unit/perspective_tb.sv
record $? "perspective build"
for set in cases random; do
  run project project_tb "+vectors=$BUILD/project_$set.vec"
  record $? "projection, $set"
  run perspective perspective_tb "+vectors=$BUILD/perspective_$set.vec"
  record $? "perspective, $set"
done

# the benches must reject a vector file with one expected bit flipped, the
# last field by default
flip() {
  python3 -c '
import sys
lines = open(sys.argv[1]).read().splitlines()
index = next(k for k, line in enumerate(lines) if line.startswith("V "))
fields = lines[index].split()
field = int(sys.argv[3])
fields[field] = format(int(fields[field], 16) ^ 1, "x")
lines[index] = " ".join(fields)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
' "$1" "$2" "${3:--1}"
}

for unit in project perspective; do
  flip "$BUILD/${unit}_cases.vec" "$BUILD/${unit}_flipped.vec" || exit 1
  run "$unit" "${unit}_tb" "+vectors=$BUILD/${unit}_flipped.vec"
  status=$?
  test $status -ne 0 && grep -q '1 mismatches' "$BUILD/$unit.run.log"
  record $? "$unit rejects a flipped expected bit"
done

# q_x is checked apart, when the perspective reads it
flip "$BUILD/project_cases.vec" "$BUILD/project_flipped_x.vec" -3 || exit 1
run project project_tb "+vectors=$BUILD/project_flipped_x.vec"
status=$?
test $status -ne 0 && grep -q '1 mismatches' "$BUILD/project.run.log"
record $? "project rejects a flipped q_x bit"

echo "front: $passed passed, $failed failed"
test "$failed" -eq 0
