# Track share of the power grid on M4 to M7, over the bank row and elsewhere in the core.
# A strap blocks every track whose centre lies closer than half its width plus the 72 nm
# wide-metal spacing plus half a minimum wire to its centre; shares are weighted by length.
# Reads the DEF in GRID_DEF with the LEFs of the flow's technology; exits 1 above the limit.

set tech_dir $::env(TECH_DIR)
set layout $::env(GRID_DEF)
set limit 0.20
set wide_spacing 0.072
set bank_master fakeram_256x128

read_lef $tech_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $tech_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
    read_lef $tech_dir/lef/$macro.lef
}
read_def $layout

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# the bank row: the box around every 256x128 bank
set row_box {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} {
        continue
    }
    set box [$inst getBBox]
    if {$row_box eq ""} {
        set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign $row_box x1 y1 x2 y2
        set row_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
            [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
}
if {$row_box eq ""} {
    puts "grid_share: no $bank_master in $layout"
    exit 1
}

proc merged_length {intervals} {
    set total 0
    set end ""
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {$end eq "" || $low > $end} {
            set total [expr {$total + $high - $low}]
            set end $high
        } elseif {$high > $end} {
            set total [expr {$total + $high - $end}]
            set end $high
        }
    }
    return $total
}

# blocked and available track length of one layer inside a box
proc layer_share {layer box straps} {
    lassign $box x1 y1 x2 y2
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set reach [expr {$::wide_spacing * $::dbu + [$layer getWidth] / 2.0}]
    set blocked 0
    set available 0
    foreach track $positions {
        if {$horizontal} {
            if {$track < $y1 || $track > $y2} { continue }
            set low $x1
            set high $x2
        } else {
            if {$track < $x1 || $track > $x2} { continue }
            set low $y1
            set high $y2
        }
        set available [expr {$available + $high - $low}]
        set pieces {}
        foreach strap $straps {
            lassign $strap sx1 sy1 sx2 sy2
            if {$horizontal} {
                set centre [expr {($sy1 + $sy2) / 2.0}]
                set half [expr {($sy2 - $sy1) / 2.0}]
                set along_low $sx1
                set along_high $sx2
            } else {
                set centre [expr {($sx1 + $sx2) / 2.0}]
                set half [expr {($sx2 - $sx1) / 2.0}]
                set along_low $sy1
                set along_high $sy2
            }
            if {abs($track - $centre) >= $half + $reach} { continue }
            set piece_low [expr {max($low, $along_low)}]
            set piece_high [expr {min($high, $along_high)}]
            if {$piece_high > $piece_low} {
                lappend pieces [list $piece_low $piece_high]
            }
        }
        set blocked [expr {$blocked + [merged_length $pieces]}]
    }
    return [list $blocked $available]
}

set failures 0
puts [format "%-6s %-10s %8s" layer region share]
foreach name {M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lassign [layer_share $layer $core_box $straps] core_blocked core_available
    lassign [layer_share $layer $row_box $straps] row_blocked row_available
    set shares [dict create \
        bank_row [expr {double($row_blocked) / $row_available}] \
        elsewhere [expr {double($core_blocked - $row_blocked) / ($core_available - $row_available)}] \
        core [expr {double($core_blocked) / $core_available}]]
    dict for {region share} $shares {
        set verdict ""
        if {$share > $limit} {
            set verdict "  over [expr {round($limit * 100)}]%"
            incr failures
        }
        puts [format "%-6s %-10s %7.1f%%%s" $name $region [expr {100 * $share}] $verdict]
    }
}

if {$failures} {
    puts "grid_share: FAIL, $failures shares over the limit"
    exit 1
}
puts "grid_share: pass"
