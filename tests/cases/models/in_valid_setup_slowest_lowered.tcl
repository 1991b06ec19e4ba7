# the setup checks of in_valid made 4 ps shorter at the tables' slowest data edge, which only the slowest points read
proc spoil_model {text} {
  set pin [string first {pin("in_valid")} $text]
  set type [string first {timing_type : setup_rising;} $text $pin]
  set end [string first "\n      \}" $text $type]
  set group [string range $text $type $end-1]
  foreach table [regexp -all -inline {values\([^)]*\)} $group] {
    set lowered [regsub -all {,(-?[0-9.]+)"} $table {,[format %g [expr {\1 - 4.0}]]"}]
    set group [string map [list $table [subst -nobackslashes -novariables $lowered]] $group]
  }
  string replace $text $type $end-1 $group
}
