source flow/settings.tcl

# setup and hold of a routed stage in one mode at one corner, each in a session of its own
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set stage_dir $build_dir/$stage
read_stage_corners $stage [list $corner]
set ::clock_tree_built 1
if {$mode eq "func"} {
    read_sdc $netlist_sdc
} else {
    read_sdc constraints/$mode.sdc
}
source $tech_dir/setRC.tcl
read_spef $stage_dir/$top.spef

set reports $stage_dir/timing_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 10 -format end > $reports
report_checks -path_delay min -group_path_count 10 -format end >> $reports
report_checks -path_delay max -digits 1 >> $reports
report_checks -path_delay min -digits 1 >> $reports
puts [format "%s: %s mode, %s corner, worst setup slack %s ps, worst hold slack %s ps" $stage $mode $corner \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]
