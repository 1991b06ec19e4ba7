# the hold checks of out_ready taken out of the model
proc spoil_model {text} {
  set pin [string first {pin("out_ready")} $text]
  set type [string first {timing_type : hold_rising;} $text $pin]
  set start [string last {timing() } $text $type]
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} break }
    }
  }
  string replace $text $start $index
}
