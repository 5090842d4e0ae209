# set_net_routing holds nets to a layer range in global and detailed routing alike, where the
# clock range of set_routing_layers reaches global routing alone. OpenROAD has no such command.
set_net_routing -layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER) \
  [get_nets $::clock_trunk_nets]
