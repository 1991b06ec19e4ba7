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
set channel [expr {($line_right - $line_left - 4 * $line_width) / 2}]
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
set placements {}
set cursor $line_left
foreach {pattern orient gap} [list u_nbr.u_line_y0* MY $channel u_nbr.u_line_y1* R0 0 u_nbr.u_line_cb* MY $channel u_nbr.u_line_cr* R0 0] {
  set x [site_ceil $cursor]
  lappend placements $pattern $x $line_y $orient
  set cursor [expr {$x + $line_width + $gap}]
}
lappend placements \
  u_nbr.u_nbr_ram* [expr {$center_x - $small_width}] [expr {$line_y - $channel - $small_height}] R0 \
  u_fwd.u_tpose_ram* [expr {$core_right - $small_width - $site_width}] [expr {$core_top - $small_height}] R0 \
  u_unpack.u_level_ram* [expr {$core_right - $small_width - $site_width}] $core_bottom R0 \
  u_inv.u_tpose_ram* [expr {$center_x + $channel}] $core_bottom R0

# The sites do not divide the SRAM width, so each x is rounded up to the next site and each y down to a row.
foreach {pattern x y orient} $placements {
  set inst [find_macro $block $pattern]
  set x [site_ceil $x]
  set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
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
