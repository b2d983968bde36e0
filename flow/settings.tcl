set top $::env(TOP)
set tech_dir $::env(TECH_DIR)
set build_dir $::env(BUILD_DIR)
set netlist $build_dir/synth/$top.v
set netlist_sdc $build_dir/synth/$top.sdc

# technology, seven layers
set tech_lef $tech_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {L R SL} {
    lappend cell_lefs $tech_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
set macro_lefs {}
foreach macro $macro_masters {
    lappend macro_lefs $tech_dir/lef/$macro.lef
}

# slow corner
set slow_libs {}
foreach flavour {LVT RVT SLVT} {
    lappend slow_libs $tech_dir/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    lappend slow_libs $tech_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    lappend slow_libs $tech_dir/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    lappend slow_libs $tech_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    lappend slow_libs $tech_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro $macro_masters {
    lappend slow_libs $tech_dir/lib/NLDM/$macro.lib
}

# cells that no step may add; DFFHQx4 has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# floorplan
set core_utilization 0.58
set aspect_ratio 1.6
set core_margin 2.16
set site_width 0.054
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
# A bank pair (two 16.72 um macros and the channel) is four M5 strap pitches wide,
# so that a VDD and VSS strap pair lands in every channel.
set channel_width 6.304
set m5_pitch 9.936
set pin_halo 1.0
set end_space_min 26.0
set short_row_limit 14.0

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# placement
set place_density 0.62

proc read_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc read_stage {name} {
    read_db $::build_dir/$name/$name.odb
    read_libraries
}

proc write_stage {name} {
    write_db $::build_dir/$name/$name.odb
    write_def $::build_dir/$name/$::top.def
}

proc flow_hook {point} {}
if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}
