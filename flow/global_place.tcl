source [file join [file dirname [info script]] load.tcl]
read_stage $build_dir/3_scan_swap.odb
source [file join [file dirname [info script]] product_rules.tcl]

global_placement -timing_driven -routability_driven -density $placement_density
source [file join [file dirname [info script]] macro_gates.tcl]
source [file join [file dirname [info script]] reset_syncs.tcl]
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage 4_global_place
