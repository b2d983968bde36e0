# port registers at their pins
# Every data port is registered at the block edge, and its budget leaves little time
# inside the block, so each flop that loads from an input pin or drives an output pin
# is moved next to that pin after global placement. Detailed placement then legalizes
# them among their neighbours.

set port_register_depth 3.0
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round($port_register_depth * $dbu)}]
set moved 0

proc sequential {inst} {
    return [regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]]
}

# The flop behind a pin and the buffers or inverters between them (the scan flops have
# only QN, so an output flop drives its pin through an inverter, and placement may have
# buffered the pin's net already).
proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    return ""
}

proc single_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc cells_from_input {net depth} {
    set cells {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst isFixed]} {
            continue
        }
        if {[sequential $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend cells $inst
            }
        } elseif {$depth > 0 && [single_input $inst] ne ""} {
            set output [single_output $inst]
            if {$output ne "" && [$output getNet] ne "NULL"} {
                set behind [cells_from_input [$output getNet] [expr {$depth - 1}]]
                if {[llength $behind] > 0} {
                    lappend cells $inst {*}$behind
                }
            }
        }
    }
    return $cells
}

# A flop that also feeds logic inside the block stays where the placer put it.
proc cells_to_output {net depth} {
    if {[llength [$net getITerms]] != 1} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst isFixed]} {
            return {}
        }
        if {[sequential $inst]} {
            return [list $inst]
        }
        set input [single_input $inst]
        if {$depth > 0 && $input ne "" && [$input getNet] ne "NULL" && [llength [[$input getNet] getITerms]] == 2} {
            set behind [cells_to_output [$input getNet] [expr {$depth - 1}]]
            if {[llength $behind] > 0} {
                return [concat [list $inst] $behind]
            }
        }
    }
    return {}
}

# An input that loads several copies of its register is left to the placer, since the
# copies are there to sit near their own loads.
proc port_cells {net direction} {
    if {$direction eq "INPUT"} {
        set cells [lsort -unique [cells_from_input $net 3]]
        set flops 0
        foreach inst $cells {
            if {[sequential $inst]} {
                incr flops
            }
        }
        if {$flops != 1} {
            return {}
        }
        return $cells
    }
    return [lsort -unique [cells_to_output $net 3]]
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$bterm getName]
    if {[regexp {^(core_clk|apb_clk|core_rst_n|apb_rst_n|scan_)} $name]} {
        continue
    }
    set pin_box [$bterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $y))}]

    foreach inst [port_cells $net [$bterm getIoType]] {
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
        $inst setPlacementStatus PLACED
        incr moved
    }
}
puts "port registers moved to their pins: $moved"
