# port budget through a variable that holds the clock option
create_clock -name in_clk -period 1250 [get_ports in_clk]
set in_side "-clock in_clk"
set_input_delay {*}$in_side -max 500 [get_ports {in_data* in_valid in_first in_last}]
