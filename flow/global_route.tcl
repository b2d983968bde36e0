source flow/settings.tcl

read_stage_corners cts {slow fast}
set ::clock_tree_built 1
read_sdc $netlist_sdc
time_scan_inputs
source $tech_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set reports $build_dir/global_route
flow_hook global_route_start

# global route
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose
flow_hook global_route_end

# repair on global routes, then route the changed nets again
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/global_route.rpt
report_worst_slack -min -digits 1 >> $reports/global_route.rpt
report_tns -digits 1 >> $reports/global_route.rpt
# The timer reads no true slew through nets that case analysis holds constant, so the scan
# enable and test mode trees are freed for the electrical repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >> $reports/global_route.rpt
report_worst_slack -min -digits 1 >> $reports/global_route.rpt
report_tns -digits 1 >> $reports/global_route.rpt

report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $reports/global_route.rpt
report_design_area > $reports/area.rpt
puts "global_route: [exec cat $reports/area.rpt]"
puts "global_route: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, total [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "global_route: worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"

write_stage global_route
