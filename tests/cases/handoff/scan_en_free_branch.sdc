# functional view that still holds the layout flow's scan_en_free branch
create_clock -name clk -period 833 [get_ports clk]
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}
