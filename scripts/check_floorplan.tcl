# Holds a floorplanned or placed DEF (CHECK_DEF) and the flow's settings to the floorplan
# and scan targets. Exits 1 on any miss.

source flow/settings.tcl
set layout $::env(CHECK_DEF)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    puts "FAIL  $text"
    incr ::failures
}

proc pass {text} {
    puts "pass  $text"
}

proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $text
    } else {
        fail $text
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set die_now [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_now [list [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]]
set outline_held 1
foreach now [concat $die_now $core_now] fixed [concat $die_box $core_box] {
    if {abs($now - $fixed) > 0.0005} {
        set outline_held 0
    }
}
check {$outline_held} [format "die {%s} and core {%s} um as fixed at RTL freeze (settings: die {%s}, core {%s})" \
    [join [lmap value $die_now {format %.3f $value}]] [join [lmap value $core_now {format %.3f $value}]] $die_box $core_box]
set ratio [expr {$die_width / $die_height}]
check {abs($ratio - $aspect_ratio) <= 0.01 * $aspect_ratio} \
    [format "outline %.2f x %.2f um, %.3f:1 with the long side east-west (target %.1f:1)" $die_width $die_height $ratio $aspect_ratio]

# utilization: cells, taps and macros over the core
set used 0.0
set placed_cells 0
set std_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # fill of a routed design takes no area
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        incr std_cells
        if {[$inst isPlaced]} {
            incr placed_cells
        }
    }
}
set utilization [expr {$used / ($core_width * $core_height)}]
set placed [expr {$placed_cells > 0 && $placed_cells == $std_cells}]
if {$placed} {
    check {$utilization <= $core_utilization + 0.12} \
        [format "placed utilization %.1f%% (starting %.0f%%, at most 12 points of growth)" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
} else {
    check {$utilization <= $core_utilization + 0.02} \
        [format "starting utilization %.2f%% (outline sized for %.0f%%, at most 2 points over)" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}

# macros: count, orientation, grid and halos on pin edges only
set grid [$tech getManufacturingGrid]

# Halos are read from the DEF text: the database keeps a halo as a box, which loses
# which side each width belongs to.
set halos {}
set channel [open $layout r]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*-\s+(\S+)\s+\S+.*\+\s*HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)} $line -> name left bottom right top]} {
        dict set halos $name [list $left $bottom $right $top]
    }
}
close $channel
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
check {[llength $macros] == 20} "[llength $macros] macros (20 expected)"
set bad_orient {}
set off_grid {}
set bad_halo {}
foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {
        lappend bad_orient "[$inst getName] $orient"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend off_grid [$inst getName]
    }
    # pins lie on the macro's west edge, which MY and R180 turn east
    set name [$inst getName]
    if {![dict exists $halos $name]} {
        lappend bad_halo "$name none"
        continue
    }
    set pins_east [expr {$orient in {MY R180}}]
    lassign [dict get $halos $name] west south east north
    if {$south || $north || ($pins_east && ($west || !$east)) || (!$pins_east && ($east || !$west))} {
        lappend bad_halo "$name $orient halo [dict get $halos $name]"
    }
}
check {[llength $bad_orient] == 0} "macro orientations R0, MY, MX or R180 [lrange $bad_orient 0 3]"
check {[llength $off_grid] == 0} "macros on the manufacturing grid [lrange $off_grid 0 3]"
check {[llength $bad_halo] == 0} "halos on pin edges only [lrange $bad_halo 0 3]"

# bank row: twelve 256x128 banks in one row, facing pairs, backs abutting
set banks {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend banks [list $inst [[$inst getBBox] xMin]]
    }
}
set banks [lsort -integer -index 1 $banks]
set row_ok [expr {[llength $banks] == 12}]
set row_notes {}
set row_y [[[lindex $banks 0 0] getBBox] yMin]
for {set index 0} {$row_ok && $index < 12} {incr index} {
    set inst [lindex $banks $index 0]
    set box [$inst getBBox]
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    if {[$box yMin] != $row_y || [$inst getOrient] ne $expected} {
        set row_ok 0
        lappend row_notes "[$inst getName] [$inst getOrient]"
    }
    if {$index > 0} {
        set gap [um [expr {[$box xMin] - [[[lindex $banks [expr {$index - 1}] 0] getBBox] xMax]}]]
        if {($index % 2 && ($gap < 4.0 || $gap > 8.0)) || (!($index % 2) && $gap != 0)} {
            set row_ok 0
            lappend row_notes "gap [format %.3f $gap] um before [$inst getName]"
        }
    }
}
check {$row_ok} "bank row of six facing pairs (MY, channel, R0), backs abutting $row_notes"
set row_box [list [[[lindex $banks 0 0] getBBox] xMin] $row_y [[[lindex $banks end 0] getBBox] xMax] \
    [[[lindex $banks 0 0] getBBox] yMax]]
