source flow/settings.tcl

# Metal-only grid ECO of release 1.2 on release 1.1's routed database. Rails that end against
# a macro or the core edge far from their net's last M5 strap, and the descriptor macros' pins,
# get short M5 straps with the grid's own via stacks. Signal wires that the new metal shorts or
# crowds are routed again below M7. No cell, fill or tap changes.
read_stage_corners eco {slow fast}
set grid_eco_top_layer M6
set ::clock_tree_built 1
read_sdc $netlist_sdc
time_scan_inputs
source $tech_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$grid_eco_top_layer -clock $min_clock_layer-$grid_eco_top_layer
set_global_routing_layer_adjustment $min_routing_layer-$grid_eco_top_layer $global_route_adjustment
set eco_dir $build_dir/grid_eco
file mkdir $eco_dir
set reports $eco_dir
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
flow_hook grid_eco_start

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc grid_slack {label} {
    set setup [sta::format_time [sta::worst_slack_cmd max] 1]
    set hold [sta::format_time [sta::worst_slack_cmd min] 1]
    puts "grid_eco: $label worst setup slack $setup ps, worst hold slack $hold ps"
}

read_spef $build_dir/eco/$top.spef
grid_slack "release 1.1"
global_route -start_incremental

# existing grid by layer and shape type
proc grid_boxes {net layer type} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box getWireShapeType] eq $type} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# the grid's own vias, found by their layers on the straps
set stack_vias {}
set strap_via ""
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
            continue
        }
        set via [$box getBlockVia]
        set layers "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
        if {$layers in {M2-M3 M3-M4 M4-M5} && ![dict exists $stack_vias $layers]} {
            dict set stack_vias $layers $via
        }
        if {$layers eq "M5-M6"} {
            set strap_via $via
        }
    }
}
if {[dict size $stack_vias] != 3 || $strap_via eq ""} {
    error "grid_eco: the grid's via stack was not found"
}
set rail_stack [lmap layers {M2-M3 M3-M4 M4-M5} {dict get $stack_vias $layers}]

# each stack also has an M3 patch over both cuts' enclosures, which keeps M3 rectangular
set m3_patch ""
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] eq [lindex $rail_stack 0]} {
            lassign [$box getViaXY] via_x via_y
            break
        }
    }
}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M3" &&
            [$box xMin] <= $via_x && [$box xMax] >= $via_x && [$box yMin] <= $via_y && [$box yMax] >= $via_y} {
            set m3_patch [list [expr {[$box xMin] - $via_x}] [expr {[$box yMin] - $via_y}] \
                [expr {[$box xMax] - $via_x}] [expr {[$box yMax] - $via_y}] [$box getWireShapeType]]
            break
        }
    }
}
if {$m3_patch eq ""} {
    error "grid_eco: the grid's M3 patch at a via stack was not found"
}
set pin_via [dict get $stack_vias M4-M5]

# Straps keep the grid's width and move in whole steps of 0.432 um from an existing strap,
# where the M3 (36 nm), M5 (48 nm) and site (54 nm) pitches meet again.
set m5_strap_width 0.120
set rail_pitch 0.54
set grid_eco_step 0.432
set grid_eco_reach 6.0
set grid_eco_end_margin 0.1
set grid_eco_strap_gap 0.3
set grid_eco_clearance 0.08
set grid_eco_macro_masters {fakeram7_128x64}
set grid_eco_search 8
set grid_eco_straps_per_end 1
set grid_eco_min_rails 4
set strap_width [expr {round($m5_strap_width * $dbu)}]
set step [expr {round($grid_eco_step * $dbu)}]
set reach [expr {round($grid_eco_reach * $dbu)}]
set end_margin [expr {round($grid_eco_end_margin * $dbu)}]
set strap_gap [expr {round($grid_eco_strap_gap * $dbu)}]
set all_straps [concat [grid_boxes [$block findNet VDD] M5 STRIPE] [grid_boxes [$block findNet VSS] M5 STRIPE]]

# a strap centre k steps from a reference strap, clear of every other M5 strap
proc strap_clear {centre y0 y1} {
    set half [expr {$::strap_width / 2}]
    foreach box $::all_straps {
        lassign $box sx0 sy0 sx1 sy1
        if {$sy1 < $y0 || $sy0 > $y1} {
            continue
        }
        if {$centre + $half + $::strap_gap > $sx0 && $centre - $half - $::strap_gap < $sx1} {
            return 0
        }
    }
    return 1
}

