source flow/settings.tcl
source flow/routed_eco.tcl

# The fast corner's hold is held by the flow's own margin; this stage takes the slow and typical.
read_stage_corners route {slow typical}
set ::clock_tree_built 1
read_sdc $netlist_sdc
time_scan_inputs
source $tech_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
set eco_dir $build_dir/respin_eco
file mkdir $eco_dir
set block [ord::get_db_block]
read_spef $build_dir/route/$top.spef
flow_hook respin_eco_start

proc eco_slack {label} {
    puts "respin_eco: $label, worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
    foreach corner {slow typical} {
        report_checks -path_delay min -scenes $corner -format slack_only -digits 1 > $::eco_dir/hold_$corner.txt
        set text [exec cat $::eco_dir/hold_$corner.txt]
        puts "respin_eco: $label, hold slack by group at the $corner corner: [regsub -all {\s+} $text { }]"
    }
}

eco_slack "routed"

eco_snapshot $block

remove_fillers
global_route -start_incremental

# The functional period leaves the APB ports' paths over a nanosecond in hand, so no repair
# touches them, yet they set shift mode's setup slack. Their ports are tightened here until
# the paths that release 1.2 kept faster miss, and repair brings them back.
set apb_tightening 1540
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}[at_mean_arrival apb_clk] -max [expr {2500 + $apb_tightening}] $apb_in
set_output_delay {*}[at_mean_arrival apb_clk] -max [expr {2500 + $apb_tightening}] $apb_out
eco_slack "APB ports tightened by $apb_tightening ps"
repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_placing_again
eco_slack "after setup repair"

# hold at the slow and typical corners
set hold_margin 23
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
eco_slack "after hold repair"

eco_legalize $block respin_eco
eco_reroute $block respin_eco $eco_dir/drc.rpt

write_db $eco_dir/respin_eco.odb
write_def $eco_dir/$top.def
write_verilog -remove_cells [list $tap_master {*}$filler_cells] $eco_dir/$top.v

# setup and hold on extracted parasitics, with the ports' own delays again
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/$top.spef
read_spef $eco_dir/$top.spef
set_input_delay {*}[at_mean_arrival apb_clk] -max 2500 $apb_in
set_output_delay {*}[at_mean_arrival apb_clk] -max 2500 $apb_out
eco_slack "after the ECO"
report_design_area > $eco_dir/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical.rpt
puts "respin_eco: [exec cat $eco_dir/area.rpt]"
