# chip DEF with the block placed as a macro from its abstract
# The block sits 40.064 um east of the chip's west edge. The chip's M7 tracks start at 0.016 from that edge, and it
# reserves every fourth from the third (x = 0.144 + k * 0.256), which puts them on the block's reserved tracks.
# One chip wire stays inside the block's keep-out, where the abstract leaves M7 open.
set path [lindex $argv 0]
set units 1000
proc dbu {value} {
  expr {round($value * $::units)}
}

set wires {}
foreach k {200 600 1100} {
  lappend wires chip_bus_$k [expr {0.144 + $k * 0.256}] 10 250
}
lappend wires chip_west [expr {0.144 + 40 * 0.256 + 0.064}] 10 250
lappend wires chip_monitor 50.000 31 60

file mkdir [file dirname $path]
set def [open $path w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN chip ;\nUNITS DISTANCE MICRONS $units ;"
puts $def "DIEAREA ( 0 0 ) ( [dbu 400] [dbu 260] ) ;\n"
puts $def "COMPONENTS 1 ;\n- u_trq trq + PLACED ( [dbu 40.064] [dbu 30.0] ) N ;\nEND COMPONENTS\n"
puts $def "NETS [expr {[llength $wires] / 4}] ;"
foreach {name x y1 y2} $wires {
  puts $def "- $name\n  + ROUTED M7 ( [dbu $x] [dbu $y1] ) ( * [dbu $y2] ) ;"
}
puts $def "END NETS\n\nEND DESIGN"
close $def
