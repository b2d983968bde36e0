# Skew and insertion delay of each clock at one corner (CLOCK_CORNER: slow, typical or fast),
# from a DEF with a built tree (CLOCK_DEF) and its SPEF if given (CLOCK_SPEF). Latency at a
# register is taken midway between its early and late arrival, as sign-off takes it.
# Exits 1 if a port register lies further from the mean than the specification allows,
# or, at the typical corner, a register clock pin is slower than 60 ps.

source flow/settings.tcl
set layout $::env(CLOCK_DEF)
set corner $::env(CLOCK_CORNER)
set process [dict get $corner_process $corner]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout
foreach lib [corner_libraries $process] {
    read_liberty $lib
}
set ::clock_tree_built 1
# the functional constraints with the release's period, as the flow read them
read_sdc $::env(CLOCK_SDC)
source $tech_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

set failures 0
set port_share 0.05
set port_least 30.0
set typical_slew_limit 60.0

proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# registers on port paths, by instance: traced through the logic from every data port
set block [ord::get_db_block]
proc is_clocked {inst} {
    foreach pin [$inst getITerms] {
        if {[string equal -nocase [[$pin getMTerm] getName] clk]} {
            return 1
        }
    }
    return 0
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_registers {}
set seen {}
set forward {}
set backward {}
foreach term [$block getBTerms] {
    if {[$term getName] in $clock_ports || [$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$term getIoType] eq "INPUT"} {
        lappend forward [$term getNet]
    } else {
        lappend backward [$term getNet]
    }
}
while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set name [$inst getName]
        if {[is_clocked $inst]} {
            dict set port_registers $name 1
        } elseif {![dict exists $seen $name]} {
            dict set seen $name 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend forward [$output getNet]
                }
            }
        }
    }
}
set seen {}
while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set name [$inst getName]
        if {[is_clocked $inst]} {
            dict set port_registers $name 1
        } elseif {![dict exists $seen $name]} {
            dict set seen $name 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend backward [$input getNet]
                }
            }
        }
    }
}

puts [format "%-10s %-8s %7s %9s %9s %9s %8s %9s %9s %10s" \
    clock corner sinks "min ps" "mean ps" "max ps" "skew ps" "macro ps" "slew ps" "port ps"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set registers {}
    set macros {}
    set slews {}
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
        set instance [[sta::sta_to_db_pin $pin] getInst]
        if {[[$instance getMaster] isBlock]} {
            lappend macros [latency $pin]
            continue
        }
        dict set registers [$instance getName] [latency $pin]
        lappend slews [get_property $pin slew_max]
    }
    if {![dict size $registers]} {
        puts "FAIL  $name reaches no register"
        incr failures
        continue
    }
    set values [dict values $registers]
    set average [mean $values]
    set lowest [tcl::mathfunc::min {*}$values]
    set highest [tcl::mathfunc::max {*}$values]
    set port_off 0.0
    set port_worst ""
    dict for {register value} $registers {
        if {[dict exists $port_registers $register] && abs($value - $average) > $port_off} {
            set port_off [expr {abs($value - $average)}]
            set port_worst $register
        }
    }
    set macro_text [expr {[llength $macros] ? [format %.1f [mean $macros]] : "-"}]
    set slew [tcl::mathfunc::max {*}$slews]
    puts [format "%-10s %-8s %7d %9.1f %9.1f %9.1f %8.1f %9s %9.1f %10.1f" \
        $name $corner [dict size $registers] $lowest $average $highest [expr {$highest - $lowest}] \
        $macro_text $slew $port_off]

    if {$highest - $lowest == 0.0} {
        puts "FAIL  $name has no propagated tree at $corner"
        incr failures
    }
    # the specification holds port registers to 30 ps, which is under 5% of either grade's period
    set port_bar [expr {min($port_share * $period, $port_least)}]
    if {$port_off > $port_bar} {
        puts [format "FAIL  %s port register %s lies %.1f ps from the mean at %s (limit %.1f ps)" \
            $name $port_worst $port_off $corner $port_bar]
        incr failures
    }
    if {$corner eq "typical" && $slew > $typical_slew_limit} {
        puts [format "FAIL  %s clock pin slew %.1f ps at typical (limit %.0f ps)" $name $slew $typical_slew_limit]
        incr failures
    }
}

# clock gates: arrival at their clock pin, ahead of the registers behind them
set gate_latencies {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gate_latencies [latency [get_pins [$inst getName]/CLK]]
    }
}
if {[llength $gate_latencies]} {
    puts [format "clock gates: %d, latency %.1f to %.1f ps" [llength $gate_latencies] \
        [tcl::mathfunc::min {*}$gate_latencies] [tcl::mathfunc::max {*}$gate_latencies]]
}

puts "clock_report: $corner, $failures failures"
exit [expr {$failures > 0}]
