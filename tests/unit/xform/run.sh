#!/bin/sh
# builds and runs one transform unit test under build/xform
# loops stay rolled because the reference loops otherwise take the front end past 20 GB
set -e
name=$1
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/xform/$name
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD --unroll-count 1 --top-module ${name}_tb -Mdir "$out" \
  -I"$root/rtl" "$root/rtl/trq_pkg.sv" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" \
  "$root/tb/models/fakeram_256x64.sv" "$root/rtl/trq_clock_gate.sv" "$root/rtl/trq_sram_256x64.sv" \
  "$root/rtl/trq_xform_coef.sv" "$root/rtl/trq_xform_engine.sv" "$root/rtl/trq_xform_tpose.sv" \
  "$root/rtl/$name.sv" "$root/tests/unit/xform/xform_ref_pkg.sv" "$root/tests/unit/xform/${name}_tb.sv" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/V${name}_tb" | tee "$out/run.log" | tail -20
grep -q "TEST PASS" "$out/run.log"
