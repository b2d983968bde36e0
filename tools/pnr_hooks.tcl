# laypnr's own settings at fixed points of the flow's stages

proc flow_hook {point} {
    switch $point {
        floorplan_start {
            set_effort normal
        }
        grid_eco_reroute {
            # the router keeps the nets that the grid ECO routes again to these layers
            set_net_routing -layers $::min_routing_layer-$::grid_eco_top_layer $::grid_eco_nets
        }
    }
}
