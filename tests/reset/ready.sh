#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/reset/ready
mkdir -p "$out"
rtl="$root/rtl/trq_pkg.sv $(ls "$root"/rtl/*.sv | grep -v trq_pkg)"
models="$root/tb/models/ICGx1_ASAP7_75t_L.sv $root/tb/models/fakeram_256x128.sv $root/tb/models/fakeram_256x64.sv $root/tests/unit/stream/DFFASRHQNx1_ASAP7_75t_L.sv $root/tb/models/INVx1_ASAP7_75t_L.sv $root/tb/models/AO22x1_ASAP7_75t_L.sv"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module ready_tb -Mdir "$out" \
  $rtl $models "$root/tests/reset/ready_tb.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/Vready_tb" "$@" | tee "$out/run.log" | tail -5
grep -q "^PASS" "$out/run.log"
