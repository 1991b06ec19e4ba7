# the setup checks of in_valid made 20% longer in the model
proc spoil_model {text} {
  set pin [string first {pin("in_valid")} $text]
  set type [string first {timing_type : setup_rising;} $text $pin]
  set end [string first {timing() } $text $type]
  if {$end < 0 || $end > [string first {pin(} $text $type]} {
    set end [string first {pin(} $text $type]
  }
  set group [string range $text $type $end-1]
  foreach table [regexp -all -inline {values\([^)]*\)} $group] {
    set scaled [regsub -all {(-?[0-9.]+)} $table {[expr {\1 * 1.2}]}]
    set group [string map [list $table [subst -nobackslashes -novariables $scaled]] $group]
  }
  string replace $text $type $end-1 $group
}