lassign $row_box row_x0 row_y0 row_x1 row_y1
set west_free [um [expr {$row_x0 - $core_x0}]]
set east_free [um [expr {$core_x1 - $row_x1}]]
check {$west_free >= 18.0 && $east_free >= 18.0} \
    [format "free at the ends of the bank row: %.1f um west, %.1f um east (at least 18)" $west_free $east_free]
set centre_offset [um [expr {($row_y0 + $row_y1) / 2 - ($core_y0 + $core_y1) / 2}]]
check {abs($centre_offset) <= 1.0} [format "bank row across the middle (%.2f um off centre)" $centre_offset]
foreach role {accumulator page_buffer} {
    set indexes {}
    foreach entry $banks {
        if {[string match *u_$role* [[lindex $entry 0] getName]]} {
            lappend indexes [lsearch -exact $banks $entry]
        }
    }
    set expected [expr {$role eq "accumulator" ? {0 1 2 3} : {4 5 6 7 8 9 10 11}}]
    check {$indexes eq $expected} "${role} banks at row places $expected"
}

# other macros: bitmaps on the south edge west of centre, queue and descriptors in the north-east
set bitmaps 0
set north_east 0
set north_west_macros {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[string match *u_bitmap* $name]} {
        if {[$box yMin] == $core_y0 && [$box xMax] < ($core_x0 + $core_x1) / 2} {
            incr bitmaps
        }
    } elseif {[string match *u_queue* $name] || [string match *u_descriptors* $name]} {
        if {[$box yMax] == $core_y1 && [$box xMin] > ($core_x0 + $core_x1) / 2} {
            incr north_east
        }
    }
    if {[$box xMin] < $core_x0 + ($core_x1 - $core_x0) / 3 && [$box yMax] > $row_y1} {
        lappend north_west_macros $name
    }
}
check {$bitmaps == 4} "$bitmaps of 4 bitmap macros on the south edge, west of centre"
check {$north_east == 4} "$north_east of 4 queue and descriptor macros on the north edge, east of centre"
check {[llength $north_west_macros] == 0} "north-west corner free of macros $north_west_macros"

# placed cells keep out of blockages and of macro halos
if {$placed} {
    set keep_outs {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[dict exists $halos $name]} {
            lassign [dict get $halos $name] left bottom right top
            lappend keep_outs [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
                [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
        }
    }
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach area $keep_outs {
            lassign $area x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend intruders [$inst getName]
                break
            }
        }
    }
    check {[llength $intruders] == 0} "no cell in a blockage or a macro halo ([llength $intruders]) [lrange $intruders 0 3]"
}

