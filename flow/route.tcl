source flow/settings.tcl

read_stage_corners global_route {slow fast}
set ::clock_tree_built 1
read_sdc $netlist_sdc
time_scan_inputs
source $tech_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set reports $build_dir/route
flow_hook route_start

# The kit's LEF gives no antenna rules, so the check is expected to find nothing.
set antenna_violations [check_antennas]
puts "route: $antenna_violations antenna violations after global route"

# Detailed route on M2 to M7. M1 keeps only the cells' pins, because a router patch on an M1
# pin widens it over the cell's V0 cut, which the kit's deck flags (V0.M1.AUX.3).
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $reports/drc.rpt -verbose 1
flow_hook detailed_route_end
set report [open $reports/drc.rpt r]
puts "route: [regexp -all -line {^\s*violation type} [read $report]] router violations"
close $report
puts "route: [check_antennas] antenna violations after detailed route"

# fill and supply connections
filler_placement $filler_cells
global_connect
check_placement

write_stage route
write_verilog -remove_cells [list $tap_master {*}$filler_cells] $build_dir/route/$top.v

# setup and hold on extracted parasitics
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/route/$top.spef
read_spef $build_dir/route/$top.spef
report_worst_slack -max -digits 1 > $reports/setup.rpt
report_tns -digits 1 >> $reports/setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $reports/setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/paths.rpt
report_worst_slack -min -digits 1 > $reports/hold.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $reports/hold.rpt
report_design_area > $reports/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

puts "route: [exec cat $reports/area.rpt]"
puts "route: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, total [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "route: worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
