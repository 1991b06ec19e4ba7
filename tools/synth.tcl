lassign $argv out_dir width sdc
set sources [lrange $argv 3 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# libraries, slow corner
# LVT comes first, so it sets the units and gives the flops. The RVT buffer library is read only for the ports' driving cell.
foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_*.lib]
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

# cells kept out
# Only DFFHQN flops have a scan twin (SDFH) for the swap in layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 8

read_rtl -top trq -parameter TRANSFORM_WIDTH=$width {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out_dir/stages
report_results
report_cell_usage
report_checks -path_count 20 -format end
write_netlist $out_dir/trq.v
