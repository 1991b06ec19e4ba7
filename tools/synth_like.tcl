# The synthesis script of release 1.0, run with its operators and registers built as in a reference
# synthesis, so that an ECO's netlist can be proved against the layout of that reference.
# SYNTH_CHOICES names the choices file: it is written when SYNTH_REFERENCE is unset, and read with the
# reference netlist SYNTH_REFERENCE otherwise.
set choices $::env(SYNTH_CHOICES)
set reference [expr {[info exists ::env(SYNTH_REFERENCE)] ? $::env(SYNTH_REFERENCE) : ""}]

rename synthesize synthesize_script
rename set_register_policy set_register_policy_script

proc set_register_policy {args} {
  if {$::reference ne ""} {
    set_register_policy_script -like $::reference {*}$args
  } else {
    set_register_policy_script {*}$args
  }
}

proc synthesize {args} {
  if {$::reference ne ""} {
    synthesize_script {*}$args -like $::choices
  } else {
    synthesize_script {*}$args
    report_choices > $::choices
  }
}

source [file join [file dirname [info script]] synth.tcl]
