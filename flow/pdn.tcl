source [file join [file dirname [info script]] load.tcl]
read_stage $build_dir/1_floorplan.odb
source $kit_dir/reserved_m7.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M9 strap places
# Every M9 strap is centred on the middle of the free band between two reserved M7 tracks, and its via stacks keep to one column of cuts there.
set band_center [expr {$reserved_m7_offset + $reserved_m7_pitch / 2}]
set pair_step [expr {ceil(($m9_width + $wide_strap_spacing) / $reserved_m7_pitch) * $reserved_m7_pitch}]
proc strap_offset {origin width} {
  set first [expr {$::band_center + ceil(($origin + $width / 2 - $::band_center) / $::reserved_m7_pitch) * $::reserved_m7_pitch}]
  expr {$first - $width / 2 - $origin}
}

# core grid
define_pdn_grid -name core -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -spacing [expr {$pair_step - $m9_width}] \
  -offset [strap_offset $core_left $m9_width]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# SRAM straps
# The SRAM supplies are M4 stripes parallel to M8, so each SRAM gets a VDD and VSS pair of M9 straps of the core grid over it, with a via stack on every stripe.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set width [microns [expr {[$box xMax] - [$box xMin]}]]
  set center [expr {[microns [$box xMin]] + $width / 2}]
  set offset [strap_offset [expr {$center - $pair_step / 2 - $sram_strap_width / 2}] $sram_strap_width]
  set offset [expr {$offset + $center - $pair_step / 2 - $sram_strap_width / 2 - $core_left}]
  add_pdn_stripe -grid core -layer M9 -width $sram_strap_width -pitch $m9_pitch -spacing [expr {$pair_step - $sram_strap_width}] \
    -offset $offset -number_of_straps 1
}

# SRAM connections
# M8 crosses each SRAM, where there are no rails to cut, and joins its pair to the straps beside it.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  define_pdn_grid -macro -name sram_$name -instances [list [string map {. \\.} $name]] -grid_over_boundary
  add_pdn_stripe -grid sram_$name -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
  add_pdn_connect -grid sram_$name -layers {M4 M9} -max_columns 1
  add_pdn_connect -grid sram_$name -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch
}

pdngen

# supply check
# Every supply pin must be on its net and every net must reach the block pins.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_pdn
