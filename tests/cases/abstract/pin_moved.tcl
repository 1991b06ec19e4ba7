# in_valid pin one M4 pitch north of the block's terminal
set start [string first "PIN in_valid\n" $abstract_text]
if {$start < 0 || ![regexp -start $start -indices {RECT (\S+) (\S+) (\S+) (\S+) ;} $abstract_text match]} {
  error "the abstract has no in_valid pin"
}
regexp -start $start {RECT (\S+) (\S+) (\S+) (\S+) ;} $abstract_text -> x1 y1 x2 y2
set moved [format "RECT %s %.3f %s %.3f ;" $x1 [expr {$y1 + 0.048}] $x2 [expr {$y2 + 0.048}]]
set abstract_text [string replace $abstract_text {*}$match $moved]
