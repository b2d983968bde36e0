# Scan chains by location, run inside place.tcl after the first global placement.
# Chains 0 to 14 share the core_clk flops evenly, chain 15 takes the apb_clk flops.

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 15

proc property {inst name} {
    set found [odb::dbStringProperty_find $inst $name]
    if {$found eq "NULL"} {
        return ""
    }
    return [$found getValue]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [centre $inst] x y
    set entry [list $inst $x $y]
    switch [property $inst scan_clock] {
        core_clk { lappend core_flops $entry }
        apb_clk { lappend apb_flops $entry }
        default { error "scan_stitch: [$inst getName] has no scan clock" }
    }
}

# Each chain takes a vertical stripe of equal flop count. The scan pins are on the south
# edge, so a chain runs north through the west half of its stripe and back south through
# the east half.
proc order_stripe {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {([llength $by_x] + 1) / 2}]
    set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [concat $north $south]
}

set chains {}
set sorted [lsort -integer -index 1 $core_flops]
set count [llength $sorted]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [order_stripe [lrange $sorted $first $last]]
}
lappend chains [order_stripe $apb_flops]

# no chain ends on a synchronizer's first stage
set fixed {}
foreach flops $chains {
    set end [expr {[llength $flops] - 1}]
    set other $end
    while {$other >= 0 && [property [lindex $flops $other 0] scan_sync_first] ne ""} {
        incr other -1
    }
    if {$other < 0} {
        error "scan_stitch: a chain holds only synchronizer first stages"
    }
    if {$other != $end} {
        set last_entry [lindex $flops $end]
        lset flops $end [lindex $flops $other]
        lset flops $other $last_entry
    }
    lappend fixed $flops
}
set chains $fixed

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# chain list in shift order, read by the scan shift simulation
set chain_file [open $::env(BUILD_DIR)/place/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set names {}
    foreach entry [lindex $chains $chain] {
        lappend names [[lindex $entry 0] getName]
    }
    puts $chain_file "$chain [llength $names] [join $names { }]"
}
close $chain_file

# The RTL ties scan_out low; the tie cell goes, and a gate and a port buffer from the last flop
# drive the port. The gate passes the chain only in test mode, so that scan_out stays 0 in
# functional operation.
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set test_mode_net [port_net scan_mode]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    set previous [port_net "scan_in\[$chain\]"]
    foreach entry $flops {
        set inst [lindex $entry 0]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength $flops]_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }

    set out_net [port_net "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            if {![string match TIE* [[$tie getMaster] getName]]} {
                error "scan_stitch: scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
            }
            odb::dbInst_destroy $tie
        }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm Y] connect $gated_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $out_net
    lassign [lrange [lindex $flops end] 1 2] x y
    foreach inst [list $gate $buffer] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts "scan_stitch: chain $chain, [llength $flops] flops"
}
