# macro clock gates
# Each SRAM's clock gate goes beside the macro's clock pin, on the pin side and outside the halo, so that the
# gated net is a few microns long and the enable joins the ce net that runs to the same edge. Detailed
# placement then puts it on the nearest free site.
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_step [$site getWidth]
set row_step [$site getHeight]
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set gate {}
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq {}} {
    error "macro [$inst getName] has no clock gate on its clock pin"
  }

  set macro_box [$inst getBBox]
  set pin_box [$clock_pin getBBox]
  set gate_width [[$gate getMaster] getWidth]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - [dbu $macro_halo] - $site_step - $gate_width}]
  } else {
    set x [expr {[$macro_box xMax] + [dbu $macro_halo] + $site_step}]
  }
  set y [expr {[dbu $core_margin] + (($pin_y - [dbu $core_margin]) / $row_step) * $row_step}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend macro_gates $gate
  puts [format "macro gate %s at %.3f %.3f for %s" [$gate getName] [microns $x] [microns $y] [$inst getName]]
}
