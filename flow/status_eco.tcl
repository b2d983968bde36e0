source flow/settings.tcl
source flow/routed_eco.tcl

# Functional ECO of release 3.1 on the routed database of release 3.0: STATUS shows one state
# of the run. The five status bits keep their synchronizers. New logic between the second
# stages and the register file hides the outcome bits while a start is pending or the core is
# seen in reset, and holds BUSY and DRAINING, in two new scan flops, until an outcome or a core
# reset is seen. Every functional load of a second stage moves to the new logic's output of the
# same polarity, so the register file's read, refusal and interrupt logic stays as routed.
read_stage_corners speed_eco {slow fast}
set ::clock_tree_built 1
read_sdc $netlist_sdc
time_scan_inputs
source $tech_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
set eco_dir $build_dir/status_eco
file mkdir $eco_dir
set block [ord::get_db_block]
set db [ord::get_db]
read_spef $build_dir/speed_eco/$top.spef
flow_hook status_eco_start

proc eco_slack {label} {
    puts [format "status_eco: %s, worst setup slack %s ps, worst hold slack %s ps" $label \
        [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]
}

proc register {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "status_eco: no register $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "status_eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "status_eco: net [$net getName] has no driver"
}

# a buffer or inverter whose loads, through more of them, include a scan input
proc reaches_scan_input {inst} {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        return 0
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI" || [reaches_scan_input [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

proc new_cell {master name pins} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    foreach {pin net} $pins {
        [$cell findITerm $pin] connect $net
    }
    lappend ::eco_cells $cell
    return $cell
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

eco_slack "release 3.0"
eco_snapshot $block
remove_fillers
global_route -start_incremental

# second stages of the status synchronizers; each QN carries the complement of its bit
set sync_prefix {u_cdc_status.u_sync_status.stage2}
set bits {scan_done 0 aborted 1 done 2 draining 3 busy 4}
foreach {bit index} $bits {
    set stage($bit) [register "$sync_prefix\[$index\]\$_DFF_P_"]
    set seen_n($bit) [pin_net $stage($bit) QN]
}

# The register file's busy term is (busy | start_busy); its complement is one AO32 gate on
# the busy bit, ~busy & ((~start_pending & ~acknowledge_hold) | apb_block), whose other
# inputs give start_busy.
set busy_gate ""
foreach iterm [$seen_n(busy) getITerms] {
    set inst [$iterm getInst]
    if {[string match AO32* [[$inst getMaster] getName]]} {
        set busy_gate $inst
    }
}
if {$busy_gate eq ""} {
    error "status_eco: the busy bit drives no AO32 gate"
}
foreach pin {A1 B1} {
    if {[pin_net $busy_gate $pin] ne $seen_n(busy)} {
        error "status_eco: [$busy_gate getName]/$pin is not the busy bit"
    }
}
set pending_n [pin_net $busy_gate A2]
set hold_n [pin_net $busy_gate A3]
set apb_block [pin_net $busy_gate B2]
set hold_register [register {u_cdc_control.start_acknowledge_hold$_DFF_P_}]
if {[[driver_of $hold_n] getInst] ne $hold_register} {
    error "status_eco: [$busy_gate getName]/A3 is not the acknowledge hold register"
}
if {![string match XOR2* [[[[driver_of $pending_n] getInst] getMaster] getName]]} {
    error "status_eco: [$busy_gate getName]/A2 is not the start toggle's comparison"
}
puts "status_eco: start_busy from [$busy_gate getName] inputs [$pending_n getName], [$hold_n getName], [$apb_block getName]"

# functional loads of each second stage, before any new cell joins them; scan inputs stay
foreach {bit index} $bits {
    set moved($bit) {}
    foreach iterm [$seen_n($bit) getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SI"} continue
        if {[reaches_scan_input [$iterm getInst]]} {
            error "status_eco: $bit drives [[$iterm getInst] getName] ($master), a buffer on a scan path"
        }
        lappend moved($bit) $iterm
    }
    if {[llength $moved($bit)] == 0} {
        error "status_eco: $bit has no functional load"
    }
}

# core seen in reset, from the apb side's synchronizers, in both polarities
set rst_seen_n [pin_net [register {u_cdc_reset.u_apb_side.u_sync_other_rst.stage2$_DFF_P_}] QN]
set request_seen_n [pin_net [register {u_cdc_reset.u_apb_side.u_sync_other_request.stage2$_DFF_P_}] QN]
set core_reset_n [new_net eco_status_core_reset_n]
new_cell AND2x2_ASAP7_75t_R eco_status_core_reset_gate [list A $rst_seen_n B $request_seen_n Y $core_reset_n]
set core_reset [new_net eco_status_core_reset]
new_cell NAND2x1_ASAP7_75t_R eco_status_core_reset_or [list A $rst_seen_n B $request_seen_n Y $core_reset]

# start_busy = ~((~start_pending & ~acknowledge_hold) | apb_block)
set start_busy [new_net eco_status_start_busy]
new_cell AOI21x1_ASAP7_75t_R eco_status_start_gate [list A1 $pending_n A2 $hold_n B $apb_block Y $start_busy]

# no outcome seen: (~done & ~aborted) | start_busy
set outcome_n [new_net eco_status_outcome_n]
new_cell AO21x1_ASAP7_75t_R eco_status_outcome_gate [list A1 $seen_n(done) A2 $seen_n(aborted) B $start_busy Y $outcome_n]

# the outcome bits and SCAN_DONE read 0 while a start is pending or the core is in reset
foreach bit {done aborted scan_done} {
    set shown_n($bit) [new_net eco_status_${bit}_n]
    new_cell OR3x1_ASAP7_75t_R eco_status_${bit}_gate [list A $seen_n($bit) B $start_busy C $core_reset Y $shown_n($bit)]
}

# BUSY and DRAINING hold from the first cycle they are seen until an outcome or a core reset;
# each hold register stores the bit as STATUS shows it
set clock_net [pin_net $stage(busy) CLK]
set scan_enable [pin_net $stage(busy) SE]
foreach {bit register_name} {busy u_regs.run_hold$_DFF_P_ draining u_regs.drain_hold$_DFF_P_} {
    set held_n($bit) [new_net eco_status_${bit}_held_n]
    set either($bit) [new_net eco_status_${bit}_either]
    set shown_n($bit) [new_net eco_status_${bit}_n]
    set shown($bit) [new_net eco_status_${bit}]
    new_cell NAND2x1_ASAP7_75t_R eco_status_${bit}_either_gate [list A $seen_n($bit) B $held_n($bit) Y $either($bit)]
    new_cell NAND3x1_ASAP7_75t_R eco_status_${bit}_gate [list A $either($bit) B $outcome_n C $core_reset_n Y $shown_n($bit)]
    new_cell INVx1_ASAP7_75t_R eco_status_${bit}_inverter [list A $shown_n($bit) Y $shown($bit)]
    set hold($bit) [new_cell SDFHx1_ASAP7_75t_R $register_name [list \
        D $shown($bit) CLK $clock_net SE $scan_enable QN $held_n($bit)]]
    odb::dbStringProperty_create $hold($bit) scan_clock apb_clk
}

# the register file reads the shown bits
foreach {bit index} $bits {
    foreach iterm $moved($bit) {
        $iterm disconnect
        $iterm connect $shown_n($bit)
    }
    puts "status_eco: $bit, [llength $moved($bit)] loads moved from [$seen_n($bit) getName] to [$shown_n($bit) getName]"
}

# The hold registers join the apb chain ahead of the busy bit's second stage, which they sit
# beside: its scan input feeds the first, and the second feeds it.
set chain_next $stage(busy)
set chain_in [pin_net $chain_next SI]
[$hold(busy) findITerm SI] connect $chain_in
[$hold(draining) findITerm SI] connect $held_n(busy)
[$chain_next findITerm SI] disconnect
[$chain_next findITerm SI] connect $held_n(draining)
puts "status_eco: [$hold(busy) getName] and [$hold(draining) getName] on the apb chain ahead of [$chain_next getName]"

# scan chain list with the hold registers in shift order
set chains_in [open $build_dir/place/scan_chains.txt r]
set chains_out [open $eco_dir/scan_chains.txt w]
set inserted 0
foreach line [split [string trimright [read $chains_in] "\n"] "\n"] {
    # names keep their escapes, so the line is split on spaces, not read as a list
    set fields [split $line " "]
    set names [lrange $fields 2 end]
    set at [lsearch -exact $names [$chain_next getName]]
    if {$at >= 0} {
        set names [linsert $names $at [$hold(busy) getName] [$hold(draining) getName]]
        incr inserted
    }
    puts $chains_out "[lindex $fields 0] [llength $names] [join $names { }]"
}
close $chains_in
close $chains_out
if {$inserted != 1} {
    error "status_eco: [$chain_next getName] found on $inserted chains"
}

# new cells start on the busy bit's second stage; legalization finds their sites
lassign [$stage(busy) getLocation] target_x target_y
foreach cell $::eco_cells {
    $cell setLocation $target_x $target_y
    $cell setPlacementStatus PLACED
}
puts "status_eco: [llength $::eco_cells] cells added"
eco_legalize $block status_eco
foreach cell $::eco_cells {
    lassign [$cell getLocation] x y
    puts [format "status_eco: %s at (%.3f, %.3f) um" [$cell getName] [expr {double($x) / [$block getDbUnitsPerMicron]}] \
        [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}
eco_reroute $block status_eco $eco_dir/drc.rpt

write_db $eco_dir/status_eco.odb
write_def $eco_dir/$top.def
write_verilog -remove_cells [list $tap_master {*}$filler_cells] $eco_dir/$top.v

# setup and hold on its own extraction; each mode and corner is timed again in a session of its own
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/$top.spef
read_spef $eco_dir/$top.spef
eco_slack "release 3.1"
file delete $eco_dir/hold_registers.rpt
foreach {register_name} [list [$hold(busy) getName] [$hold(draining) getName]] {
    report_checks -path_delay max -scenes slow -to [get_pins "[string map {\[ \\\[ \] \\\]} $register_name]/D"] -digits 1 >> $eco_dir/hold_registers.rpt
    report_checks -path_delay min -scenes fast -to [get_pins "[string map {\[ \\\[ \] \\\]} $register_name]/D"] -digits 1 >> $eco_dir/hold_registers.rpt
}
report_design_area > $eco_dir/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/electrical.rpt
puts "status_eco: [exec cat $eco_dir/area.rpt]"
