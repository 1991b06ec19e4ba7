#!/bin/sh
# usage: run.sh RUN_DIR TEST [PLUSARG...]
# RUN_DIR/files.f lists the models, the design, the testbench and the gating check.
# Exit 0 on a pass, 1 when the check failed and 2 when the run ended without its verdict.
run_dir=$1
test=$2
shift 2
simulator=${NETLIST_SIM:-tools/netlist_sim.sh}
log=$run_dir/sim.log

if [ ! -s "$run_dir/files.f" ]; then
  echo "$run_dir/files.f is missing or empty"
  exit 2
fi
while read -r file; do
  if [ ! -f "$file" ]; then
    echo "$file is missing"
    exit 2
  fi
done < "$run_dir/files.f"

start=$(date +%s.%N)
"$simulator" "$run_dir" trq_tb "$(realpath "$run_dir/files.f")" "+test=$test" "$@" > "$log" 2>&1
status=$?
end=$(date +%s.%N)

grep '^GATING FAIL ' "$log" | grep -v '^GATING FAIL test ' | head -12
grep -E '^(GATING (PASS|FAIL) test|BENCH (PASS|FAIL))' "$log"
echo "test $test: simulator exit $status in $(awk "BEGIN { printf \"%.1f\", $end - $start }") s"

if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && grep -q '^GATING PASS test' "$log"; then
  exit 0
fi
if grep -q '^GATING FAIL test' "$log"; then
  exit 1
fi
if grep -q '^GATING PASS test' "$log"; then
  echo "$log: the gating check passed but the run did not"
  exit 2
fi
tail -5 "$log"
echo "$log: the run ended without the gating check's verdict"
exit 2