# macro supply pin shapes on M4, by net
proc find_macro_pins {net_name} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set transform [$inst getTransform]
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getName] ne $net_name} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getName] ne "M4"} {
                        continue
                    }
                    set rect [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                    $transform apply $rect
                    lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
    }
    return $pins
}

proc uses_layer {net layer} {
    set itr [odb::dbWireShapeItr]
    set wire_shape [odb::dbShape]
    $itr begin [$net getWire]
    while {[$itr next $wire_shape]} {
        if {[$wire_shape isVia]} {
            set via [$wire_shape getTechVia]
            if {$via eq "NULL"} {
                set via [$wire_shape getVia]
            }
            if {[[$via getTopLayer] getName] eq $layer} {
                return 1
            }
        } elseif {[[$wire_shape getTechLayer] getName] eq $layer} {
            return 1
        }
    }
    return 0
}

# Clock wires, and with the router kept below M7 the wires of every net that uses M7, near
# the new metal. The new metal keeps clear of them, so that no clock net is routed again, the
# tree keeps its delays, and M7 keeps its wires.
set clearance [expr {round($grid_eco_clearance * $dbu)}]
set itr [odb::dbWireShapeItr]
set wire_shape [odb::dbShape]
# held boxes are kept in 2 um columns for the lookups below
set column [expr {2 * $dbu}]

proc hold_box {layer x0 y0 x1 y1} {
    for {set bin [expr {$x0 / $::column}]} {$bin <= $x1 / $::column} {incr bin} {
        dict lappend ::held_boxes $layer,$bin [list $x0 $y0 $x1 $y1]
    }
}

set held_boxes [dict create]
set held 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[$net getSigType] ne "CLOCK" && ![uses_layer $net $max_routing_layer]} {
        continue
    }
    incr held
    $itr begin [$net getWire]
    while {[$itr next $wire_shape]} {
        if {[$wire_shape isVia]} {
            set via [$wire_shape getTechVia]
            if {$via eq "NULL"} {
                set via [$wire_shape getVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$wire_shape getTechLayer] getName]]
        }
        foreach layer $layers {
            hold_box $layer [expr {[$wire_shape xMin] - $clearance}] [expr {[$wire_shape yMin] - $clearance}] \
                [expr {[$wire_shape xMax] + $clearance}] [expr {[$wire_shape yMax] + $clearance}]
        }
    }
}

proc hits {boxes layer x0 y0 x1 y1} {
    for {set bin [expr {$x0 / $::column}]} {$bin <= $x1 / $::column} {incr bin} {
        if {![dict exists $boxes $layer,$bin]} {
            continue
        }
        foreach box [dict get $boxes $layer,$bin] {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                return 1
            }
        }
    }
    return 0
}

# shapes of a via or patch placed at x y, as layer and box
proc via_shapes {via x y} {
    set shapes {}
    foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $shapes
}

proc clear_of_held {shapes} {
    foreach shape $shapes {
        if {[hits $::held_boxes {*}$shape]} {
            return 0
        }
    }
    return 1
}

proc add_shapes {swire via x y} {
    foreach shape [via_shapes $via $x $y] {
        lappend ::new_shapes $shape
    }
    odb::dbSBox_create $swire $via $x $y STRIPE
}


# The pieces of a strap between held M5 wires, each with the M6 strap vias, rail stacks and
# macro pin vias that it can take. A piece without an M6 via is left out.
set rails [dict create]
set m6_boxes [dict create]
set pins [dict create]
foreach net_name {VDD VSS} {
    dict set rails $net_name [grid_boxes [$block findNet $net_name] M2 FOLLOWPIN]
    dict set m6_boxes $net_name [grid_boxes [$block findNet $net_name] M6 STRIPE]
    dict set pins $net_name [find_macro_pins $net_name]
}

