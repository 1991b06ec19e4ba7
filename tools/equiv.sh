#!/bin/sh
set -e
work=$(realpath -m "$1")
synthesized=$2
placed=$3
stages=$4
width=$5
shift 5
lib_dir=$PLATFORM_DIR/lib/NLDM
cells=$(ls $lib_dir/asap7sc7p5t_*_LVT_SS_nldm_*.lib* $lib_dir/asap7sc7p5t_*_SLVT_SS_nldm_*.lib* | grep -v -E 'FAKE|SRAM')
libs="$cells $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib"
lib_args=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
done
list=$(for lib in $libs; do printf "'%s', " "$lib"; done)

# job folder
# The checker refuses paths through a link and inputs in its working folder, so each
# job runs in the real folder behind the build link with its inputs one folder below.
job() {
  folder=$1
  shift
  cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'trq'
verilog_design2_top: 'trq'
liberty_files: [${list%, }]
mode: replace
coarse_cells: true
clock: ['clk', 'in_clk']
control_rule: off
threads: 8
log_file: equiv.log
report_json: report.json
JOB
  for line in "$@"; do
    echo "$line" >> "$folder/job.yaml"
  done
  (cd "$folder" && eqcheck --config job.yaml)
}

rm -rf "$work"
mkdir -p "$work/rtl/in" "$work/layout/in"

# synthesized against placed netlist
# The placed netlist differs by its scan flops, chains and repair buffers, so scan is held off and its outputs are taken away.
gatesyn ref --top trq $lib_args --remove-port scan_out -o "$work/layout/in/ref.v" "$synthesized"
cp "$placed" "$work/layout/in/net.v"
job "$work/layout" "golden_x: free" "constants: {scan_en: 0}" "budget_wall_s: 900"

# RTL against the synthesized netlist
# The reference holds x where the RTL reads past the end of an array (SV-276 of synthesis), and synthesis chose a value there, so x of the golden may take any value. The whole block in one job needs the synthesis stages as hints and the resets named.
gatesyn ref --top trq -G TRANSFORM_WIDTH=$width $lib_args -o "$work/rtl/in/ref.v" "$@"
cp "$synthesized" "$work/rtl/in/net.v"
cp -r "$(realpath "$stages")" "$work/rtl/in/stages"
job "$work/rtl" "golden_x: dont_care" "hints: ['in/stages']" "reset: {rst_n: 0, in_rst_n: 0}" "reset_cycles: 8" "budget_wall_s: 600"
