source [file join [file dirname [info script]] .. flow load.tcl]

if {![info exists ::env(CHECK_DB)] || $::env(CHECK_DB) eq ""} {
  error "no layout given: set CHECK_DB"
}
# ideal clocks before the tree, propagated after it
set tree [expr {![info exists ::env(ENDS_TREE)] || $::env(ENDS_TREE)}]
read_stage $::env(CHECK_DB) $tree
set_case_analysis 0 [get_ports scan_en]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# worst path to each end under the slack bound, at SS
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $::env(ENDS_SLACK)]
set out [open $::env(ENDS_CSV) w]
puts $out "start,end,slack_ps"
foreach path $paths {
  puts $out "[get_full_name [get_property $path startpoint]],[get_full_name [get_property $path endpoint]],[format %.1f [get_property $path slack]]"
}
close $out
puts "path ends [llength $paths] under $::env(ENDS_SLACK) ps"
