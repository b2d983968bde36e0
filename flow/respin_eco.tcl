source flow/settings.tcl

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

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

eco_slack "routed"

# every net and cell as routed, so that only what the repair changes is placed and routed again
set signatures [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set signatures [$net getName] [net_signature $net]
}
set routed_cells [dict create]
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [[$inst getMaster] getName]
}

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

# new and resized cells are legalized around the cells that stay
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        incr kept
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
set cells [llength [$block getInsts]]
puts "respin_eco: [expr {$cells - $kept}] cells new, resized or moved, $kept kept"
filler_placement $filler_cells
global_connect
check_placement

# nets whose pins changed lose their wires and are routed again
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} continue
    lappend rerouted $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "respin_eco: [llength $rerouted] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $eco_dir/drc.rpt -verbose 1
set report [open $eco_dir/drc.rpt r]
puts "respin_eco: [regexp -all -line {^\s*violation type} [read $report]] router violations"
close $report
puts "respin_eco: [check_antennas] antenna violations"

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
