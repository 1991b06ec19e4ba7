proc find_macro {block pattern} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set center_x [expr {$die_width / 2}]
set center_y [expr {$die_height / 2}]

# line SRAM channels
# Each channel faces the pins of two line SRAMs, which need room for their hold buffers beside the copy logic.
set line_y0 [find_macro $block u_nbr.u_line_y0*]
lassign [macro_size $line_y0] line_width line_height
set line_inputs 0
foreach mterm [[$line_y0 getMaster] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
    incr line_inputs
  }
}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_area [expr {[microns [$buffer_master getWidth]] * [microns [$buffer_master getHeight]]}]
set hold_channel [expr {2 * $line_inputs * $hold_buffers_per_input * $buffer_area / $channel_fill / $line_height + 2 * $macro_halo}]
lassign $line_sram_span line_left line_right
set line_left [expr {$line_left * $die_width}]
set line_right [expr {$line_right * $die_width}]
set channel [expr {($line_right - $line_left - 4 * $line_width - $macro_halo) / 2}]
if {$channel < $hold_channel} {
  error [format "line SRAM channel %.2f um is narrower than the %.2f um that the hold buffers need" $channel $hold_channel]
}
puts [format "line SRAM channel %.2f um, hold buffers need %.2f um" $channel $hold_channel]

# placements
# The forward transpose and level SRAMs stand at the east edge, in the north-east and south-east corners, so that they do not wall the forward transform and requantizer off from the rest of the core.
# Pins lie on the west edge in R0, so MY turns them east. Each SRAM faces its logic.
set line_y [expr {$core_top - $line_height}]
set nbr_ram [find_macro $block u_nbr.u_nbr_ram*]
lassign [macro_size $nbr_ram] small_width small_height
proc site_ceil {x} {
  expr {$::core_left + ceil(($x - $::core_left) / $::site_width - 1e-6) * $::site_width}
}
# The pairs stand back to back a halo apart, because their M4 obstructions closer than that break the spacing rule.
set placements {}
set cursor $line_left
foreach {pattern orient gap} [list u_nbr.u_line_y0* MY $channel u_nbr.u_line_y1* R0 $macro_halo u_nbr.u_line_cb* MY $channel u_nbr.u_line_cr* R0 0] {
  set x [site_ceil $cursor]
  lappend placements $pattern $x $line_y $orient
  set cursor [expr {$x + $line_width + $gap}]
}
lappend placements \
  u_nbr.u_nbr_ram* [expr {$center_x - $small_width}] [expr {$line_y - $channel - $small_height}] R0 \
  u_fwd.u_tpose_ram* [expr {$core_right - $small_width - $site_width}] [expr {$core_top - $small_height}] R0 \
  u_unpack.u_level_ram* [expr {$core_right - $small_width - $site_width}] $core_bottom R0 \
  u_inv.u_tpose_ram* [expr {$center_x + $channel}] $core_bottom R0

# pin tracks
# The SRAM pins are M4 shapes on a vertical edge, 0.060 um above a multiple of 0.048 um from the macro origin in both orientations used. An origin on the M5 and M4 track grid puts every pin on an M4 track with an M5 track through it, where the router can reach it.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set pin_pitch_y [microns [lindex [$m4_grid getGridPatternY 0] 2]]
set pin_pitch_x [microns [lindex [$m5_grid getGridPatternX 0] 2]]

# Each origin also lies on the placement grid of sites and rows, counted from the core's corner, so it goes to the
# nearest point of both grids that keeps the macro inside the core.
proc on_grids {value base step pitch low high} {
  set base [dbu $base]
  set step [dbu $step]
  set pitch [dbu $pitch]
  set low [dbu $low]
  set high [dbu $high]
  set middle [expr {round(([dbu $value] - $base) / double($step))}]
  for {set distance 0} {$distance <= $pitch} {incr distance} {
    foreach index [list [expr {$middle - $distance}] [expr {$middle + $distance}]] {
      set candidate [expr {$base + $index * $step}]
      if {$candidate >= $low && $candidate <= $high && $candidate % $pitch == 0} {
        return [microns $candidate]
      }
    }
  }
  error "no point of both grids near $value um"
}

foreach {pattern x y orient} $placements {
  set inst [find_macro $block $pattern]
  lassign [macro_size $inst] width height
  set x [on_grids $x $core_left $site_width $pin_pitch_x $core_left [expr {$core_right - $width}]]
  set y [on_grids $y $core_bottom $row_height $pin_pitch_y $core_bottom [expr {$core_top - $height}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# macro legality
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] has no place in the plan"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [dbu $core_left] || [$box yMin] < [dbu $core_bottom] || [$box xMax] > [dbu $core_right] || [$box yMax] > [dbu $core_top]} {
    error "macro [$inst getName] leaves the core"
  }
  if {[$box xMin] < [dbu $keepout_side] && [$box yMin] < [dbu $keepout_side]} {
    error "macro [$inst getName] overlaps the keep-out"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
  puts [format "macro %s at %.3f %.3f %s" [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}
