source flow/settings.tcl
source flow/routed_eco.tcl

# Release 3.0's ECO on its routed database, in two passes of one corner each, as sign-off
# times them: setup at the slow corner on the routed database, then hold at the fast corner
# on the first pass's result. The port delays count from a reference register near the mean
# clock arrival, and with several corners loaded that register is chosen to suit them all;
# with three corners in one session the map port's inputs read 5 ps more hold at FF.
set pass $::env(SPEED_ECO_PASS)
if {$pass eq "setup"} {
    set corner slow
    set from route
    set to speed_eco_setup
} else {
    set corner fast
    set from speed_eco_setup
    set to speed_eco
}
read_stage_corners $from [list $corner]
set ::clock_tree_built 1
read_sdc $netlist_sdc
time_scan_inputs
source $tech_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
set eco_dir $build_dir/$to
file mkdir $eco_dir
set block [ord::get_db_block]
read_spef $build_dir/$from/$top.spef
flow_hook speed_eco_start

proc eco_slack {label} {
    puts [format "speed_eco: %s pass at the %s corner, %s, worst setup slack %s ps, total %s ps, worst hold slack %s ps" \
        $::pass $::corner $label [sta::format_time [sta::worst_slack_cmd max] 1] \
        [sta::format_time [sta::total_negative_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]
}

eco_slack "routed"
eco_snapshot $block
remove_fillers
global_route -start_incremental

if {$pass eq "setup"} {
    # a margin for what sign-off's extraction adds
    repair_timing -setup -setup_margin $speed_eco_setup_margin -skip_cell_moves -skip_placing_again
} else {
    repair_timing -hold -hold_margin $speed_eco_hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
}
eco_slack "after repair"

eco_legalize $block speed_eco
eco_reroute $block speed_eco $eco_dir/drc.rpt

write_db $eco_dir/$to.odb
write_def $eco_dir/$top.def
write_verilog -remove_cells [list $tap_master {*}$filler_cells] $eco_dir/$top.v

# the pass's own extraction, which the next pass and the timing reports read
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/$top.spef
read_spef $eco_dir/$top.spef
eco_slack "after the pass"
report_design_area > $eco_dir/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical.rpt
puts "speed_eco: [exec cat $eco_dir/area.rpt]"
