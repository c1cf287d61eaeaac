#!/bin/sh
# Every run of the top-level bench, on the RTL, under the white-box checks of tb/ercolano_whitebox_tb.sv.
# WHITEBOX_RTL names another RTL folder (a mutated copy, for example), WHITEBOX_RUNS a subset of the runs.
cd "$(dirname "$0")/.." || exit 1
export TMPDIR=/tmp
root=$(pwd)
build=${WHITEBOX_BUILD:-$root/build/whitebox}
rtl_dir=${WHITEBOX_RTL:-$root/rtl}
jobs=${WHITEBOX_JOBS:-4}
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
mkdir -p "$build"

# SRAM MODELS
# Run-time copies with the access messages off.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$macros/$macro.v" > "$build/$macro.v"
done

# SOURCES AND RUNS
rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f.split("/", 1)[1] for f in json.load(open("design.json"))["files"]))' "$rtl_dir")
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
runs=${WHITEBOX_RUNS:-$(python3 -c 'import json; print(" ".join(p.split("=", 1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')}
if [ -z "$rtl" ] || [ -z "$runs" ]; then
  echo "no RTL files or bench runs in design.json"
  echo "0 passed, 1 failed"
  exit 1
fi

# BUILD
# The clock gate's behavioural stand-in is the unit benches' own.
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -j "$jobs" --top-module ercolano_whitebox_tb --Mdir "$build/obj" -o whitebox \
    tests/unit/search/clock_gate_cell.v \
    "$build/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$build/sky130_sram_1kbyte_1rw1r_8x1024_8.v" \
    $rtl tb/ercolano_tb.sv tb/ercolano_whitebox_tb.sv > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUNS
# A run passes when the bench says BENCH PASS and neither the bench nor the white-box checks say BENCH FAIL.
for run in $runs; do
  echo "$run"
done | xargs -P "$jobs" -I RUN sh -c \
  "'$build/obj/whitebox' +test=RUN +period_ns=$period > '$build/RUN.log' 2>&1; echo \$? > '$build/RUN.status'"

passed=0
failed=0
for run in $runs; do
  log=$build/$run.log
  if [ "$(cat "$build/$run.status")" = 0 ] && grep -q '^BENCH PASS' "$log" \
      && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    echo "pass $run: $(grep '^white-box:' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $run"
    grep -E 'BENCH FAIL|%Error|Assertion failed|^white-box:' "$log" | head -5
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
