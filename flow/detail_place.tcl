source [file join [file dirname [info script]] load.tcl]
read_stage $build_dir/5_scan_stitch.odb
source [file join [file dirname [info script]] product_rules.tcl]
check_constraints $build_dir/6_constraints.rpt

# port buffers
# Every port meets one buffer of its own, so its load and drive are those of that cell. This runs after stitching, since the scan outputs are joined to their chains only then.
buffer_ports -inputs -outputs

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# timing at placement
# The layout flow leaves scan_en free for hold repair. Functional timing holds it low, as sign-off does.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $build_dir/6_worst_ends.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format summary -digits 1 > $build_dir/6_worst_summary.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build_dir/6_worst_paths.rpt
report_design_area

# threshold voltage mix
set flavors {L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> flavor] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr flavors $flavor
  }
}
puts [format "cells LVT %d, SLVT %d (%.1f%%)" [dict get $flavors L] [dict get $flavors SL] [expr {100.0 * [dict get $flavors SL] / ([dict get $flavors L] + [dict get $flavors SL])}]]

write_stage 6_detail_place
write_verilog $build_dir/6_detail_place.v

# netlist for the equivalence check
# The chains drive the scan outputs, which the RTL ties low, so they are taken off this copy.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $build_dir/6_equiv.v
