source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(NETLIST)
link_design trq
set ::scan_en_free 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# synthesized area
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} {
    set site $found
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_area [expr {$cell_area + $macro_area}]

# outline
# Utilization counts cells and macros over the core less the keep-out, whose side is a share of the die height.
set die_height [expr {sqrt($placed_area / $target_utilization / ($aspect_ratio - $keepout_share ** 2))}]
for {set pass 0} {$pass < 20} {incr pass} {
  set core_width [expr {$aspect_ratio * $die_height - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  set keepout_in_core [expr {($keepout_share * $die_height - $core_margin) ** 2}]
  set utilization [expr {$placed_area / ($core_width * $core_height - $keepout_in_core)}]
  set die_height [expr {$die_height * sqrt($utilization / $target_utilization)}]
}
set rows [expr {int(ceil(($die_height - 2 * $core_margin) / $row_height))}]
set sites [expr {int(ceil(($aspect_ratio * $die_height - 2 * $core_margin) / $site_width))}]
puts [format "outline at %.0f%%: core %d sites x %d rows" [expr {100 * $target_utilization}] $sites $rows]

# The outline is fixed at RTL freeze. The one derived above is only reported, so that a later netlist shows how far it has moved.
if {$core_sites ne ""} {
  set sites $core_sites
  set rows $core_rows
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/make_tracks.tcl
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area]
set keepout_in_core [expr {($keepout_share * $die_height - $core_margin) ** 2}]
puts [format "utilization over the core less the keep-out: %.1f%%" \
  [expr {100 * $placed_area / ($core_width * $core_height - $keepout_in_core)}]]

source [file join [file dirname [info script]] keepout.tcl]
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

# taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

write_stage 1_floorplan
