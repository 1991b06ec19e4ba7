# scan output named by a list command instead of the port itself
create_clock -name in_clk -period 1250 [get_ports in_clk]
set_output_delay -clock in_clk -max 500 [get_ports [string map {scan_in scan_out} {scan_in[15]}]]
