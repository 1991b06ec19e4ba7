#!/bin/sh
# equivalence of the placed netlist with the RTL, in functional mode
set -e
work=$(realpath -m "$1")
netlist=$2
stages=$3
width=$4
shift 4
lib_dir=$PLATFORM_DIR/lib/NLDM
libs=$(ls $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_*.lib* $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_*.lib* | grep -v -E 'FAKE|SRAM')

rm -rf "$work"
mkdir -p "$work/in"
lib_args=""
for lib in $libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib; do
  lib_args="$lib_args --lib $lib"
done
gatesyn ref --top trq -G TRANSFORM_WIDTH=$width $lib_args --remove-port scan_out -o "$work/in/ref.v" "$@"
cp "$netlist" "$work/in/net.v"
cp -r "$(realpath "$stages")" "$work/in/stages"
list=$(for lib in $libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'trq'
verilog_design2_top: 'trq'
liberty_files: [${list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'in_clk']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
budget_wall_s: 900
threads: 8
log_file: equiv.log
report_json: report.json
JOB
cd "$work"
eqcheck --config job.yaml