proc strap_plan {net_name centre y0 y1} {
    set net [$::block findNet $net_name]
    set x0 [expr {$centre - $::strap_width / 2}]
    set x1 [expr {$centre + $::strap_width / 2}]
    set cuts {}
    for {set bin [expr {$x0 / $::column}]} {$bin <= $x1 / $::column} {incr bin} {
        if {![dict exists $::held_boxes M5,$bin]} {
            continue
        }
        foreach box [dict get $::held_boxes M5,$bin] {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
                lappend cuts [list $by0 $by1]
            }
        }
    }
    set spans {}
    set start $y0
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cy0 cy1
        if {$cy0 > $start} {
            lappend spans [list $start $cy0]
        }
        set start [expr {max($start, $cy1)}]
    }
    if {$start < $y1} {
        lappend spans [list $start $y1]
    }
    lassign $::m3_patch px0 py0 px1 py1
    set pieces {}
    foreach span $spans {
        lassign $span py_start py_end
        set strap_vias {}
        foreach box [dict get $::m6_boxes $net_name] {
            lassign $box mx0 my0 mx1 my1
            set y [expr {($my0 + $my1) / 2}]
            if {$mx0 <= $x0 && $mx1 >= $x1 && $y >= $py_start && $y <= $py_end &&
                [clear_of_held [via_shapes $::strap_via $centre $y]]} {
                lappend strap_vias $y
            }
        }
        if {$strap_vias eq {}} {
            continue
        }
        set stacks {}
        foreach rail [dict get $::rails $net_name] {
            lassign $rail rx0 ry0 rx1 ry1
            set y [expr {($ry0 + $ry1) / 2}]
            if {$rx0 > $x0 || $rx1 < $x1 || $y < $py_start || $y > $py_end} {
                continue
            }
            set stack_shapes [list [list M3 [expr {$centre + $px0}] [expr {$y + $py0}] [expr {$centre + $px1}] [expr {$y + $py1}]]]
            foreach via $::rail_stack {
                lappend stack_shapes {*}[via_shapes $via $centre $y]
            }
            if {[clear_of_held $stack_shapes]} {
                lappend stacks $y
            }
        }
        set pin_vias {}
        foreach pin [dict get $::pins $net_name] {
            lassign $pin qx0 qy0 qx1 qy1
            set y [expr {($qy0 + $qy1) / 2}]
            if {$qx0 <= $x0 && $qx1 >= $x1 && $y >= $py_start && $y <= $py_end &&
                [clear_of_held [via_shapes $::pin_via $centre $y]]} {
                lappend pin_vias $y
            }
        }
        lappend pieces [list $py_start $py_end $strap_vias $stacks $pin_vias]
    }
    return $pieces
}

proc plan_count {pieces index} {
    set count 0
    foreach piece $pieces {
        incr count [llength [lindex $piece $index]]
    }
    return $count
}
# straps to add: net, centre x, y range, reason
set new_straps {}

# rail ends fed from one side over more than the reach
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps [grid_boxes $net M5 STRIPE]
    set ends [dict create]
    foreach rail [grid_boxes $net M2 FOLLOWPIN] {
        lassign $rail x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2}]
        set fed {}
        foreach box $straps {
            lassign $box sx0 sy0 sx1 sy1
            if {$sx0 >= $x0 && $sx1 <= $x1 && $sy0 <= $y && $sy1 >= $y} {
                lappend fed [expr {($sx0 + $sx1) / 2}]
            }
        }
        if {$fed eq {}} {
            continue
        }
        set west [tcl::mathfunc::min {*}$fed]
        set east [tcl::mathfunc::max {*}$fed]
        if {$west - $x0 > $reach} {
            dict lappend ends [list west $x0 $x1 $west] $y
        }
        if {$x1 - $east > $reach} {
            dict lappend ends [list east $x0 $x1 $east] $y
        }
    }

    dict for {key ys} $ends {
        lassign $key side x0 x1 fed_centre
        set ys [lsort -integer $ys]
        # one strap for each run of rails without a gap of more than two rail pitches
        set runs {}
        set run [list [lindex $ys 0]]
        foreach y [lrange $ys 1 end] {
            if {$y - [lindex $run end] > 2 * round($rail_pitch * $dbu)} {
                lappend runs $run
                set run {}
            }
            lappend run $y
        }
        lappend runs $run
        foreach run $runs {
            set y0 [expr {[lindex $run 0] - $end_margin}]
            set y1 [expr {[lindex $run end] + $end_margin}]
            set half [expr {$strap_width / 2}]
            if {$side eq "west"} {
                set k_end [expr {($fed_centre - $x0 - $half - $end_margin) / $step}]
                set direction -1
            } else {
                set k_end [expr {($x1 - $fed_centre - $half - $end_margin) / $step}]
                set direction 1
            }
            # Straps go in one at a time, each where it feeds the most rails that none feeds yet,
            # nearest to the rails' end among equals, while one feeds enough of them.
            set end_x [expr {$side eq "west" ? $x0 : $x1}]
            set fed_rails {}
            for {set count 0} {$count < $grid_eco_straps_per_end} {incr count} {
                set best ""
                for {set k $k_end} {$k > 0 && $k > $k_end - $grid_eco_search} {incr k -1} {
                    set centre [expr {$fed_centre + $direction * $k * $step}]
                    if {![strap_clear $centre $y0 $y1]} {
                        continue
                    }
                    set pieces [strap_plan $net_name $centre $y0 $y1]
                    set gain 0
                    foreach piece $pieces {
                        foreach y [lindex $piece 3] {
                            if {$y ni $fed_rails} {
                                incr gain
                            }
                        }
                    }
                    if {$best eq "" || $gain > [lindex $best 1]} {
                        set best [list $centre $gain $pieces]
                    }
                }
                if {$best eq "" || [lindex $best 1] < $grid_eco_min_rails} {
                    break
                }
                lassign $best chosen gain pieces
                foreach piece $pieces {
                    lappend fed_rails {*}[lindex $piece 3]
                }
                lappend new_straps [list $net_name $chosen $pieces \
                    "[llength $run] rails ending at x [um $end_x], [um [expr {abs($end_x - $fed_centre)}]] um from the last strap"]
                lappend all_straps [list [expr {$chosen - $half}] $y0 [expr {$chosen + $half}] $y1]
            }
            if {$fed_rails eq {}} {
                puts "grid_eco: $net_name rails ending at x [um $end_x], y [um $y0] to [um $y1]: no strap place feeds them, left"
            } elseif {[llength $fed_rails] < [llength $run]} {
                puts "grid_eco: $net_name rails ending at x [um $end_x], y [um $y0] to [um $y1]: [expr {[llength $run] - [llength [lsort -unique $fed_rails]]}] of [llength $run] left without a strap at their end"
            }
        }
    }
}

