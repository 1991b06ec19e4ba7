# the setup checks of in_last made 10 ps shorter in their row at a 20 ps clock edge, which the 0 ps point never reads
proc spoil_model {text} {
  set pin [string first {pin("in_last")} $text]
  set type [string first {timing_type : setup_rising;} $text $pin]
  set end [string first "\n      \}" $text $type]
  set group [string range $text $type $end-1]
  foreach table [regexp -all -inline {values\([^)]*\)} $group] {
    set rows [regexp -all -inline {"[^"]*"} $table]
    set row [lindex $rows 3]
    set lowered "\"[join [lmap value [split [string trim $row \"] ,] { format %g [expr {$value - 10.0}] }] ,]\""
    set group [string map [list $table [string map [list $row $lowered] $table]] $group]
  }
  string replace $text $type $end-1 $group
}
