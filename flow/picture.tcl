source flow/settings.tcl

set layout [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/place/$top.def"}]
set image [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "runs/placement.png"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout

# macros and the placement density: single cells are below a pixel, and the grid straps would cover them
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true

# A routed layout shows the macros and the signal and clock wiring on M6 and M7, without the
# supply nets. The lower layers would fill every pixel.
if {[info exists ::env(PICTURE_ROUTED)]} {
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Layers/M4" visible false
    gui::set_display_controls "Layers/M6" visible true
    gui::set_display_controls "Layers/M7" visible true
}

# the default view of save_image fails here, so the die is named as the area
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set width [expr {[info exists ::env(PICTURE_ROUTED)] ? 480.0 : 900.0}]
save_image -area $area -resolution [expr {[lindex $area 2] / $width}] $image
