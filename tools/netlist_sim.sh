#!/bin/sh
# four-state netlist simulation with timing checks and paths off
# usage: netlist_sim.sh RUN_DIR TOP FILE_LIST [PLUSARG...]
set -e
run_dir=$1
top=$2
files=$3
shift 3

# the run folder goes first on the include path, so each run reads its own generated headers
cd "$run_dir"
exec poppy sim -f "$files" +incdir+. -nospecify --top "$top" --threads 4 --build-threads 4 --seed 1 "$@"
