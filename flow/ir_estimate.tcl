source flow/settings.tcl

set stage $::env(IR_STAGE)
set out_dir $::env(IR_OUT)
file mkdir $out_dir
read_stage_corners $stage typical
read_sdc $netlist_sdc
source $tech_dir/setRC.tcl
# cells at the default activity, macros at the specification's figures
set_power_activity -global -activity 0.1

# The RC table gives kilohm per um at the minimum width and kilohm per cut; the solver takes
# ohm per square and ohm per cut.
set tech [ord::get_db_tech]
set rc [open $tech_dir/setRC.tcl]
set layers 0
foreach line [split [read $rc] "\n"] {
    if {[regexp {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $line -> kind name kohm]} {
        set layer [$tech findLayer $name]
        if {$kind eq "layer"} {
            $layer setResistance [expr {$kohm * 1000.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
        } else {
            $layer setResistance [expr {$kohm * 1000.0}]
        }
        incr layers
    }
}
close $rc
if {$layers < 13} {
    error "ir_estimate: $layers layer resistances read from the RC table"
}

set macro_power {fakeram_256x128 0.0060 fakeram_256x64 0.0052 fakeram7_128x64 0.0048}
set block [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
        incr macros
    }
}
if {$macros != 20} {
    error "ir_estimate: $macros macros found, 20 expected"
}

# a source every 2 um along each M7 strap, as the parent feeds the block
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set supply 0.70
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set sources [open $out_dir/$net_name.sources w]
    set count 0
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M7"} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
                for {set y [expr {[$box yMin] / double($dbu) + 1.0}]} {$y < [$box yMax] / double($dbu)} {set y [expr {$y + 2.0}]} {
                    puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $volts]
                    incr count
                }
            }
        }
    }
    close $sources
    if {$count == 0} {
        error "ir_estimate: no M7 pin on $net_name"
    }
    set_pdnsim_net_voltage -net $net_name -voltage $supply
    analyze_power_grid -net $net_name -corner typical -vsrc $out_dir/$net_name.sources \
        -voltage_file $out_dir/$net_name.voltage.csv -enable_em -em_outfile $out_dir/$net_name.current.csv
}
