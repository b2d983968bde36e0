proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "path_classes: $name is not set"
    }
    return $default
}

set layout [setting CLASS_DEF]
set parasitics [setting CLASS_SPEF]
set sdc_files [setting CLASS_SDC]
set table [setting CLASS_OUT]
set tech_dir [setting TECH_DIR build/tech]
set window [setting CLASS_WINDOW 30]
if {![string is double -strict $window]} {
    error "path_classes: CLASS_WINDOW is $window, not a slack in ps"
}
foreach file [concat $layout $parasitics $sdc_files] {
    if {![file readable $file]} {
        error "path_classes: cannot read $file"
    }
}

set_thread_count 4
suppress_message STA 1212

# technology and cells
read_lef $tech_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $tech_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [lsort [glob -nocomplain $tech_dir/lef/fakeram*.lef]] {
    read_lef $lef
}
read_def $layout
set block [ord::get_db_block]

# slow corner, all three flavours
foreach flavour {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $tech_dir/lib/NLDM/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "path_classes: expected one $family $flavour SS library in $tech_dir/lib/NLDM, found [llength $found]"
        }
        read_liberty [lindex $found 0]
    }
}

# masters in use, and the units that own cells directly
set masters {}
set owners {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE BLOCK}} {
        dict set masters [$master getName] [$master isBlock]
    }
    set parts [split [string map {\\ {}} [$inst getName]] .]
    if {[llength $parts] == 2} {
        dict set owners [lindex $parts 0] 1
    }
}

# The macros have a typical view only, which the slow corner reads as well.
dict for {name is_macro} $masters {
    if {$is_macro} {
        read_liberty $tech_dir/lib/NLDM/$name.lib
    }
}

set unmodelled [lsort [dict keys [dict filter $masters script {name is_macro} {
    expr {[llength [get_lib_cells -quiet */$name]] == 0}
}]]]
if {[llength $unmodelled]} {
    error "path_classes: no timing model for [join $unmodelled {, }]"
}

# The SPEF is read on both sides of the constraints. The port delays take their reference
# register from the routed clock tree, and port loads set later do not reach nets already reduced.
read_spef $parasitics
set ::clock_tree_built 1
foreach file $sdc_files {
    source $file
}
read_spef $parasitics
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

if {![llength [all_clocks]]} {
    error "path_classes: the constraints define no clock"
}
foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
        error "path_classes: clock [get_name $clock] is ideal"
    }
}

proc load_count {pin} {
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
        return 0
    }
    set loads 0
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        incr loads [[$pins next] is_load]
    }
    $pins finish
    return $loads
}

# Drivers without a load (unused full-adder carries) have no parasitics and are let through.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [[sta::top_instance] find_pin $name]
    }
    if {$pin in {"" NULL} || [load_count $pin] > 0} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    error "path_classes: [llength $unannotated] loaded drivers have no parasitics in $parasitics, the first [lindex $unannotated 0]"
}

# port budgets and setup uncertainty, from the constraints as the timer holds them
set budgets {}
set written [file tempfile sdc_copy]
close $written
write_sdc -no_timestamp $sdc_copy
set stream [open $sdc_copy]
set text [string map {"\\\n" " "} [read $stream]]
close $stream
file delete $sdc_copy
set uncertainties {}
foreach line [split $text \n] {
    if {[regexp {^set_clock_uncertainty -setup (\S+) (\S+)$} $line -> uncertainty clock]} {
        dict set uncertainties $clock $uncertainty
    }
    if {![regexp {^set_(input|output)_delay\s+(\S+)\s} $line -> direction delay]} {
        continue
    }
    if {[regexp {\s-min\s} $line] && ![regexp {\s-max\s} $line]} {
        continue
    }
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
        if {![dict exists $budgets $port] || $delay > [dict get $budgets $port]} {
            dict set budgets $port $delay
        }
    }
}

proc unit {pin} {
    if {[$pin is_top_level_port]} {
        return [regsub {\[\d+\]$} [get_full_name $pin] {}]
    }
    set parts [split [string map {\\ {}} [get_full_name [$pin instance]]] .]
    if {[llength $parts] == 1} {
        return top
    }
    if {[dict exists $::owners [lindex $parts 0]]} {
        return [lindex $parts 0]
    }
    return [join [lrange $parts 0 1] .]
}

