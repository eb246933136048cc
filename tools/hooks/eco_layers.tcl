# The drain paths keep to M4 to M7, where the strip between the tiers leaves them room. Routed with M2 and M3 too,
# the long runs west along the strip took up to 60 um of those thin layers and read 70 ps later than estimated.
set_net_routing -layers M4-M7 [get_nets $path_nets]
