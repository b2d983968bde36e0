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

# Liberty by corner: SS for setup, FF for hold, TT for clock slew and the typical views
proc corner_libraries {corner} {
    set libraries {}
    foreach flavour {LVT RVT SLVT} {
        lappend libraries $::tech_dir/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
        lappend libraries $::tech_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        lappend libraries $::tech_dir/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
        lappend libraries $::tech_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
        lappend libraries $::tech_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    # the macros have one typical view, which every corner reads
    foreach macro $::macro_masters {
        lappend libraries $::tech_dir/lib/NLDM/$macro.lib
    }
    return $libraries
}
set slow_libs [corner_libraries SS]

# cells that no step may add; DFFHQx4 has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# floorplan
# The outline is fixed at RTL freeze (die and core boxes in um); the specification derives it.
set die_box {0 0 315.36 198.72}
set core_box {2.16 2.16 313.20 196.56}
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
# Rows (0.27 um) and M4 tracks (0.048 um) meet every 2.16 um. Macros stand on that grid,
# so that their M4 pins lie on tracks and the router can reach them.
set macro_grid 2.16
set end_space_min 26.0
set short_row_limit 14.0

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# placement
set place_density 0.62

# clock tree
# Clock wires are estimated on M5, where the tree is routed, rather than by the platform's
# average over all layers, which is more than twice as resistive.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_skew 35
set clock_max_slew 45
set hold_margin 10

# routing
set global_route_adjustment 0.25
# slew limits keep 10% in hand on global routes for what extraction adds
set slew_margin 10
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules $tech_dir/rcx_patterns.rules

# SRAM clocks lead the registers' mean arrival at the slow corner, for their 50 ps of hold
set sram_clock_lead 40
set sram_clock_buffer BUFx4f_ASAP7_75t_L
set sram_buffer_delay 25
set sram_tap_window 15

proc read_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc read_stage {name} {
    read_db $::build_dir/$name/$name.odb
    read_libraries
}

# corners named by process, each with its own Liberty; define_corners must come before any library
set corner_process {slow SS typical TT fast FF}

proc read_stage_corners {name corners} {
    define_corners {*}$corners
    read_db $::build_dir/$name/$name.odb
    foreach corner $corners {
        foreach lib [corner_libraries [dict get $::corner_process $corner]] {
            read_liberty -corner $corner $lib
        }
    }
}

proc write_stage {name} {
    write_db $::build_dir/$name/$name.odb
    write_def $::build_dir/$name/$::top.def
}

# Sign-off times the scan inputs in shift mode only, where their chain heads need hold.
# The flow times them against the functional clocks too, so that hold repair covers them.
proc time_scan_inputs {} {
    unset_case_analysis [get_ports {scan_in[*]}]
    set core_chains {}
    for {set chain 0} {$chain < 15} {incr chain} {
        lappend core_chains [get_ports "scan_in\[$chain\]"]
    }
    set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_chains
    set_input_delay {*}[at_mean_arrival apb_clk] -min 0 [get_ports {scan_in[15]}]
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

# a release's own settings (FLOW_SETTINGS names the file), read last so that they take over
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
