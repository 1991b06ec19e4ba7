#!/bin/sh
set -e
name=$1
shift
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/stream/$name
mkdir -p "$out"
verilator --binary --timing -j 3 -Wno-fatal --top-module ${name}_tb -Mdir "$out" \
  -I"$root/rtl" "$root/rtl/trq_pkg.sv" "$@" "$root/tests/unit/stream/${name}_tb.sv" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/V${name}_tb" | tee "$out/run.log" | tail -20
grep -q "TEST PASS" "$out/run.log"
