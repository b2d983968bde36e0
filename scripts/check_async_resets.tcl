# Lists every flip-flop whose asynchronous set or clear is driven by logic, in a placed
# or routed DEF (CHECK_DEF). Only the stages of the two reset synchronizers may have one:
# a crossing flop cleared asynchronously while the other domain runs would change inside
# that domain's setup window. Exits 1 on any other.

source flow/settings.tcl
set layout $::env(CHECK_DEF)
set allowed {u_core_reset_sync.stage* u_apb_reset_sync.stage*}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout

set block [ord::get_db_block]
set failures 0
set live 0

proc tied {net} {
    if {$net eq "NULL"} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match "DFFASR*" [$master getName]]} {
        continue
    }
    foreach pin {SETN RESETN} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [tied [$iterm getNet]]} {
            continue
        }
        incr live
        set name [$inst getName]
        set ok 0
        foreach pattern $allowed {
            if {[string match $pattern $name]} {
                set ok 1
            }
        }
        if {$ok} {
            puts "pass  $name/$pin on [[$iterm getNet] getName]"
        } else {
            puts "FAIL  $name/$pin on [[$iterm getNet] getName] is not a reset synchronizer stage"
            incr failures
        }
    }
}

if {$live == 0} {
    puts "FAIL  no asynchronous clear found at all: the reset synchronizers are missing"
    incr failures
}
puts "check_async_resets: $live live asynchronous pins, $failures failures"
if {$failures > 0} {
    exit 1
}
