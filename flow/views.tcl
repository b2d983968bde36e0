source flow/settings.tcl

# One session for each Liberty corner and for each mode's SDC. With several corners
# loaded, a timing model mixes them (the fast view gets the slow clock-to-output).
# the release's routed design unless an ECO stage names its own
set stage route
if {[info exists ::env(VIEWS_STAGE)]} {
    set stage $::env(VIEWS_STAGE)
}
set views $build_dir/views
if {[info exists ::env(VIEWS_DIR)]} {
    set views $::env(VIEWS_DIR)
}
file mkdir $views
set ::clock_tree_built 1

if {[info exists ::env(VIEWS_CORNER)]} {
    set corner $::env(VIEWS_CORNER)
    read_stage_corners $stage [list $corner]
    source $tech_dir/setRC.tcl

    # The timing model is made without set_driving_cell, which would count the clock port's
    # driver into every arc; the integrator's SDC gives the drivers instead.
    set source [open $netlist_sdc r]
    set constraints [open $views/func_no_drivers.sdc w]
    foreach line [split [read $source] "\n"] {
        if {![string match "set_driving_cell *" [string trim $line]]} {
            puts $constraints $line
        }
    }
    close $source
    close $constraints
    read_sdc $views/func_no_drivers.sdc
    read_spef $build_dir/$stage/$top.spef
    write_timing_model -corner $corner -library_name ${top}_$corner $views/${top}_$corner.lib
    puts "views: Liberty at $corner"
} else {
    set mode $::env(VIEWS_MODE)
    read_stage_corners $stage typical
    source $tech_dir/setRC.tcl
    if {$mode eq "func"} {
        read_sdc $netlist_sdc
    } else {
        read_sdc constraints/$mode.sdc
    }
    read_spef $build_dir/$stage/$top.spef
    write_sdc $views/${top}_$mode.sdc
    if {$mode eq "func"} {
        write_abstract_lef -bloat_occupied_layers $views/$top.lef
        write_verilog -remove_cells [list $tap_master {*}$filler_cells] $views/$top.v
        file copy -force $build_dir/$stage/$top.spef $views/$top.spef
    }
    puts "views: SDC of $mode"
}
