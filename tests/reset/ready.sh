#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/reset/ready
mkdir -p "$out"
rtl="$root/rtl/trq_pkg.sv $(ls "$root"/rtl/*.sv | grep -v trq_pkg)"
models="$root/tb/models/ICGx1_ASAP7_75t_L.sv $root/tb/models/fakeram_256x128.sv $root/tb/models/fakeram_256x64.sv $root/tests/unit/stream/DFFASRHQNx1_ASAP7_75t_L.sv $root/tb/models/INVx1_ASAP7_75t_L.sv $root/tb/models/AO22x1_ASAP7_75t_L.sv"
# Functions are kept out of line, because inlined at every entry of the transforms' coefficient
# tables they make about 200 MB of C++. The testbench therefore has no task or function that reads
# a module variable, which the simulator can only build inline. The run is short, so the C++ is
# compiled without optimization.
verilator --binary --timing -j 3 -fno-inline-funcs -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style --top-module ready_tb -Mdir "$out" \
  $rtl $models "$root/tests/reset/ready_tb.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/Vready_tb" "$@" | tee "$out/run.log" | tail -5
grep -q "^PASS" "$out/run.log"
