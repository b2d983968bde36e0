source flow/settings.tcl

read_stage pdn
flow_hook scan_start

set block [ord::get_db_block]
set db [ord::get_db]

# The clock port behind a clock pin, through the clock gates. Nothing else lies on
# the clock nets before the tree is built.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set gate [$driver getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            return ""
        }
        set net [[$gate findITerm CLK] getNet]
    }
    return ""
}

# the register that loads a data pin, through at most two buffers or inverters
proc source_register {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            return $inst
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# every rising-edge D flop without a reset pin has a scan twin of the same drive and flavour
set swapped 0
set kept {}
foreach inst [lsort [$block getInsts]] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
            lappend kept "[$inst getName] ($master_name)"
        }
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni {core_clk apb_clk}} {
        error "scan_swap: [$inst getName] has no clock from core_clk or apb_clk"
    }
    # the scan flop has two more pins, so it replaces the flop under the same name
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] ${name}__scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbStringProperty_create $scan_flop scan_clock $clock
    incr swapped
}

# A flop that loads a register of the other clock is a synchronizer's first stage; the
# stitch must not end a chain on one.
set first_stages 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [source_register [$inst findITerm D]]
    if {$source eq ""} {
        continue
    }
    set own [[odb::dbStringProperty_find $inst scan_clock] getValue]
    set other [clock_port [$source findITerm CLK]]
    if {$other ne "" && $other ne $own} {
        odb::dbStringProperty_create $inst scan_sync_first 1
        incr first_stages
    }
}

puts "scan_swap: $swapped flops swapped to scan flops, $first_stages synchronizer first stages"
puts "scan_swap: [llength $kept] registers stay off the chains"
foreach line $kept {
    puts "  $line"
}

flow_hook scan_end
write_stage scan
