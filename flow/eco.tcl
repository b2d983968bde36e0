source flow/settings.tcl

# Functional ECO of release 1.1 on the routed database of release 1.0: a start that the
# core sees with the APB reset, or after it, is dropped. The start pulse register's D input
# is gated by both halves of core_apb_in_reset, taken from the synchronizers' inverted outputs.
# No cell is moved or removed. The new cell goes into the nearest run of filler sites.
read_stage_corners route {slow fast}
set ::clock_tree_built 1
read_sdc $netlist_sdc
time_scan_inputs
source $tech_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
set eco_dir $build_dir/eco
file mkdir $eco_dir
set reports $eco_dir
set block [ord::get_db_block]
set db [ord::get_db]
flow_hook eco_start

proc eco_slack {label} {
    set setup [sta::format_time [sta::worst_slack_cmd max] 1]
    set hold [sta::format_time [sta::worst_slack_cmd min] 1]
    puts "eco: $label worst setup slack $setup ps, worst hold slack $hold ps"
}

proc register_pin {name pin} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no register $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    return $iterm
}

# release 1.0 on its own parasitics
read_spef $build_dir/route/$top.spef
eco_slack "release 1.0"
report_checks -path_delay max -scenes slow -through [get_pins {u_cdc_control.start_pulse$_SDFF_PP0_/D}] \
    -digits 1 > $reports/start_pulse_before.rpt
global_route -start_incremental

# the change: start_pulse.D = start_event & ~other_rst_seen & ~other_request_seen
set start_d [register_pin {u_cdc_control.start_pulse$_SDFF_PP0_} D]
set rst_seen_n [[register_pin {u_cdc_reset.u_core_side.u_sync_other_rst.stage2$_DFF_P_} QN] getNet]
set request_seen_n [[register_pin {u_cdc_reset.u_core_side.u_sync_other_request.stage2$_DFF_P_} QN] getNet]
set start_event [$start_d getNet]

set gate_master [$db findMaster AND3x1_ASAP7_75t_R]
set gate [odb::dbInst_create $block $gate_master eco_start_reset_gate]
set gated_start [odb::dbNet_create $block eco_start_pulse_d]
$gated_start setSigType SIGNAL
$start_d disconnect
$start_d connect $gated_start
[$gate findITerm A] connect $start_event
[$gate findITerm B] connect $rst_seen_n
[$gate findITerm C] connect $request_seen_n
[$gate findITerm Y] connect $gated_start
puts "eco: [$gate getName] ([$gate_master getName]) on [$start_event getName], [$rst_seen_n getName], [$request_seen_n getName]"

# nearest run of filler sites to the register that the gate drives
set dbu [$block getDbUnitsPerMicron]
set target [[$start_d getInst] getBBox]
set target_x [$target xMin]
set target_y [$target yMin]
set gate_width [$gate_master getWidth]
set search [expr {round(30 * $dbu)}]
set fillers {}
set blocked {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $target_x - $search || [$box xMin] > $target_x + $search ||
        [$box yMax] < $target_y - $search || [$box yMin] > $target_y + $search || $inst eq $gate} {
        continue
    }
    set entry [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] >= 0} {
        lappend fillers $entry
    } else {
        lappend blocked $entry
    }
}

set best {}
foreach row [$block getRows] {
    set origin [$row getOrigin]
    set row_y [lindex $origin 1]
    if {abs($row_y - $target_y) > $search} {
        continue
    }
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_top [$row_box yMax]
    set spans {}
    foreach entry $blocked {
        lassign $entry inst x0 y0 x1 y1
        if {$y0 < $row_top && $y1 > $row_y} {
            lappend spans [list $x0 $x1]
        }
    }
    set spans [lsort -integer -index 0 $spans]
    set free_start [expr {max([$row_box xMin], $target_x - $search)}]
    lappend spans [list [expr {min([$row_box xMax], $target_x + $search)}] 0]
    foreach span $spans {
        lassign $span x0 x1
        if {$x0 - $free_start >= $gate_width} {
            set x [expr {min(max($target_x, $free_start), $x0 - $gate_width)}]
            set x [expr {[lindex $origin 0] + (($x - [lindex $origin 0]) / $site_width) * $site_width}]
            if {$x < $free_start} {
                incr x $site_width
            }
            if {$x + $gate_width <= $x0} {
                set cost [expr {abs($x - $target_x) + abs($row_y - $target_y)}]
                if {$best eq {} || $cost < [lindex $best 0]} {
                    set best [list $cost $x $row_y [$row getOrient] $row_top]
                }
            }
        }
        set free_start [expr {max($free_start, $x1)}]
    }
}
if {$best eq {}} {
    error "eco: no free sites within 30 um of the start pulse register"
}
lassign $best cost gate_x gate_y gate_orient row_top

# fillers under the gate go; the gap that is left is filled again below
set removed 0
foreach entry $fillers {
    lassign $entry inst x0 y0 x1 y1
    if {$y0 < $row_top && $y1 > $gate_y && $x0 < $gate_x + $gate_width && $x1 > $gate_x} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
$gate setOrient $gate_orient
$gate setLocation $gate_x $gate_y
$gate setPlacementStatus FIRM
puts [format "eco: gate at (%.3f, %.3f) um, %.2f um from the register, %d fillers taken out" \
    [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}] [expr {double($cost) / $dbu}] $removed]
filler_placement $filler_cells
global_connect
check_placement

# the touched nets lose their wires and are routed again
set touched [list $start_event $rst_seen_n $request_seen_n $gated_start]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $reports/drc.rpt -verbose 1
set report [open $reports/drc.rpt r]
puts "eco: [regexp -all -line {^\s*violation type} [read $report]] router violations"
close $report
puts "eco: [check_antennas] antenna violations"
puts "eco: nets routed again: [join [lmap net $touched {$net getName}] {, }]"

write_db $eco_dir/eco.odb
write_def $eco_dir/$top.def
write_verilog -remove_cells [list $tap_master {*}$filler_cells] $eco_dir/$top.v

# setup and hold on extracted parasitics
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/$top.spef
read_spef $eco_dir/$top.spef
eco_slack "release 1.1"
report_checks -path_delay max -scenes slow -through [get_pins {u_cdc_control.start_pulse$_SDFF_PP0_/D}] \
    -digits 1 > $reports/start_pulse_setup.rpt
report_checks -path_delay min -scenes fast -through [get_pins {u_cdc_control.start_pulse$_SDFF_PP0_/D}] \
    -digits 1 > $reports/start_pulse_hold.rpt
report_worst_slack -max -digits 1 > $reports/setup.rpt
report_tns -digits 1 >> $reports/setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $reports/setup.rpt
report_worst_slack -min -digits 1 > $reports/hold.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $reports/hold.rpt
report_design_area > $reports/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
puts "eco: [exec cat $reports/area.rpt]"
