# gatesyn script, run by tools.mk with the settings in the environment

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set tech [setting TECH_DIR]
set output [setting SYNTH_DIR]
file mkdir $output

set_thread_count [setting THREADS]

# slow corner, all three flavours; the macros come last because the first file sets the units
set libraries {}
foreach flavour {LVT RVT SLVT} {
    lappend libraries $tech/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    lappend libraries $tech/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    lappend libraries $tech/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    lappend libraries $tech/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    lappend libraries $tech/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    lappend libraries $tech/lib/NLDM/$macro.lib
}

# DFFHQx4 has no scan twin, and the scan flops are swapped in after the floorplan
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
read_liberty -dont_use $dont_use {*}$libraries

read_lef $tech/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $tech/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $tech/lef/$macro.lef
}
flow_source $tech/setRC.tcl

set_tie_cells -per_port
set_design_rules -same_polarity

# keep every register of the source under its own name, so that sign-off's rtl check can pair them
set_register_policy keep
set_keep_registers

# the scan-mode bypass of the reset synchronizers must stay a separate multiplexer, so that
# case analysis on scan_mode cuts the reset pins from the synchronously reset registers
set_keep_hierarchy -ports dre_reset_sync

read_rtl -top [setting SYNTH_TOP] -parameter WINDOW_DEPTH=[setting WINDOW_DEPTH] {*}[setting SYNTH_SOURCES]
read_sdc -read_dir [setting SDC_HELPER_DIR] [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT] -stages $output/stages

report_results > $output/results.txt
report_cell_usage -flat > $output/cells.txt
report_estimate > $output/estimate.txt
report_checks -path_count 20 > $output/checks.txt
write_netlist -flat $output/[setting SYNTH_TOP].v