# pins by edge
proc pin_centre {bterm} {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return ""
}
proc pin_edge {bterm} {
    set centre [pin_centre $bterm]
    if {$centre eq ""} {
        return none
    }
    lassign $centre x y
    set die [$::block getDieArea]
    set distances [list [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
        [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]
    return [lindex [lsort -integer -index 1 $distances] 0 0]
}
set edges {in_* west rd_* west out_* east pg_* east map_* north snp_* north apb_* south irq south
           core_clk south core_rst_n south apb_clk south apb_rst_n south scan_* south}
set misplaced {}
set rd_top ""
set in_bottom ""
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    set wanted ""
    foreach {pattern side} $edges {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted eq ""} {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend misplaced "$name (no edge given)"
        }
        continue
    }
    if {$edge ne $wanted} {
        lappend misplaced "$name $edge"
    }
    set y [lindex [pin_centre $bterm] 1]
    if {[string match rd_* $name] && ($rd_top eq "" || $y > $rd_top)} {
        set rd_top $y
    }
    if {[string match in_* $name] && ($in_bottom eq "" || $y < $in_bottom)} {
        set in_bottom $y
    }
}
check {[llength $misplaced] == 0} "pins on their edges ([llength $misplaced] misplaced) [lrange $misplaced 0 5]"
check {$rd_top ne "" && $in_bottom ne "" && $rd_top < $in_bottom} "rd_ pins south of the in_ pins on the west edge"
set clock_x [lindex [pin_centre [$block findBTerm core_clk]] 0]
set clock_offset [expr {abs($clock_x - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
check {$clock_offset <= 0.05} [format "core_clk at the middle of the south edge (%.1f%% of the width off)" [expr {100 * $clock_offset}]]

# routing layers: nothing above M7 in the technology or the settings
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
check {[lindex $routing_layers end] eq "M7" && $max_routing_layer eq "M7"} \
    "routing layers $routing_layers, flow's top layer $max_routing_layer"

# scan chains, traced from each scan_in through the flops to its scan_out
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
# an AND gate whose other input is scan_mode, as at the end of each chain
proc test_mode_gate {inst} {
    if {![string match AND2* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_mode"} {
                    return 1
                }
            }
            set source [driver $net]
            if {$source eq "" || ![regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} {
                break
            }
            set net [[[$source getInst] findITerm A] getNet]
        }
    }
    return 0
}
# the scan input that a net reaches through buffers, inverters and the test mode gate
# (repair may have added either of the first two), or the port it drives
proc next_in_chain {net} {
    set queue [list $net]
    for {set depth 0} {$depth < 16 && [llength $queue]} {incr depth} {
        set next {}
        foreach current $queue {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
            foreach iterm [loads $current] {
                set master [[$iterm getInst] getMaster]
                if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop [$iterm getInst]]
                }
                if {[regexp {^(BUF|INV|HB)} [$master getName]] || [test_mode_gate [$iterm getInst]]} {
                    lappend next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set queue $next
    }
    return ""
}
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set source [driver $net]
        if {$source eq ""} {
            return ""
        }
        set cell [$source getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
proc first_stage {inst own} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
        set source [driver $net]
        if {$source eq ""} {
            return 0
        }
        set cell [$source getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            set other [clock_source $cell]
            return [expr {$other ne "" && $other ne $own}]
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return 0
        }
        set net [[$cell findITerm A] getNet]
    }
    return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$placed} {
    set chained 0
    set lengths {}
    set chain_notes {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set wanted_clock [expr {$chain < 15 ? "core_clk" : "apb_clk"}]
        set length 0
        set end ""
        set last ""
        set clocks {}
        while {$net ne "NULL"} {
            set step [next_in_chain $net]
            if {$step eq ""} {
                break
            }
            lassign $step kind item
            if {$kind eq "port"} {
                set end $item
                break
            }
            incr length
            set last $item
            set clock [clock_source $item]
            if {$clock ni $clocks} {
                lappend clocks $clock
            }
            set net [[$item findITerm QN] getNet]
            if {$length > 100000} {
                break
            }
        }
        lappend lengths $length
        incr chained $length
        if {$end ne "scan_out\[$chain\]"} {
            lappend chain_notes "chain $chain ends at '$end'"
        }
        if {$clocks ne [list $wanted_clock]} {
            lappend chain_notes "chain $chain clocks $clocks"
        }
        if {$last ne "" && [first_stage $last [lindex $clocks 0]]} {
            lappend chain_notes "chain $chain ends on synchronizer first stage [$last getName]"
        }
    }
    set core_lengths [lrange $lengths 0 14]
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    check {[llength $chain_notes] == 0} "16 chains from scan_in to scan_out, one clock each (0 to 14 core_clk, 15 apb_clk) $chain_notes"
    check {$spread <= 1} "core chains balanced: lengths $core_lengths"
    check {$chained == $scan_flops} "every scan flop on a chain ($chained of $scan_flops)"

    # scan enable reaches every scan flop, unchanged in polarity, through a buffer tree
    set enable_loads 0
    set inverted_loads 0
    set widest 0
    set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        set fanout [llength [loads $net]]
        set widest [expr {max($widest, $fanout)}]
        foreach iterm [loads $net] {
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SE"} {
                incr enable_loads
                if {$inversions % 2} {
                    incr inverted_loads
                }
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                set inverting [regexp {INV} $master]
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend queue [list [$output getNet] [expr {$inversions + $inverting}]]
                    }
                }
            }
        }
    }
    check {$enable_loads == $scan_flops && $inverted_loads == 0 && $widest <= 64} \
        "scan_en buffered as a tree: $enable_loads of $scan_flops enables ($inverted_loads inverted), widest net $widest loads"
} else {
    puts "note  not placed: chains are checked on the placed design"
}

if {$failures} {
    puts "check_floorplan: FAIL, $failures checks missed on $layout"
    exit 1
}
puts "check_floorplan: pass on $layout"
