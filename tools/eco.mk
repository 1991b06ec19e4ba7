# synthesis of an ECO's copy with the operators and registers of a reference synthesis
SYNTHESIZE_LIKE = gatesyn tools/synth_like.tcl
