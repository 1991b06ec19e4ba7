# view that sources the SDC procedures of sign-off, which the chip does not have
source /opt/signoff/sdc.tcl
create_clock -name clk -period 833 [get_ports clk]
