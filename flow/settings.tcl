set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(FLOW_BUILD)
set kit_dir $build_dir/kit
set func_sdc $::env(FUNC_SDC)

# libraries
# Setup is timed at SS and hold at SS and FF. The SRAMs have one view, used at both corners.
set corners {slow SS fast FF}
foreach {corner kit_corner} $corners {
  set files {}
  foreach flavor {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${kit_corner}_nldm_*.lib.gz]
    }
    lappend files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${kit_corner}_nldm_*.lib]
  }
  lappend files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_*.lib.gz]
  lappend files $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram_256x64.lib
  dict set liberty_files $corner $files
}
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x128.lef \
  $platform_dir/lef/fakeram_256x64.lef]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFL* DFFASR* DHL* DLL* ICG*}

# floorplan
set site_name asap7sc7p5t
set target_utilization 0.52
set aspect_ratio 1.4
set core_margin 1.08
set keepout_share 0.2
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
# core size in sites and rows, fixed at RTL freeze (commit ed4f866)
set core_sites 4784
set core_rows 682

# macros
set line_sram_span {0.205 0.641}
set macro_halo 1.08
set hold_buffers_per_input 5
set channel_fill 0.5
set tap_distance 25

# reset synchronizers, each beside its port
set reset_syncs {in_rst_n {u_in_side_rst_sync u_wr_in_rst_sync} rst_n {u_core_rst_sync u_wr_core_rst_sync}}
set reset_sync_inset 4.0

# power grid
set rail_width 0.018
set sram_m8_width 0.08
set m8_pitch 10.8
set m9_width 1.6
set m9_pitch 20.48
set m8_m9_cut_pitch 0.114
set wide_strap_spacing 1.0
set sram_strap_width 1.6
set sram_strap_inset 0.5
# pdngen leaves out, without a message, a strap that stands closer than this to another one.
set sram_pair_clearance 2.5
# A rail piece that ends at an SRAM side gets a strap pair within this reach of the side.
set edge_strap_reach 10.0
set edge_strap_gap 1.0

# product rules
set reserved_m7_every 4
set clock_trunk_layers M5-M6
set signal_layers M2-M7
set padding_sites 1
set padding_min_signal_pins 5

# scan
set scan_chain_count 16
set scan_bin_height 10.8

# placement
set placement_density 0.62

# clock tree
# LVT buffers only, so the tree adds nothing to the SLVT share.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40

# timing repair
set setup_margin 0
set hold_margin 5
# SLVT cells with more slack than each bound in turn go back to LVT, unless that leaves them under the margin
set vt_recover_bounds {60 30 15}
set vt_recover_margin 5

# routing
set route_adjustment 0.25
set route_iterations 64

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# routed timing repair
set eco_hold_margin 2
