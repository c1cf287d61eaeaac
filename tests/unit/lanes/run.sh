#!/bin/sh
# Lane engine unit test: vectors from the reference model, Verilator bench.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/unit_lanes/test}
cases=${CASES:-"spacing0 spacing1 spacing2 spacing3 tail short gains oddspan single end"}
mkdir -p "$out"

failed=0

# PHASE LOOP
python3 "$here/loop_vectors.py" "$out/loop" 1
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j 2 --top-module tb_phase_loop -Mdir "$out/obj_loop" \
  "$here/tb_phase_loop.sv" "$root/rtl/phase_loop.v" "$root/rtl/phase_table.v" \
  > "$out/build_loop.log" 2>&1 || { tail -20 "$out/build_loop.log"; exit 1; }
"$out/obj_loop/Vtb_phase_loop" +case="$out/loop" > "$out/loop.log" 2>&1 || true
grep -E "^(ERROR|PASS|FAIL)" "$out/loop.log"
grep -q "^PASS" "$out/loop.log" || failed=1

# LANE ENGINE
for name in $cases; do
  python3 "$here/lane_vectors.py" "$name" "$out/$name"
done

# Run-time copy of the macro model with its access messages off.
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
  "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v" \
  > "$out/sky130_sram_1kbyte_1rw1r_8x1024_8.v"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j 2 --top-module tb_lane_engine -Mdir "$out/obj" \
  "$here/tb_lane_engine.sv" "$here/sky130_fd_sc_hd__sdlclkp_2.v" \
  "$root/rtl/lane_engine.v" "$root/rtl/pass_ctrl.v" "$root/rtl/cancel_lane.v" \
  "$root/rtl/phase_loop.v" "$root/rtl/phase_table.v" "$root/rtl/phase_store.v" \
  "$root/rtl/amplitude_divider.v" "$root/rtl/cordic_angle.v" "$root/rtl/decision_store.v" \
  "$root/rtl/clock_gate.v" "$root/rtl/sram_1024x8.v" \
  "$out/sky130_sram_1kbyte_1rw1r_8x1024_8.v" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

for name in $cases; do
  "$out/obj/Vtb_lane_engine" +case="$out/$name" > "$out/$name.log" 2>&1 || true
  grep -E "^(ERROR|slot|PASS|FAIL)" "$out/$name.log" | head -12
  grep -q "^PASS" "$out/$name.log" || failed=1
done
exit $failed
