source flow/settings.tcl

read_stage scan
read_sdc $netlist_sdc
source $tech_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
flow_hook place_start

global_placement -timing_driven -density $place_density

source flow/port_registers.tcl

source flow/scan_stitch.tcl

# The scan enable is held at 0 by case analysis in the functional constraints, so its
# net is buffered only when the case ports are named.
estimate_parasitics -placement
repair_design -case_ports

# setup repair by sizing and buffering, before the tree
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS
flow_hook place_end

# setup at the slow corner, ideal clocks
estimate_parasitics -placement
set reports $build_dir/place
report_worst_slack -max -digits 1 > $reports/setup.rpt
report_tns -digits 1 >> $reports/setup.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $reports/setup.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/paths.rpt
report_design_area > $reports/area.rpt
check_setup -verbose > $reports/constraints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

puts "place: [exec cat $reports/area.rpt]"
puts "place: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, total [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"

write_stage place
# tap cells carry no function, so the netlist for the equivalence check leaves them out
write_verilog -remove_cells [list $tap_master] $build_dir/place/$top.v
