# M7 obstruction laid over a reserved track
set track [expr {$reserved_m7_offset + 400 * $reserved_m7_pitch}]
set rect [format "      RECT %.3f 60 %.3f 90 ;" [expr {$track - 0.016}] [expr {$track + 0.016}]]
if {![regsub {\n    LAYER M7[^\n]*;\n} $abstract_text "&$rect\n" abstract_text]} {
  error "the abstract has no M7 obstruction"
}
