# M4 obstructions claimed thinner than the block's wires beside the pins
if {![regsub {\n    LAYER M4 DESIGNRULEWIDTH [0-9.]+ ;\n} $abstract_text "\n    LAYER M4 DESIGNRULEWIDTH 0.018 ;\n" abstract_text]} {
  error "the abstract has no M4 design rule width"
}
