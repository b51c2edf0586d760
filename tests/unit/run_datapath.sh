#!/usr/bin/env bash
set -u
cd "$(dirname "$0")"
ROOT=$(cd ../.. && pwd)
BUILD=${DATAPATH_BUILD:-$ROOT/build/datapath/unit}
export BUILD
mkdir -p "$BUILD"
passed=0
failed=0

run() {
  local name=$1
  shift
  local log="$BUILD/$name.log"
  if timeout 900 "$@" > "$log" 2>&1 && tail -n 20 "$log" | grep -qx PASS; then
    passed=$((passed + 1))
    echo "pass $name: $(grep -E '^(seed|LANES|FIGURE|[0-9]+ errors)' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "FAIL $name (see $log)"
  fi
}

python3 gen_dequant_vectors.py --out "$BUILD/dequant_vectors.hex" || failed=$((failed + 1))
cmp -s "$BUILD/dequant_vectors.hex" "$ROOT/tests/cases/dequant_vectors.hex" || echo "note: tests/cases/dequant_vectors.hex differs from the model's output"

for lanes in 16 8; do
  make -s -f datapath.mk datapath dequant LANES=$lanes > "$BUILD/make_$lanes.log" 2>&1 || { failed=$((failed + 1)); echo "FAIL build LANES=$lanes"; continue; }
  run dequant_$lanes "$BUILD/dequant_$lanes/Vrdec_dequant_tb" +vectors="$BUILD/dequant_vectors.hex"
  run plain_$lanes "$BUILD/datapath_$lanes/Vrdec_datapath_tb" +seed=1
  run coef_stall_$lanes "$BUILD/datapath_$lanes/Vrdec_datapath_tb" +seed=2 +coef_stall=30
  run rec_stall_$lanes "$BUILD/datapath_$lanes/Vrdec_datapath_tb" +seed=3 +rec_stall=30
  run both_stall_$lanes "$BUILD/datapath_$lanes/Vrdec_datapath_tb" +seed=4 +coef_stall=20 +rec_stall=40 +delay=7
  run rec_blocked_$lanes "$BUILD/datapath_$lanes/Vrdec_datapath_tb" +seed=5 +rec_stall=80
  run slow_transform_$lanes "$BUILD/datapath_$lanes/Vrdec_datapath_tb" +seed=6 +coef_stall=60 +delay=20
  run sustained_$lanes "$BUILD/datapath_$lanes/Vrdec_datapath_tb" +sustained=1 +units=40
  run tiny_units_$lanes "$BUILD/datapath_$lanes/Vrdec_datapath_tb" +seed=31 +tiny=1 +units=2000 +delay=40
  run tiny_stalled_$lanes "$BUILD/datapath_$lanes/Vrdec_datapath_tb" +seed=32 +tiny=1 +units=2000 +delay=60 +coef_stall=30 +rec_stall=30
done

make -s -f datapath.mk axi_regs > "$BUILD/make_axi.log" 2>&1 || { failed=$((failed + 1)); echo "FAIL build axi_regs"; }
run axi_regs "$BUILD/axi_regs/Vrdec_axi_regs_tb"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
