# routing layers by net for the router, from the list that flow/clock_trunk.tcl builds
# set_net_routing takes the nets as one list: further arguments are not read.
set_net_routing -layers $clock_trunk_layers $clock_trunk_nets