# macros of the listed masters with a single strap of a net across their supply pins
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $grid_eco_macro_masters} {
        continue
    }
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set straps {}
        foreach strap [grid_boxes [$block findNet $net_name] M5 STRIPE] {
            lassign $strap sx0 sy0 sx1 sy1
            if {$sx0 >= [$box xMin] && $sx1 <= [$box xMax] && $sy0 < [$box yMax] && $sy1 > [$box yMin]} {
                lappend straps [expr {($sx0 + $sx1) / 2}]
            }
        }
        if {[llength $straps] != 1} {
            continue
        }
        # the new strap goes where it best halves the longest pin span
        set existing [lindex $straps 0]
        set best ""
        set k_max [expr {([$box xMax] - [$box xMin]) / $step}]
        for {set k [expr {-$k_max}]} {$k <= $k_max} {incr k} {
            set centre [expr {$existing + $k * $step}]
            if {$centre - $strap_width < [$box xMin] || $centre + $strap_width > [$box xMax] ||
                ![strap_clear $centre [$box yMin] [$box yMax]]} {
                continue
            }
            # a pin's drop grows with the square of the span that each strap feeds
            lassign [lsort -integer [list [$box xMin] $existing $centre [$box xMax]]] p0 p1 p2 p3
            set cost [expr {double($p1 - $p0) ** 2 + (double($p2 - $p1) / 2) ** 2 + double($p3 - $p2) ** 2}]
            if {$best eq "" || $cost < [lindex $best 1]} {
                set best [list $centre $cost]
            }
        }
        if {$best eq ""} {
            puts "grid_eco: $net_name over [$inst getName]: no second strap fits, left"
            continue
        }
        set centre [lindex $best 0]
        set pieces [strap_plan $net_name $centre [expr {[$box yMin] + $end_margin}] [expr {[$box yMax] - $end_margin}]]
        if {[plan_count $pieces 4] == 0} {
            puts "grid_eco: $net_name over [$inst getName]: no pin via clear of held wires, left"
            continue
        }
        lappend new_straps [list $net_name $centre $pieces "second strap over [$inst getName]"]
        lappend all_straps [list [expr {$centre - $strap_width / 2}] [$box yMin] [expr {$centre + $strap_width / 2}] [$box yMax]]
    }
}

