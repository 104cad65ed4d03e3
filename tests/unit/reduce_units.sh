#!/bin/bash
# =============================================================================
# reduce_units.sh
# Unit tests of the FP32 modules and segment reduction
# =============================================================================
#
# usage: tests/unit/reduce_units.sh [BUILD_DIRECTORY]
#
# COUNT sets the model vectors for each operation (default 25000) and SEED
# their seed (default 1). Every bench must print its PASS line, and each
# bench must fail once on a corrupted expected value.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/rtl_reduce/units}
count=${COUNT:-25000}
seed=${SEED:-1}
unit=$root/tests/unit
rtl=$root/rtl

arithmetic="$rtl/nsu_pkg.sv $rtl/nsu_exp2_table.sv $rtl/nsu_multiplier_24.sv $rtl/nsu_fp32_add.sv
            $rtl/nsu_fp32_mul.sv $rtl/nsu_fp32_max.sv $rtl/nsu_fp32_exp.sv $rtl/nsu_exp_argument_rows.sv
            $rtl/nsu_exp_table_read.sv $rtl/nsu_exp_interpolation_rows.sv $rtl/nsu_fp32_accumulate.sv
            $rtl/nsu_fp32_square.sv $rtl/nsu_fp32_third.sv $rtl/nsu_fp32_square_exp.sv $rtl/nsu_fp32_exp_lookup.sv"
reduce="$arithmetic $rtl/nsu_clock_gate.sv $unit/apply_icg_model.sv $rtl/nsu_beat_reduce.sv
        $rtl/nsu_welford_combine.sv $rtl/nsu_segment_reduce.sv"

mkdir -p "$build/vectors"
failures=0

# -----------------------------------------------------------------------------
# Lint
# -----------------------------------------------------------------------------

# The package constants used only by other units are waived
lint() {
  local top=$1
  shift
  if verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$top" "$@" > "$build/$top.lint.log" 2>&1; then
    echo "PASS lint $top"
  else
    grep -E "%(Warning|Error)" "$build/$top.lint.log" | head -10
    echo "FAIL lint $top"
    failures=$((failures + 1))
  fi
}

lint nsu_fp32_add $rtl/nsu_fp32_add.sv
lint nsu_fp32_mul $rtl/nsu_multiplier_24.sv $rtl/nsu_fp32_mul.sv
lint nsu_fp32_max $rtl/nsu_fp32_max.sv
lint nsu_fp32_exp $rtl/nsu_exp2_table.sv $rtl/nsu_fp32_exp.sv
exponential="$rtl/nsu_exp2_table.sv $rtl/nsu_exp_argument_rows.sv $rtl/nsu_exp_table_read.sv
             $rtl/nsu_exp_interpolation_rows.sv"
lint nsu_fp32_accumulate $rtl/nsu_fp32_accumulate.sv
lint nsu_fp32_square $exponential $rtl/nsu_fp32_square.sv
lint nsu_fp32_third $exponential $rtl/nsu_fp32_third.sv
lint nsu_fp32_square_exp $exponential $rtl/nsu_fp32_square_exp.sv
lint nsu_fp32_exp_lookup $exponential $rtl/nsu_fp32_exp_lookup.sv
lint nsu_segment_reduce $reduce

# -----------------------------------------------------------------------------
# Vectors
# -----------------------------------------------------------------------------

for operation in fp32_add fp32_mul fp32_max exp32; do
  python3 "$root/model/nsu_numerics.py" vectors "$operation" "$count" "$seed" > "$build/vectors/$operation.vec"
  python3 "$unit/fp32_vectors.py" "$operation" "$seed" > "$build/vectors/${operation}_corner.vec"
done

# The reduction unit's own arithmetic, random and corner vectors in one file
units="fp32_square fp32_third fp32_accumulate exp32_negative"
for operation in $units; do
  python3 "$unit/fp32_vectors.py" "$operation" "$seed" "$count" > "$build/vectors/$operation.vec"
done
cp "$build/vectors/exp32_negative.vec" "$build/vectors/exp32_lookup.vec"

cases="layernorm softmax mixed special zeros malformed gaps reset"
for name in $cases; do
  for run_seed in $seed $((seed + 1)); do
    python3 "$unit/reduce_vectors.py" "$name" "$run_seed" \
      "$build/vectors/${name}_${run_seed}_stimulus.hex" "$build/vectors/${name}_${run_seed}_expected.hex"
  done
