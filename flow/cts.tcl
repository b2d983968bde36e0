source flow/settings.tcl

read_stage_corners place {slow fast}
read_sdc $netlist_sdc
source $tech_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
time_scan_inputs
flow_hook cts_start

# Port buffers, so that no port meets logic directly. They are kept from later repairs,
# which would otherwise take out those that cost time.
buffer_ports -inputs
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT"} {
        continue
    }
    foreach pin [[$term getNet] getITerms] {
        set inst [$pin getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}
detailed_placement

set clock_net [[$block findBTerm core_clk] getNet]

# SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked well away from the
# registers that feed them, so they are taken off and hung on an early tap afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
        error "cts: [$inst getName] is not clocked straight from core_clk"
    }
    lappend sram_clocks $pin
    $pin disconnect
}

set before_tree {}
foreach inst [$block getInsts] {
    dict set before_tree [$inst getName] 1
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# tree buffers that hang off core_clk through tree buffers alone, with no clock gate between
set tree_buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $before_tree [$inst getName]] && [[$inst getMaster] getName] in $clock_buffers} {
        dict set tree_buffers [$inst getName] $inst
    }
}
proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return NULL
}
set ungated {}
proc is_ungated {inst} {
    set name [$inst getName]
    if {[dict exists $::ungated $name]} {
        return [dict get $::ungated $name]
    }
    set result 0
    set net [[$inst findITerm A] getNet]
    if {$net eq $::clock_net} {
        set result 1
    } else {
        set driver [driver_of $net]
        if {$driver ne "NULL" && [dict exists $::tree_buffers [$driver getName]]} {
            set result [is_ungated $driver]
        }
    }
    dict set ::ungated $name $result
    return $result
}

# SRAMs on an early tap
# Each SRAM gets a buffer of its own beside its clock pin, fed from a nearby net of the ungated
# tree, so that its clock leads the registers' mean arrival at the slow corner by sram_clock_lead.
# The large clock pin then loads no tree net, and the SRAM inputs start with hold slack in hand.
# The tap is chosen on estimated delays, measured, and chosen once more.
estimate_parasitics -placement
set latencies {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    lappend latencies [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set sram_target [expr {$register_mean - $sram_clock_lead}]

# a tap point is a load pin of an ungated tree net, taken with the arrival there
set tap_points {}
dict for {name inst} $tree_buffers {
    if {![is_ungated $inst]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        lassign [$pin getAvgXY] found x y
        set load [$pin getInst]
        set arrival [get_property [get_pins [$load getName]/[[$pin getMTerm] getName]] arrival_max_rise]
        lappend tap_points [list $x $y $net $arrival]
    }
}

proc nearest_tap {x y target} {
    set best ""
    foreach tap $::tap_points {
        lassign $tap tap_x tap_y net arrival
        if {abs($arrival - $target) > $::sram_tap_window} {
            continue
        }
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net $arrival]
        }
    }
    if {$best eq ""} {
        error "cts: no ungated tree net within $::sram_tap_window ps of [format %.1f $target] ps"
    }
    return $best
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_buffers {}
set index 0
foreach pin $sram_clocks {
    set macro [$pin getInst]
    lassign [$pin getAvgXY] found x y
    lassign [nearest_tap $x $y [expr {$sram_target - $sram_buffer_delay}]] distance net arrival

    # the buffer stands just outside the pin edge, in the channel
    set box [$macro getBBox]
    set offset [expr {round(1.5 * $dbu)}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set buffer_x [expr {[$box xMin] - $offset - [$sram_buffer_master getWidth]}]
    } else {
        set buffer_x [expr {[$box xMax] + $offset}]
    }
    set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block sram_clock_$index]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    lappend sram_buffers [list $pin $buffer $arrival]
    incr index
}

# second choice of tap, by the delay measured from the first
estimate_parasitics -placement
foreach entry $sram_buffers {
    lassign $entry pin buffer tap_arrival
    set macro [$pin getInst]
    set error [expr {[get_property [get_pins [$macro getName]/clk] arrival_max_rise] - $sram_target}]
    lassign [$pin getAvgXY] found x y
    lassign [nearest_tap $x $y [expr {$tap_arrival - $error}]] distance net arrival
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    puts [format "cts: %s clk through %s from %s (%.1f ps at the tap), %.1f um away" [$macro getName] \
        [$buffer getName] [$net getName] $arrival [expr {$distance / double($dbu)}]]
}
estimate_parasitics -placement
foreach entry $sram_buffers {
    set macro [[lindex $entry 0] getInst]
    puts [format "cts: %s clock at %.1f ps, registers' mean %.1f ps (slow, late)" [$macro getName] \
        [get_property [get_pins [$macro getName]/clk] arrival_max_rise] $register_mean]
}
global_connect
detailed_placement
flow_hook cts_tree_end

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $netlist_sdc
time_scan_inputs
estimate_parasitics -placement

set reports $build_dir/cts
report_clock_skew -scenes slow -digits 1 > $reports/clock_tree.rpt
report_clock_skew -scenes fast -digits 1 >> $reports/clock_tree.rpt
report_clock_latency -scenes slow -digits 1 >> $reports/clock_tree.rpt
report_clock_latency -scenes fast -digits 1 >> $reports/clock_tree.rpt
report_worst_slack -max -digits 1 > $reports/before_repair.rpt
report_worst_slack -min -digits 1 >> $reports/before_repair.rpt
report_tns -digits 1 >> $reports/before_repair.rpt

# setup at the slow corner, then hold at the fast one with a margin for extraction
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
flow_hook cts_end

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/setup.rpt
report_tns -digits 1 >> $reports/setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $reports/setup.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/paths.rpt
report_worst_slack -min -digits 1 > $reports/hold.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $reports/hold.rpt
report_design_area > $reports/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

puts "cts: [exec cat $reports/area.rpt]"
puts "cts: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, total [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "cts: worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"

write_stage cts