# the new metal
set new_shapes {}
set added [dict create straps 0 stacks 0 strap_vias 0 pin_vias 0]
lassign $m3_patch px0 py0 px1 py1 patch_type
foreach strap $new_straps {
    lassign $strap net_name centre pieces reason
    set net [$block findNet $net_name]
    set x0 [expr {$centre - $strap_width / 2}]
    set x1 [expr {$centre + $strap_width / 2}]
    foreach piece $pieces {
        lassign $piece py_start py_end strap_vias stacks pin_vias
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire [$tech findLayer M5] $x0 $py_start $x1 $py_end STRIPE
        lappend new_shapes [list M5 $x0 $py_start $x1 $py_end]
        foreach y $strap_vias {
            add_shapes $swire $strap_via $centre $y
        }
        foreach y $stacks {
            odb::dbSBox_create $swire [$tech findLayer M3] [expr {$centre + $px0}] [expr {$y + $py0}] \
                [expr {$centre + $px1}] [expr {$y + $py1}] $patch_type
            lappend new_shapes [list M3 [expr {$centre + $px0}] [expr {$y + $py0}] [expr {$centre + $px1}] [expr {$y + $py1}]]
            foreach via $rail_stack {
                add_shapes $swire $via $centre $y
            }
        }
        foreach y $pin_vias {
            add_shapes $swire $pin_via $centre $y
        }
        dict incr added straps
        dict incr added stacks [llength $stacks]
        dict incr added strap_vias [llength $strap_vias]
        dict incr added pin_vias [llength $pin_vias]
        puts [format "grid_eco: %s strap at x %s, y %s to %s (%s): %d rail stacks, %d M6 vias, %d pin vias" \
            $net_name [um $centre] [um $py_start] [um $py_end] $reason [llength $stacks] [llength $strap_vias] [llength $pin_vias]]
    }
}
puts "grid_eco: added [dict get $added straps] straps, [dict get $added stacks] rail stacks, [dict get $added strap_vias] M5-M6 vias, [dict get $added pin_vias] macro pin vias, held clear of $held nets"

# signal wires that the new metal shorts or crowds lose their wires
set blocked [dict create]
foreach shape $new_shapes {
    lassign $shape layer x0 y0 x1 y1
    for {set bin [expr {($x0 - $clearance) / $column}]} {$bin <= ($x1 + $clearance) / $column} {incr bin} {
        dict lappend blocked $layer,$bin [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
    }
}
set region_x0 [tcl::mathfunc::min {*}[lmap shape $new_shapes {lindex $shape 1}]]
set region_y0 [tcl::mathfunc::min {*}[lmap shape $new_shapes {lindex $shape 2}]]
set region_x1 [tcl::mathfunc::max {*}[lmap shape $new_shapes {lindex $shape 3}]]
set region_y1 [tcl::mathfunc::max {*}[lmap shape $new_shapes {lindex $shape 4}]]

set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $itr begin $wire
    set hit 0
    while {!$hit && [$itr next $wire_shape]} {
        if {[$wire_shape xMax] < $region_x0 - $clearance || [$wire_shape xMin] > $region_x1 + $clearance ||
            [$wire_shape yMax] < $region_y0 - $clearance || [$wire_shape yMin] > $region_y1 + $clearance} {
            continue
        }
        if {[$wire_shape isVia]} {
            set via [$wire_shape getTechVia]
            if {$via eq "NULL"} {
                set via [$wire_shape getVia]
            }
            foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
                if {[hits $blocked $layer [$wire_shape xMin] [$wire_shape yMin] [$wire_shape xMax] [$wire_shape yMax]]} {
                    set hit 1
                }
            }
        } elseif {[hits $blocked [[$wire_shape getTechLayer] getName] [$wire_shape xMin] [$wire_shape yMin] [$wire_shape xMax] [$wire_shape yMax]]} {
            set hit 1
        }
    }
    if {$hit} {
        lappend touched $net
    }
}
foreach net $touched {
    odb::dbWire_destroy [$net getWire]
}
puts "grid_eco: [llength $touched] signal nets lose their wires"
set listing [open $reports/rerouted_nets.txt w]
foreach net $touched {
    puts $listing [$net getName]
}
close $listing

# the nets routed again stay below M7, so that M7 keeps its wires
set grid_eco_nets $touched
flow_hook grid_eco_reroute
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $reports/drc.rpt -verbose 1
set report [open $reports/drc.rpt r]
puts "grid_eco: [regexp -all -line {^\s*violation type} [read $report]] router violations"
close $report
puts "grid_eco: [check_antennas] antenna violations"

write_db $eco_dir/grid_eco.odb
write_def $eco_dir/$top.def
write_verilog -remove_cells [list $tap_master {*}$filler_cells] $eco_dir/$top.v

# setup and hold on extracted parasitics
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/$top.spef
read_spef $eco_dir/$top.spef
grid_slack "release 1.2"
report_design_area > $reports/area.rpt
puts "grid_eco: [exec cat $reports/area.rpt]"
