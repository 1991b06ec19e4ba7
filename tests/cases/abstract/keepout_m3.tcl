# M3 obstruction over the keep-out
if {![regsub {\n    LAYER M3[^\n]*;\n} $abstract_text "&      RECT 0 0 10 10 ;\n" abstract_text]} {
  error "the abstract has no M3 obstruction"
}
