set ports_west {in_data* in_valid in_first in_last in_ready in_clk in_rst_n}
set ports_east {out_data* out_valid out_first out_last out_ready}
set ports_south {rst_n test_mode scan_en scan_in* scan_out*}

# input stream
# The input pins are centred on the FIFO and unpack region, which lies above the keep-out.
set west_center [expr {($keepout_side + $core_top) / 2}]
set west_low [expr {$west_center - $input_stream_span / 2}]
set west_high [expr {$west_center + $input_stream_span / 2}]
set_io_pin_constraint -pin_names [get_ports $ports_west] -region [format "left:%.3f-%.3f" $west_low $west_high]

# output stream
set_io_pin_constraint -pin_names [get_ports $ports_east] -region right:*

# clock, reset and test
set south_low [expr {$keepout_side + $core_margin}]
set_io_pin_constraint -pin_names [get_ports $ports_south] -region [format "bottom:%.3f-%.3f" $south_low $die_width]
set_io_pin_constraint -pin_names [get_ports clk] -region [format "bottom:%.3f-%.3f" [expr {$center_x - $clock_pin_span / 2}] [expr {$center_x + $clock_pin_span / 2}]]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $core_margin \
  -exclude [format "left:0-%.3f" $keepout_side] -exclude [format "bottom:0-%.3f" $keepout_side] \
  -exclude top:*
