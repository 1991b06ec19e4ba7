# clock trunk nets
# The router keeps a clock net to the clock layers only where the net reaches no register clock pin, and it takes a
# clock gate's clock pin for one, so the nets into clock gates would route as leaves. Every clock net that feeds a
# cell of the tree (a buffer, an inverter or a clock gate) is given the trunk layers by name in the layer hook.
set clock_trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [[$iterm getInst] getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      lappend clock_trunk_nets [$net getName]
      break
    }
  }
}
puts "clock trunk nets: [llength $clock_trunk_nets]"

if {![info exists ::env(NET_LAYERS_HOOK)]} {
  error "no hook for routing layers by net: set NET_LAYERS_HOOK"
}
source $::env(NET_LAYERS_HOOK)