proc on_macro {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    return [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
}

proc launch_clock_pin {pin} {
    set clock_pin ""
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "Reg Clk to Q"} {
            set clock_pin [$edge from_pin]
            set clock_edge [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    if {$clock_pin eq ""} {
        return {}
    }
    return [list $clock_pin $clock_edge]
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return -
    }
    return [get_name $clock]
}

proc ps {value} {
    format %.1f [expr {abs($value) < 0.05 ? 0.0 : $value}]
}

# worst path to each endpoint below the window
# Hold repair names its buffers hold*, and their delay is summed apart on each path.
set ends [sta::find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $window]

# Path ends are read in full before any arrival is asked for, because a query on the timing
# graph can free them. An endpoint can head a path in more than one group (a max_delay and a
# clock check), and only its worst is kept.
set paths {}
foreach path_end $ends {
    set slack [get_property $path_end slack]
    set end_pin [get_property $path_end endpoint]
    set endpoint [get_full_name $end_pin]
    if {[dict exists $paths $endpoint] && [dict get $paths $endpoint slack] <= $slack} {
        continue
    }

    set depth 0
    set wire 0.0
    set hold 0.0
    set fanout 0
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous eq ""} {
            set first_arrival $arrival
        } elseif {![$pin is_top_level_port] && ![$previous is_top_level_port]
                  && [$pin instance] eq [$previous instance]} {
            incr depth
            if {[string match hold* [get_name [$pin instance]]]} {
                set hold [expr {$hold + $arrival - $previous_arrival}]
            }
        } else {
            set wire [expr {$wire + $arrival - $previous_arrival}]
        }
        if {[$pin is_driver]} {
            set fanout [expr {max($fanout, [load_count $pin])}]
        }
        set previous $pin
        set previous_arrival $arrival
    }

    dict set paths $endpoint [dict create slack $slack start [get_property $path_end startpoint] end $end_pin \
        depth $depth wire $wire hold $hold fanout $fanout first $first_arrival last $arrival \
        checked [sta::time_sta_ui [$path_end data_arrival_time]] \
        required [sta::time_sta_ui [$path_end data_required_time]] \
        margin [sta::time_sta_ui [$path_end margin]] \
        capture [sta::time_sta_ui [$path_end target_clk_delay]] \
        launch_clock [clock_name [get_property $path_end startpoint_clock]] \
        capture_clock [clock_name [get_property $path_end endpoint_clock]] \
        check [expr {[$path_end is_path_delay] ? "max_delay" : [$path_end check_role]}]]
}

set rows {}
dict for {endpoint path} $paths {
    dict with path {}

    # A max_delay that ignores clock latency checks the arrival less the launching latency against
    # a bound without the capturing one, so both latencies count as zero there.
    set ignored [expr {$last - $checked > 0.05}]
    set budget -
    set clock_to_q -
    if {[$start is_top_level_port]} {
        set port in
        set external 0.0
        if {[dict exists $budgets [get_full_name $start]]} {
            set external [dict get $budgets [get_full_name $start]]
            set budget [ps $external]
        }
        set launch [expr {$first - $external}]
        set data [expr {$last - $first}]
    } else {
        set port -
        set launch 0.0
        set clock [launch_clock_pin $start]
        if {[llength $clock]} {
            lassign $clock clock_pin clock_edge
            set launch [get_property $clock_pin arrival_max_$clock_edge]
        }
        set clock_to_q [ps [expr {$first - $launch}]]
        set data [expr {$last - $launch}]
    }
    if {$ignored} {
        set launch 0.0
        set capture 0.0
    }

    # Reconvergence credit, from the required time of a single-cycle check within one clock.
    set crpr -
    if {!$ignored && $launch_clock eq $capture_clock && $launch_clock ne "-"} {
        set period [sta::time_sta_ui [[get_clocks $capture_clock] period]]
        set uncertainty 0.0
        if {[dict exists $uncertainties $capture_clock]} {
            set uncertainty [dict get $uncertainties $capture_clock]
        }
        set crpr [ps [expr {$required - ($period + $capture - $uncertainty - $margin)}]]
    }
    if {[$end is_top_level_port]} {
        set port [expr {$port eq "in" ? "through" : "out"}]
        if {[dict exists $budgets $endpoint]} {
            set budget [ps [dict get $budgets $endpoint]]
        }
    }

    set macro [lindex {- start end both} [expr {[on_macro $start] + 2 * [on_macro $end]}]]
    lappend rows [list $endpoint [get_full_name $start] $slack $depth [ps $data] [ps $wire] [ps $hold] \
        $macro $port $budget [ps $launch] [ps $capture] $crpr [unit $start] [unit $end] \
        $launch_clock $capture_clock $check $clock_to_q $fanout]
}

set stream [open $table w]
puts $stream "# generated by scripts/path_classes.tcl: worst setup path to each endpoint below $window ps at SS"
puts $stream "# layout $layout, parasitics $parasitics, constraints [join $sdc_files {, }]; times in ps"
puts $stream [join {endpoint startpoint slack depth data_delay wire_delay hold_delay macro port budget launch_latency
    capture_latency crpr start_unit end_unit launch_clock capture_clock check clock_to_q fanout} \t]
foreach row [lsort -real -index 2 $rows] {
    lset row 2 [format %.2f [lindex $row 2]]
    puts $stream [join $row \t]
}
close $stream
puts "path_classes: [llength $rows] endpoints below $window ps, worst setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, in $table"
