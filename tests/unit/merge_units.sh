#!/bin/bash
# =============================================================================
# merge_units.sh
# Unit tests of merge, finalize and their dividers
# =============================================================================
#
# usage: tests/unit/merge_units.sh [BUILD_DIRECTORY]
#
# COUNT sets the model vectors for each random operation (default 25000) and
# SEED their seed (default 1). Every bench must print its PASS line, and each
# bench must fail once on a corrupted expected value.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/rtl_merge/units}
count=${COUNT:-25000}
seed=${SEED:-1}
unit=$root/tests/unit
rtl=$root/rtl

dividers="$rtl/nsu_fp32_div.sv $rtl/nsu_ratio_div.sv $rtl/nsu_scale_mul.sv $rtl/nsu_rsqrt_table.sv
          $rtl/nsu_fp32_rsqrt.sv"
arithmetic="$rtl/nsu_pkg.sv $rtl/nsu_exp2_table.sv $rtl/nsu_multiplier_24.sv $rtl/nsu_fp32_add.sv
            $rtl/nsu_fp32_mul.sv $rtl/nsu_fp32_max.sv $rtl/nsu_fp32_exp.sv $dividers"
units="$arithmetic $rtl/nsu_clock_gate.sv $unit/apply_icg_model.sv $root/tb/models/fakeregfile_128x64.sv
       $rtl/nsu_rf_128x64.sv $rtl/nsu_merge.sv $rtl/nsu_finalize.sv"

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

lint nsu_fp32_div $rtl/nsu_fp32_div.sv
lint nsu_ratio_div $rtl/nsu_ratio_div.sv
lint nsu_scale_mul $rtl/nsu_scale_mul.sv
lint nsu_fp32_rsqrt $rtl/nsu_rsqrt_table.sv $rtl/nsu_fp32_rsqrt.sv
lint nsu_merge $arithmetic $rtl/nsu_clock_gate.sv $unit/apply_icg_model.sv $rtl/nsu_merge.sv
lint nsu_finalize $arithmetic $rtl/nsu_clock_gate.sv $unit/apply_icg_model.sv $rtl/nsu_finalize.sv

# -----------------------------------------------------------------------------
# Vectors
# -----------------------------------------------------------------------------

for operation in fp32_div rsqrt32; do
  python3 "$root/model/nsu_numerics.py" vectors "$operation" "$count" "$seed" > "$build/vectors/$operation.vec"
  python3 "$unit/div_vectors.py" "$operation" "$seed" > "$build/vectors/${operation}_corner.vec"
done
python3 "$unit/div_vectors.py" ratio "$seed" > "$build/vectors/ratio.vec"
python3 "$unit/div_vectors.py" scale "$seed" > "$build/vectors/scale.vec"
for run_seed in $seed $((seed + 1)); do
  python3 "$unit/merge_vectors.py" "$run_seed" \
    "$build/vectors/merge_${run_seed}_stimulus.txt" "$build/vectors/merge_${run_seed}_expected.txt"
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

flip "$build/vectors/fp32_div.vec" "$build/vectors/fp32_div_bad.vec" 9 2 1
flip "$build/vectors/ratio.vec" "$build/vectors/ratio_bad.vec" 4000 2 1
flip "$build/vectors/scale.vec" "$build/vectors/scale_bad.vec" 100 2 1
flip "$build/vectors/rsqrt32.vec" "$build/vectors/rsqrt32_bad.vec" 9 1 1
flip "$build/vectors/merge_${seed}_expected.txt" "$build/vectors/merge_bad_expected.txt" 2000 2 1

# -----------------------------------------------------------------------------
# Benches
# -----------------------------------------------------------------------------

verilate() {
  local top=$1
  shift
  verilator --binary --timing -Wall -Wno-UNUSEDPARAM -Wno-fatal -O2 -j 2 --x-assign unique --x-initial unique \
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

verilate div_tb $dividers "$unit/div_tb.sv"
verilate merge_tb $units "$unit/merge_tb.sv"

for operation in fp32_div rsqrt32; do
  run "$operation" "$build/div_tb/Vdiv_tb" +op="$operation" +vectors="$build/vectors/$operation.vec"
  run "${operation}_corner" "$build/div_tb/Vdiv_tb" +op="$operation" +vectors="$build/vectors/${operation}_corner.vec"
done
run ratio "$build/div_tb/Vdiv_tb" +op=ratio +vectors="$build/vectors/ratio.vec"
run scale "$build/div_tb/Vdiv_tb" +op=scale +vectors="$build/vectors/scale.vec"
for run_seed in $seed $((seed + 1)); do
  run "merge_${run_seed}" "$build/merge_tb/Vmerge_tb" \
    +stimulus="$build/vectors/merge_${run_seed}_stimulus.txt" \
    +expected="$build/vectors/merge_${run_seed}_expected.txt"
  grep -E "^(timed|pass1_hold|segments)" "$build/merge_${run_seed}.log" || true
done

for operation in fp32_div ratio scale rsqrt32; do
  run_bad "${operation}_bad" "$build/div_tb/Vdiv_tb" +op="$operation" +vectors="$build/vectors/${operation}_bad.vec"
done
run_bad merge_bad "$build/merge_tb/Vmerge_tb" \
  +stimulus="$build/vectors/merge_${seed}_stimulus.txt" +expected="$build/vectors/merge_bad_expected.txt"

# -----------------------------------------------------------------------------
# Four-state simulator
# -----------------------------------------------------------------------------

# The four-state reset check runs the design in Icarus Verilog, so the bench
# is compiled there as well and runs one seed. A stimulus cut short, whose
# later writes never come, must fail.
head -n 300 "$build/vectors/merge_${seed}_stimulus.txt" > "$build/vectors/merge_short_stimulus.txt"
if iverilog -g2012 -o "$build/merge_tb.vvp" $units "$unit/merge_tb.sv" > "$build/merge_tb.icarus.log" 2>&1; then
  run "icarus_merge_${seed}" vvp -n "$build/merge_tb.vvp" \
    +stimulus="$build/vectors/merge_${seed}_stimulus.txt" +expected="$build/vectors/merge_${seed}_expected.txt"
  run_bad icarus_merge_bad vvp -n "$build/merge_tb.vvp" \
    +stimulus="$build/vectors/merge_short_stimulus.txt" +expected="$build/vectors/merge_${seed}_expected.txt"
else
  grep -v "sorry: constant selects" "$build/merge_tb.icarus.log" | head -10
  echo "FAIL icarus build merge_tb"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "FAIL merge units: $failures"
  exit 1
fi
echo "PASS merge units"
