source flow/settings.tcl

set layout [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/place/$top.def"}]
set image [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "runs/placement.png"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# macros and the placement density: single cells are below a pixel, and the grid straps would cover them
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true

# The routed layout shows the macros by role, the core cells as a flat fill, the M7 supply
# straps and the signal pins. Wires below M7 would fill every pixel at this scale.
if {[info exists ::env(PICTURE_ROUTED)]} {
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Layers/M4" visible false
    gui::set_display_controls "Layers/M7" visible true
    gui::set_display_controls "Layers/M7" color "#b08850"

    # the grid below M7 as well, for a release whose grid differs
    if {[info exists ::env(PICTURE_GRID)]} {
        gui::set_display_controls "Layers/M5" visible true
        gui::set_display_controls "Layers/M5" color "#e0e0e0"
        gui::set_display_controls "Layers/M6" visible true
        gui::set_display_controls "Layers/M6" color "#d070ff"
    }
    gui::set_display_controls "Shape Types/Pins" visible false

    # Core cells are below a pixel and are not drawn as instances, so they are shown as a
    # highlight group (dark green). The macros take the blue group.
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
            gui::highlight_inst [$inst getName] 5
        }
    }

    # macro roles, one label per group and the index on each macro
    set macro_roles {
        u_scanner.u_bitmap "valid bitmap"
        u_datapath.u_accumulator "accumulator"
        u_datapath.u_page_buffer "page buffer"
        u_commit.u_queue "map-update queue"
        u_descriptors "descriptor table"
    }
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        foreach {prefix role} $macro_roles {
            if {![string match $prefix* $name]} {
                continue
            }
            regexp {[0-9]+|high|low} [string range $name [string length $prefix] end] index
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            gui::add_label $x [expr {$y - 4.0}] $index "center" "white" 7
            gui::highlight_inst $name 7
            if {[dict exists $groups $role]} {
                lassign [dict get $groups $role] x0 y0 x1 y1
            } else {
                lassign {1e9 1e9 -1e9 -1e9} x0 y0 x1 y1
            }
            dict set groups $role [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
    dict for {role box} $groups {
        lassign $box x0 y0 x1 y1
        gui::add_label [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] $role "center" "white" 8
    }

    # Signal pins are 24 x 84 nm, so each is marked by a tick on its edge in the colour of its layer.
    set pin_colors {M4 "#40c0ff" M5 "#ffe040" M6 "#ff6090"}
    set tick "\u2588"
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                set color [dict get $pin_colors [[$box getTechLayer] getName]]
                if {$y > $die_height - 1.0} {
                    gui::add_label $x $die_height $tick "top center" $color 5
                } elseif {$y < 1.0} {
                    gui::add_label $x 0 $tick "bottom center" $color 5
                } elseif {$x < 1.0} {
                    gui::add_label 0 $y $tick "left center" $color 5
                } else {
                    gui::add_label $die_width $y $tick "right center" $color 5
                }
            }
        }
    }

    # legend
    set y 122.0
    set legend {"M4 pins" "#40c0ff" "M5 pins" "#ffe040" "M6 pins" "#ff6090" "M7 straps" "#b08850"}
    if {[info exists ::env(PICTURE_GRID)]} {
        lappend legend "M6 straps" "#d070ff" "M5 straps" "#e0e0e0"
    }
    foreach {text color} $legend {
        gui::add_label [expr {$die_width - 4.0}] $y $text "right center" $color 7
        set y [expr {$y - 4.0}]
    }
}

# the default view of save_image fails here, so the die is named as the area
save_image -area [list 0 0 $die_width $die_height] -resolution [expr {$die_width / 900.0}] $image
