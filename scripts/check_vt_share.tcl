# Share of each threshold flavour among the logic cells of a DEF (VT_DEF), held to the
# specification's SLVT limit. Fill, tap and decap cells carry no logic and are not counted.
# Exits 1 above the limit or when the DEF holds no logic cell.

set slvt_limit_pct 35.0

set def [open $::env(VT_DEF) r]
set counts [dict create L 0 R 0 SL 0]
set in_components 0
set unknown 0
while {[gets $def line] >= 0} {
    if {!$in_components} {
        if {[string match "COMPONENTS *" $line]} {
            set in_components 1
        }
        continue
    }
    if {[string match "END COMPONENTS*" $line]} {
        break
    }
    if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
        continue
    }
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    } elseif {![string match fakeram* $master]} {
        incr unknown
        puts "FAIL  cell master $master has no threshold flavour"
    }
}
close $def

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
    puts "check_vt_share: FAIL, no logic cell in $::env(VT_DEF)"
    exit 1
}
foreach flavour {L R SL} {
    puts [format "%-4s %7d  %5.1f%%" $flavour [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
set slvt_pct [expr {100.0 * [dict get $counts SL] / $total}]
if {$slvt_pct > $slvt_limit_pct || $unknown > 0} {
    puts [format "check_vt_share: FAIL, SLVT %.1f%% of %d logic cells (at most %.0f%%)" $slvt_pct $total $slvt_limit_pct]
    exit 1
}
puts [format "check_vt_share: pass, SLVT %.1f%% of %d logic cells (at most %.0f%%)" $slvt_pct $total $slvt_limit_pct]
