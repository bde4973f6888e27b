# Clock trunk layers for the router

# Keep the clock nets above the leaves on M5 and M6, as the manufacturability rules require.
set_net_routing -layers M5-M6 [get_nets $::clock_trunk_nets]
puts "router_clock_layers: [llength $::clock_trunk_nets] clock trunk nets held to M5-M6"
