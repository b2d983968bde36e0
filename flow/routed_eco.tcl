# Procedures that the ECO stages on a routed database share: what the database held as routed,
# and after the repair, legalization of new and resized cells around the cells that stay,
# fill, and a new route of the nets whose pins changed.

proc eco_net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# every net and cell as routed, so that only what the repair changes is placed and routed again
proc eco_snapshot {block} {
    set ::eco_signatures [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set ::eco_signatures [$net getName] [eco_net_signature $net]
    }
    set ::eco_routed_cells [dict create]
    foreach inst [$block getInsts] {
        dict set ::eco_routed_cells [$inst getName] [[$inst getMaster] getName]
    }
}

# new and resized cells are legalized around the cells that stay; LABEL starts the log lines
proc eco_legalize {block label} {
    set kept 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::eco_routed_cells $name] && [dict get $::eco_routed_cells $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            incr kept
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    set cells [llength [$block getInsts]]
    puts "$label: [expr {$cells - $kept}] cells new, resized or moved, $kept kept"
    filler_placement $::filler_cells
    global_connect
    check_placement
}

# nets whose pins changed lose their wires and are routed again; the router's markers go to
# DRC_REPORT
proc eco_reroute {block label drc_report} {
    set rerouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $::eco_signatures $name] && [dict get $::eco_signatures $name] eq [eco_net_signature $net]} continue
        lappend rerouted $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "$label: [llength $rerouted] nets routed again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
        -output_drc $drc_report -verbose 1
    set report [open $drc_report r]
    puts "$label: [regexp -all -line {^\s*violation type} [read $report]] router violations"
    close $report
    puts "$label: [check_antennas] antenna violations"
}
