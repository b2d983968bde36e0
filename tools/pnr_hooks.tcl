# laypnr's own settings at fixed points of the flow's stages

proc flow_hook {point} {
    switch $point {
        floorplan_start {
            set_effort normal
        }
    }
}
