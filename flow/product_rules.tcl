# signal layers
set_routing_layers -signal $signal_layers
source $kit_dir/clock_layers.tcl

# placement padding
# Flops, clock gates and cells with five or more signal pins keep one free site on each side.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set signals 0
    set clocked 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
      if {[$mterm getName] eq "CLK"} {
        set clocked 1
      }
    }
    if {$clocked || $signals >= $padding_min_signal_pins} {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left $padding_sites -right $padding_sites
