#!/usr/bin/env bash
# Builds the entropy decoder bench and runs it on every case of tests/cases against the reference model.
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/entropy/unit}
STALL=${STALL:-0}
GAP=${GAP:-0}
SEED=${SEED:-1}
mkdir -p "$BUILD"

# RTL_DIR runs the bench on another copy of the sources
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
SOURCES="$ROOT/tb/macros/fakeregfile_64x64.sv $ROOT/tb/macros/fakeram7_128x64.sv"
for module in regfile_64x64 sram_128x64 context_table context_store context_select arith_decoder bitstream \
              entropy_skid template level_assembly residual_control entropy; do
  SOURCES="$SOURCES $RTL_DIR/rdec_$module.sv"
done
SOURCES="$SOURCES $ROOT/tests/unit/rdec_entropy_tb.sv"

# SIMULATOR=icarus runs the four-state simulation, which also sees unknown values on the ports
SIMULATOR=${SIMULATOR:-verilator}
if [ "$SIMULATOR" = icarus ]; then
  BUILD=$BUILD/icarus
  mkdir -p "$BUILD"
  if ! iverilog -g2012 -s rdec_entropy_tb -o "$BUILD/tb.vvp" $SOURCES > "$BUILD/build.log" 2>&1; then
    grep -v "sorry: constant selects" "$BUILD/build.log" | tail -20
    echo "0 passed, 1 failed"
    exit 1
  fi
  SIMULATE="vvp -n $BUILD/tb.vvp"
else
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module rdec_entropy_tb \
         -Mdir "$BUILD/obj" $SOURCES > "$BUILD/build.log" 2>&1; then
    tail -20 "$BUILD/build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
  SIMULATE="$BUILD/obj/Vrdec_entropy_tb"
fi

# CASES_DIR=tests/cases/precondition runs the cases that break a rule of the interface
CASES_DIR=$(cd "${CASES_DIR:-$ROOT/tests/cases}" && pwd)
CASES=${CASES:-$(cd "$CASES_DIR" && for d in */; do [ -f "$d/tu.hex" ] && echo "${d%/}"; done)}
passed=0
failed=0
for name in $CASES; do
  if ! (cd "$ROOT" && python3 tests/unit/entropy_vectors.py "$name" "$BUILD/cases/$name/dq.hex") > /dev/null; then
    echo "$name: no vectors"
    failed=$((failed + 1))
    continue
  fi
  log=$BUILD/cases/$name/run.log
  timeout 1200 $SIMULATE +case="$CASES_DIR/$name" +expect="$BUILD/cases/$name/dq.hex" \
    +seed="$SEED" +stall="$STALL" +gap="$GAP" > "$log" 2>&1
  result=$(grep "^RESULT" "$log")
  echo "$name: ${result:-no result line}"
  if echo "$result" | grep -q "RESULT PASS"; then
    passed=$((passed + 1))
  else
    grep -m 8 "MISMATCH\|TIMEOUT\|EXTRA\|COUNT\|UNKNOWN\|got\|expected" "$log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
