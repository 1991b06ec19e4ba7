# Picture of the ECO layout: every cell that the ECO added (not in release 1.0's final DEF, fill and taps
# aside) is highlighted over the placed cells and macros.
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef

# names of release 1.0's components
set start_names [dict create]
set source [open $::env(PICTURE_START_DEF)]
set in_components 0
while {[gets $source line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+\S+} $line -> name]} {
    dict set start_names [string map {"\\" ""} $name] 1
  }
}
close $source
if {[dict size $start_names] == 0} {
  error "no components read from $::env(PICTURE_START_DEF)"
}

read_def $::env(PICTURE_DEF)
set added {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {"\\" ""} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $start_names $name] || [string match FILLER* $master] || [string match TAPCELL* $master]} {
    continue
  }
  lappend added $name
}
puts "added cells highlighted: [llength $added]"
if {[llength $added] == 0} {
  error "no added cells found"
}

set view {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Instances/names" visible false
  foreach name $added {
    select -type Inst -name [string map {[ \\[ ] \\]} $name] -highlight 0
  }
  gui::clear_selections
  gui::fit
}
gui::show "$view; save_image -resolution 0.25 $::env(PICTURE)" false
