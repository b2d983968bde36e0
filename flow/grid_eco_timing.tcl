source flow/settings.tcl

# setup and hold of the grid ECO's layout in one mode, at the slow and fast corners
set mode $::env(GRID_TIMING_MODE)
set eco_dir $build_dir/grid_eco
read_stage_corners grid_eco {slow fast}
set ::clock_tree_built 1
if {$mode eq "func"} {
    read_sdc $netlist_sdc
} else {
    read_sdc constraints/$mode.sdc
}
source $tech_dir/setRC.tcl
read_spef $eco_dir/$top.spef

set reports $eco_dir/timing_$mode.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $reports
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $reports
report_checks -path_delay max -scenes slow -digits 1 >> $reports
report_checks -path_delay min -scenes fast -digits 1 >> $reports
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        puts "grid_eco: $mode mode, $corner corner, $check slack by group"
        report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1
    }
}