done

# One expected value flipped in each kind of file
flip() {
  python3 -c '
import sys
line, field, mask = int(sys.argv[3]), int(sys.argv[4]), int(sys.argv[5])
lines = open(sys.argv[1]).read().split("\n")
words = lines[line].split()
words[field] = format(int(words[field], 16) ^ mask, "0%dx" % len(words[field]))
lines[line] = " ".join(words)
open(sys.argv[2], "w").write("\n".join(lines))
' "$@"
}

flip "$build/vectors/fp32_add.vec" "$build/vectors/fp32_add_bad.vec" 6 2 1
flip "$build/vectors/fp32_third.vec" "$build/vectors/fp32_third_bad.vec" 12 2 1
flip "$build/vectors/mixed_${seed}_expected.hex" "$build/vectors/mixed_bad_expected.hex" 10 10 256

# -----------------------------------------------------------------------------
# Benches
# -----------------------------------------------------------------------------

verilate() {
  local top=$1
  shift
  verilator --binary --timing -Wall -Wno-UNUSEDPARAM -O2 -j 2 --x-assign unique --x-initial unique \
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

# One run on a corrupted file, which must report its failure
run_bad() {
  local name=$1
  shift
  if "$@" > "$build/$name.log" 2>&1 && grep -q "^FAIL" "$build/$name.log"; then
    echo "PASS $name fails as it should"
  else
    tail -6 "$build/$name.log"
    echo "FAIL $name was not caught"
    failures=$((failures + 1))
  fi
}

verilate fp32_tb $arithmetic "$unit/fp32_tb.sv"
verilate reduce_tb $reduce "$unit/reduce_tb.sv"

for operation in fp32_add fp32_mul fp32_max exp32; do
  run "$operation" "$build/fp32_tb/Vfp32_tb" +op="$operation" +vectors="$build/vectors/$operation.vec"
  run "${operation}_corner" "$build/fp32_tb/Vfp32_tb" +op="$operation" \
    +vectors="$build/vectors/${operation}_corner.vec"
done
for operation in $units exp32_lookup; do
  run "$operation" "$build/fp32_tb/Vfp32_tb" +op="$operation" +vectors="$build/vectors/$operation.vec"
done
for name in $cases; do
  for run_seed in $seed $((seed + 1)); do
    run "reduce_${name}_${run_seed}" "$build/reduce_tb/Vreduce_tb" \
      +stimulus="$build/vectors/${name}_${run_seed}_stimulus.hex" \
      +expected="$build/vectors/${name}_${run_seed}_expected.hex"
  done
done

run_bad fp32_add_bad "$build/fp32_tb/Vfp32_tb" +op=fp32_add +vectors="$build/vectors/fp32_add_bad.vec"
run_bad fp32_third_bad "$build/fp32_tb/Vfp32_tb" +op=fp32_third +vectors="$build/vectors/fp32_third_bad.vec"
run_bad reduce_bad "$build/reduce_tb/Vreduce_tb" \
  +stimulus="$build/vectors/mixed_${seed}_stimulus.hex" +expected="$build/vectors/mixed_bad_expected.hex"

# -----------------------------------------------------------------------------
# Four-state simulator
# -----------------------------------------------------------------------------

# The four-state reset check runs the design in Icarus Verilog, so the unit
# is compiled there as well and runs its shortest case, once as it is and
# once against a corrupted record
flip "$build/vectors/zeros_${seed}_expected.hex" "$build/vectors/zeros_bad_expected.hex" 20 10 1
if iverilog -g2012 -o "$build/reduce_tb.vvp" $reduce "$unit/reduce_tb.sv" > "$build/reduce_tb.icarus.log" 2>&1; then
  run "icarus_reduce_zeros_${seed}" vvp -n "$build/reduce_tb.vvp" \
    +stimulus="$build/vectors/zeros_${seed}_stimulus.hex" +expected="$build/vectors/zeros_${seed}_expected.hex"
  run_bad icarus_reduce_bad vvp -n "$build/reduce_tb.vvp" \
    +stimulus="$build/vectors/zeros_${seed}_stimulus.hex" +expected="$build/vectors/zeros_bad_expected.hex"
else
  grep -v "sorry: constant selects" "$build/reduce_tb.icarus.log" | head -10
  echo "FAIL icarus build reduce_tb"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "FAIL reduce units: $failures"
  exit 1
fi
echo "PASS reduce units"
