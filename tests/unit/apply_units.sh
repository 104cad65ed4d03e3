#!/bin/bash
# =============================================================================
# apply_units.sh
# Unit tests of the apply lanes and BF16 arithmetic
# =============================================================================
#
# usage: tests/unit/apply_units.sh [BUILD_DIRECTORY]
#
# COUNT sets the model vectors for each operation (default 20000) and SEED
# their seed (default 1). Every bench must print its PASS line.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/rtl_apply/units}
count=${COUNT:-20000}
seed=${SEED:-1}
unit=$root/tests/unit

arithmetic="$root/rtl/nsu_exp2_table.sv $root/rtl/nsu_fp32_to_bf16.sv $root/rtl/nsu_bf16_add.sv
            $root/rtl/nsu_bf16_mul.sv $root/rtl/nsu_bf16_exp.sv $root/rtl/nsu_fp8_round.sv"
lane="$arithmetic $root/rtl/nsu_apply_lane.sv"
apply="$lane $unit/apply_icg_model.sv $root/rtl/nsu_clock_gate.sv $root/rtl/nsu_apply.sv"

mkdir -p "$build/vectors"
failures=0

# -----------------------------------------------------------------------------
# Vectors
# -----------------------------------------------------------------------------

for operation in bf16_add bf16_mul bf16_exp bf16_to_fp8 fp32_to_bf16 lane_layernorm lane_softmax; do
  python3 "$root/model/nsu_numerics.py" vectors "$operation" "$count" "$seed" > "$build/vectors/$operation.vec"
done
for operation in bf16_exp bf16_to_fp8; do
  python3 "$unit/bf16_vectors.py" "$operation" > "$build/vectors/${operation}_all.vec"
done
python3 "$unit/apply_vectors.py" "$build/apply" 3000 "$seed"

# -----------------------------------------------------------------------------
# Benches
# -----------------------------------------------------------------------------

verilate() {
  local top=$1
  shift
  verilator --binary --timing -Wall -O2 -j 2 --x-assign unique --x-initial unique \
    --top-module "$top" -Mdir "$build/$top" "$@" > "$build/$top.build.log" 2>&1 || {
    tail -20 "$build/$top.build.log"
    echo "FAIL build $top"
    exit 1
  }
}

# One run, which must end on its PASS line
run() {
  local name=$1
  shift
  if "$@" > "$build/$name.log" 2>&1 && grep -q "^PASS" "$build/$name.log"; then
    grep "^PASS" "$build/$name.log"
  else
    tail -12 "$build/$name.log"
    echo "FAIL $name"
    failures=$((failures + 1))
  fi
}

verilate bf16_tb $arithmetic "$unit/bf16_tb.sv"
verilate apply_lane_tb $lane "$unit/apply_lane_tb.sv"
verilate apply_tb $apply "$unit/apply_tb.sv"

for operation in bf16_add bf16_mul bf16_exp bf16_to_fp8 fp32_to_bf16; do
  run "$operation" "$build/bf16_tb/Vbf16_tb" +op="$operation" +vectors="$build/vectors/$operation.vec"
done
for operation in bf16_exp bf16_to_fp8; do
  run "${operation}_all" "$build/bf16_tb/Vbf16_tb" +op="$operation" +vectors="$build/vectors/${operation}_all.vec"
done
run lane "$build/apply_lane_tb/Vapply_lane_tb" \
  +layernorm="$build/vectors/lane_layernorm.vec" +softmax="$build/vectors/lane_softmax.vec"
for run_seed in 1 2 3; do
  run "apply_$run_seed" "$build/apply_tb/Vapply_tb" +vectors="$build/apply" \
    +verilator+seed+"$run_seed" +verilator+rand+reset+2
done

# Four-state run: control outputs known after the 16-cycle power-up reset
iverilog -g2012 -o "$build/apply_tb.vvp" -s apply_tb $apply "$unit/apply_tb.sv" \
  > "$build/apply_tb.iverilog.log" 2>&1 || {
  tail -20 "$build/apply_tb.iverilog.log"
  echo "FAIL build apply_tb with iverilog"
  exit 1
}
run apply_four_state vvp -n "$build/apply_tb.vvp" +vectors="$build/apply"

if [ "$failures" -ne 0 ]; then
  echo "FAIL apply units: $failures runs failed"
  exit 1
fi
echo "PASS apply units"
