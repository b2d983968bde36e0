# Reads the hand-off views back as the chip team will (VIEWS_DIR, default build/views) and holds
# them to the port budgets of the locked limits and to the floorplan. Each corner is read in
# sessions of its own, started from this script. Exits 1 on any miss.

foreach {name fallback} {TOP feale_dre TECH_DIR build/tech BUILD_DIR build} {
    if {![info exists ::env($name)]} {
        set ::env($name) $fallback
    }
}
source flow/settings.tcl

set script [file normalize [info script]]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set work [expr {[info exists ::env(CHECK_VIEWS_WORK)] ? $::env(CHECK_VIEWS_WORK) : "$build_dir/check_views"}]
set corners {slow typical fast}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# one corner, in a session started below: the block as a macro, or its netlist
if {[info exists ::env(CHECK_VIEWS_SESSION)]} {
    lassign $::env(CHECK_VIEWS_SESSION) read corner
    set process [dict get $corner_process $corner]

    if {$read eq "liberty"} {
        read_lef $tech_lef
        read_lef $views/$top.lef
        foreach lib [corner_libraries $process] {
            if {[string match *INVBUF_RVT* $lib]} {
                read_liberty $lib
            }
        }
        read_liberty $views/${top}_$corner.lib
        read_verilog $work/wrapper.v
        link_design ${top}_wrapper
        read_sdc $work/func_outside.sdc

        # The model was written with the block's derates, so they are not applied to it twice.
        set model [get_lib_cells ${top}_$corner/$top]
        set_timing_derate -cell_delay -early 1.0 $model
        set_timing_derate -cell_delay -late 1.0 $model

        foreach clock {core_clk apb_clk} {
            set pin [get_pins block/$clock]
            puts "value slew $clock [get_property $pin slew_max]"
            puts "value driver $clock [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]"
        }
        foreach pin [get_pins -of_objects [get_cells block]] {
            set name [string range [get_full_name $pin] [string length block/] end]
            puts "value port $name [get_property $pin slack_max] [get_property $pin slack_min]"
        }
    } else {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
        foreach lib [corner_libraries $process] {
            read_liberty $lib
        }
        read_verilog $views/$top.v
        link_design $top
        set ::clock_tree_built 1
        read_sdc $views/${top}_func.sdc
        source $tech_dir/setRC.tcl
        read_spef $views/$top.spef
        source $::env(SDC_HELPER_DIR)/sdc.tcl
        foreach clock {core_clk apb_clk} {
            puts "value mean $clock [mean_clock_arrival $clock]"
        }
        foreach port [get_ports *] {
            puts "value port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
        }
    }
    puts "value done"
    exit 0
}

file mkdir $work
set failures 0

proc fail {text} {
    puts "FAIL  $text"
    incr ::failures
}

proc check {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass  $text"
    } else {
        fail $text
    }
}

# files
set files [list $top.lef $top.gds $top.v $top.spef ${top}_func.sdc ${top}_shift.sdc]
foreach corner $corners {
    lappend files ${top}_$corner.lib
}
set missing {}
foreach name $files {
    if {![file readable $views/$name] || [file size $views/$name] == 0} {
        lappend missing $name
    }
}
check {[llength $missing] == 0} "views in $views: [llength $files] files [expr {[llength $missing] ? "missing $missing" : "present"}]"
if {[llength $missing]} {
    puts "check_views: FAIL, $failures misses"
    exit 1
}

# port budgets of the locked limits, functional mode
set limits_path [expr {[info exists ::env(CHECK_VIEWS_LIMITS)] ? $::env(CHECK_VIEWS_LIMITS) : "signoff/$top.limits.toml"}]
set entries {}
set entry ""
foreach line [split [read_file $limits_path] "\n"] {
    set line [string trim $line]
    if {[regexp {^\[\[timing\.(clock|port)\]\]} $line -> kind]} {
        if {$entry ne ""} {
            lappend entries $entry
        }
        set entry [dict create kind $kind]
    } elseif {[regexp {^\[} $line]} {
        if {$entry ne ""} {
            lappend entries $entry
        }
        set entry ""
    } elseif {$entry ne "" && [regexp {^(\w+)\s*=\s*(.+)$} $line -> key value]} {
        dict set entry $key [string map {\" "" , " " \[ "" \] ""} $value]
    }
}
if {$entry ne ""} {
    lappend entries $entry
}
set clock_limits {}
set port_limits {}
foreach entry $entries {
    if {[dict exists $entry modes] && "func" ni [dict get $entry modes]} {
        continue
    }
    if {[dict get $entry kind] eq "clock"} {
        lappend clock_limits $entry
    } else {
        lappend port_limits $entry
    }
}

proc limit {entries name key} {
    foreach entry $entries {
        if {[dict exists $entry $key] && [string match [dict get $entry name] $name]} {
            return [dict get $entry $key]
        }
    }
    return ""
}

set budgets_found 0
foreach entry $port_limits {
    if {[dict exists $entry input_ns] || [dict exists $entry output_ns]} {
        incr budgets_found
    }
}
check {$budgets_found >= 8 && [llength $clock_limits] >= 2} \
    "limits $limits_path: $budgets_found port budgets and [llength $clock_limits] clocks in func"

# the block's SDC: clocks and port delays, read in an interpreter of its own
set sdc_text [string map [list "\\\n" " "] [read_file $views/${top}_func.sdc]]
interp create sdc
sdc eval {
    set clocks {}
    set delays {}
    foreach command {get_ports get_clocks get_pins get_lib_cells} {
        proc $command {args} { return [lindex $args end] }
    }
    proc create_clock {args} {
        set name [lindex $args [expr {[lsearch $args -name] + 1}]]
        dict set ::clocks $name period [lindex $args [expr {[lsearch $args -period] + 1}]]
    }
    proc set_clock_uncertainty {side value clock} {
        dict set ::clocks $clock $side $value
    }
    proc port_delay {direction value args} {
        set side [expr {"-min" in $args ? "min" : "max"}]
        foreach port [lindex $args end] {
            dict set ::delays $port direction $direction
            dict set ::delays $port clock [lindex $args [expr {[lsearch $args -clock] + 1}]]
            dict set ::delays $port $side $value
        }
    }
    proc set_input_delay {value args} { port_delay input $value {*}$args }
    proc set_output_delay {value args} { port_delay output $value {*}$args }
    proc unknown {args} {}
}
if {[catch {sdc eval $sdc_text} message]} {
    fail "${top}_func.sdc not read: $message"
}
set sdc_clocks [sdc eval {set clocks}]
set delays [sdc eval {set delays}]
interp delete sdc
check {[dict exists $sdc_clocks core_clk period] && [dict exists $sdc_clocks apb_clk period] && [dict size $delays] > 900} \
    "${top}_func.sdc: clocks [dict keys $sdc_clocks], delays on [dict size $delays] ports"

# The chip sees the block's SDC from outside: the reference pins of its port delays and the
# derates on the SRAM cells name objects inside the block, so they are left out, and the
# mean clock arrival that the reference pins stand for is added back below.
set references 0
set outside {}
foreach line [split $sdc_text "\n"] {
    if {[string match "current_design *" $line] || [string match "*get_lib_cells*" $line]} {
        continue
    }
    incr references [regsub -all {\s-reference_pin \[get_pins \{[^\}]*\}\]} $line "" line]
    lappend outside $line
}
set channel [open $work/func_outside.sdc w]
puts $channel [join $outside "\n"]
close $channel

# abstract: outline, pins, supply straps, obstructions
read_lef $tech_lef
read_lef $views/$top.lef
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    fail "$top.lef holds no macro $top"
    puts "check_views: FAIL, $failures misses"
    exit 1
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

lassign $die_box die_x0 die_y0 die_x1 die_y1
lassign $core_box core_x0 core_y0 core_x1 core_y1
set width [um [$master getWidth]]
set height [um [$master getHeight]]
check {abs($width - $die_x1) < 0.0005 && abs($height - $die_y1) < 0.0005 && [$master getType] eq "BLOCK"} \
    [format "LEF macro %s %s, %.3f x %.3f um (die %.2f x %.2f)" $top [$master getType] $width $height $die_x1 $die_y1]

# edges and layers of the floorplan's pin table
set pin_plan {
    in_*        west  {M4 M6}  241
    rd_*        west  {M4 M6}  51
    out_*       east  {M4 M6}  279
    pg_*        east  {M4 M6}  11
    snp_*       north {M5}     37
    map_*       north {M5}     248
    apb_clk     south {M5}     1
    apb_rst_n   south {M5}     1
    apb_*       south {M5}     81
    irq         south {M5}     1
    core_clk    south {M5}     1
    core_rst_n  south {M5}     1
    scan_*      south {M5}     34
}
set signal_pins {}
set supply {}
set misplaced {}
set counts {}
set extents {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supply $name [list [$mterm getSigType] $boxes]
        continue
    }
    lappend signal_pins $name
    set wanted ""
    foreach {pattern edge layers count} $pin_plan {
        if {[string match $pattern $name]} {
            set wanted $pattern
            break
        }
    }
    if {$wanted eq "" || [llength $boxes] != 1} {
        lappend misplaced "$name ([llength $boxes] shapes)"
        continue
    }
    lassign [lindex $boxes 0] layer x0 y0 x1 y1
    set at [expr {$x0 <= $die_x0 ? "west" : $x1 >= $die_x1 ? "east" : $y0 <= $die_y0 ? "south" : $y1 >= $die_y1 ? "north" : "inside"}]
    if {$at ne $edge || $layer ni $layers} {
        lappend misplaced "$name $at $layer"
    }
    dict incr counts $wanted
    set along [expr {$edge in {west east} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
    dict lappend extents $wanted $along
}
check {[llength $misplaced] == 0} "LEF pins on their planned edges and layers ([llength $misplaced] misplaced) [lrange $misplaced 0 5]"
foreach {pattern edge layers count} $pin_plan {
    set found [expr {[dict exists $counts $pattern] ? [dict get $counts $pattern] : 0}]
    set span [expr {$found ? [format "%.2f to %.2f um" [tcl::mathfunc::min {*}[dict get $extents $pattern]] \
        [tcl::mathfunc::max {*}[dict get $extents $pattern]]] : "none"}]
    check {$found == $count} [format "LEF %-10s %-5s %-6s %3d pins (plan %d), %s along the edge" $pattern $edge [join $layers /] $found $count $span]
}
set rd_north [tcl::mathfunc::max {*}[dict get $extents rd_*]]
set in_south [tcl::mathfunc::min {*}[dict get $extents in_*]]
check {$rd_north < $in_south} [format "LEF rd_ pins (up to y %.2f) south of the in_ pins (from y %.2f)" $rd_north $in_south]
# the descriptor pair's west edge (Feale-DRE specification, section Other macros and regions)
set north_limit [expr {$core_x0 + 195.26}]
set north_east [tcl::mathfunc::max {*}[dict get $extents snp_*] {*}[dict get $extents map_*]]
check {$north_east <= $north_limit} \
    [format "LEF north pins end at x %.2f um, west of the north-east macros at x %.2f um" $north_east $north_limit]
set clock_x [lindex [dict get $extents core_clk] 0]
check {abs($clock_x - $die_x1 / 2) <= 0.05 * $die_x1} [format "LEF core_clk at x %.2f um, middle of the south edge %.2f um" $clock_x [expr {$die_x1 / 2}]]

# supply pins: M7 straps over the core height, in VDD and VSS pairs
set strap_width 0.544
set strap_pitch 10.368
set starts {}
foreach net {VDD VSS} {
    if {![dict exists $supply $net]} {
        fail "LEF has no supply pin $net"
        continue
    }
    lassign [dict get $supply $net] use boxes
    set wrong {}
    set xs {}
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$layer ne "M7" || abs($x1 - $x0 - $strap_width) > 0.001 || $y0 > $core_y0 || $y1 < $core_y1} {
            lappend wrong $box
        }
        lappend xs $x0
    }
    set xs [lsort -real $xs]
    set pitches {}
    for {set index 1} {$index < [llength $xs]} {incr index} {
        lappend pitches [format %.3f [expr {[lindex $xs $index] - [lindex $xs $index-1]}]]
    }
    set pitches [lsort -unique $pitches]
    dict set starts $net [lindex $xs 0]
    set expected [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    check {$use eq $expected && [llength $wrong] == 0 && $pitches eq [format %.3f $strap_pitch] && [llength $xs] >= 25} \
        [format "LEF %s %s: %d straps on M7, %.3f um wide, pitch %s um, over y %.3f to %.3f um %s" $net $use [llength $xs] \
            $strap_width [join $pitches /] $core_y0 $core_y1 [lrange $wrong 0 1]]
}
if {[dict size $starts] == 2} {
    set offset [expr {abs([dict get $starts VDD] - [dict get $starts VSS])}]
    check {abs($offset - $strap_pitch / 2) < 0.001} [format "LEF VDD and VSS straps %.3f um apart (half the pitch)" $offset]
}

# obstructions on every routing layer over the whole outline
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[um [$box xMin]] <= $die_x0 && [um [$box yMin]] <= $die_y0 && [um [$box xMax]] >= $die_x1 && [um [$box yMax]] >= $die_y1} {
        lappend covered $layer
    }
}
set routing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend routing [$layer getName]
    }
}
set open {}
foreach layer $routing {
    if {$layer ni $covered} {
        lappend open $layer
    }
}
check {[llength $open] == 0 && [lindex $routing end] eq "M7"} \
    "LEF obstructions over the whole outline on [join $routing /] [expr {[llength $open] ? "(open: $open)" : ""}]"

# no layer above M7: the LEF and the Liberty by name, the GDS by its own check
set above_m7 {V7 M8 V8 M9 V9 Pad}
set tech_layers [lmap layer [$tech getLayers] {$layer getName}]
set lef_layers {}
foreach {whole layer} [regexp -all -inline -line {^\s*LAYER\s+(\S+)\s*;} [read_file $views/$top.lef]] {
    lappend lef_layers $layer
}
set lef_layers [lsort -unique $lef_layers]
set foreign {}
foreach layer $lef_layers {
    if {$layer ni $tech_layers || $layer in $above_m7} {
        lappend foreign $layer
    }
}
check {[llength $lef_layers] && [llength $foreign] == 0} "LEF layers [join $lef_layers /], none above M7 or outside the seven-layer technology $foreign"

set liberty_pins {}
foreach corner $corners {
    set text [read_file $views/${top}_$corner.lib]
    set named [regexp -all -inline {\m(?:V7|M8|V8|M9|V9|Pad)\M} [regsub -all {pin\s*\("[^"]*"\)} $text ""]]
    set routing_attributes [regexp -all {routing_layers|layer_name} $text]
    set cell [regexp -inline {cell\s*\("?([A-Za-z0-9_]+)"?\)} $text]
    set names [lmap {whole pin} [regexp -all -inline {[\s\{]pin\s*\("([^"]+)"\)} $text] {set pin}]
    check {[lindex $cell 1] eq $top && [llength $named] == 0} \
        "Liberty $corner: cell [lindex $cell 1], [llength $names] pins, $routing_attributes layer attributes, no layer above M7 $named"
    set unmatched {}
    foreach name $signal_pins {
        if {$name ni $names} {
            lappend unmatched $name
        }
    }
    check {[llength $unmatched] == 0 && [llength $names] == [llength $signal_pins]} \
        "Liberty $corner pins match the LEF's [llength $signal_pins] signal pins $unmatched"
    dict set liberty_text $corner $text
}

set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set gds_status [catch {exec $python scripts/check_gds_layers.py $views/$top.gds $kit_dir/KLayout/asap7.lyt 2>@1} gds_log]
check {$gds_status == 0 && [string match "*, 0 layers above M7 hold shapes" [lindex [split $gds_log "\n"] end]]} \
    "GDS: [lindex [split $gds_log "\n"] end]"

# wrapper top with the block as its one instance, ports named as the block's
set directions {}
set bits {}
foreach name $signal_pins {
    set direction [string tolower [[$master findMTerm $name] getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict set directions $base $direction
        dict lappend bits $base $bit
    } else {
        dict set directions $name $direction
    }
}
set channel [open $work/wrapper.v w]
puts $channel "module ${top}_wrapper ([join [dict keys $directions] {, }]);"
dict for {base direction} $directions {
    set range ""
    if {[dict exists $bits $base]} {
        set range "\[[tcl::mathfunc::max {*}[dict get $bits $base]]:[tcl::mathfunc::min {*}[dict get $bits $base]]\] "
    }
    puts $channel "  $direction $range$base;"
}
puts $channel "  $top block ([join [lmap base [dict keys $directions] {format ".%s(%s)" $base $base}] {, }]);"
puts $channel "endmodule"
close $channel

# sessions, one per corner and read
set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
if {![info exists ::env(SDC_HELPER_DIR)]} {
    set ::env(SDC_HELPER_DIR) /opt/signoff
}

proc session {read corner} {
    set log $::work/${read}_$corner.log
    set ::env(CHECK_VIEWS_SESSION) [list $read $corner]
    catch {exec $::openroad -no_init -no_splash -threads $::threads -exit $::script >& $log}
    unset ::env(CHECK_VIEWS_SESSION)
    set values {}
    foreach line [split [read_file $log] "\n"] {
        if {[string match "value *" $line]} {
            set words [split [string trim $line]]
            if {[llength $words] >= 4} {
                dict set values [lindex $words 1] [lindex $words 2] [lrange $words 3 end]
            } else {
                dict set values [lindex $words 1] 1
            }
        }
    }
    if {![dict exists $values done]} {
        fail "$corner: the $read session stopped before its end (see $log)"
        return {}
    }
    return $values
}

# value of a clock-tree path of the model at the clock pin's slew, from its rising table
proc tree_path {text clock kind slew} {
    set start [string first "pin(\"$clock\")" $text]
    set at [string first "timing_type : $kind;" $text $start]
    set next [string first "\n    pin(" $text [expr {$start + 1}]]
    if {$start < 0 || $at < 0 || ($next >= 0 && $at > $next)} {
        return ""
    }
    if {![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        return ""
    }
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $text -> index]} {
        return ""
    }
    set index [split $index ,]
    set values [split $values ,]
    for {set point 1} {$point < [llength $index] - 1 && $slew > [lindex $index $point]} {incr point} {}
    set x0 [lindex $index $point-1]
    set x1 [lindex $index $point]
    set y0 [lindex $values $point-1]
    set y1 [lindex $values $point]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# tied high, so the model has no arc to time
set constant_outputs {apb_pready}

set edges {west {in_* rd_*} east {out_* pg_*} north {map_* snp_*} south {apb_p* irq}}
proc edge_of {port} {
    foreach {edge patterns} $::edges {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                return $edge
            }
        }
    }
    return ""
}

proc worst {table key margin text} {
    upvar 1 $table found
    if {![dict exists $found $key] || $margin < [lindex [dict get $found $key] 0]} {
        dict set found $key [list $margin $text]
    }
}

foreach corner $corners {
    set flat [session netlist $corner]
    set model [session liberty $corner]
    if {![dict size $flat] || ![dict size $model]} {
        continue
    }

    # insertion delay: mean arrival at the registers from the netlist, bounds from the model
    set insertion {}
    foreach clock {core_clk apb_clk} {
        set mean [lindex [dict get $flat mean $clock] 0]
        set slew [lindex [dict get $model slew $clock] 0]
        set from_pin [expr {$mean - [lindex [dict get $model driver $clock] 0]}]
        set text [dict get $liberty_text $corner]
        set early [tree_path $text $clock min_clock_tree_path $slew]
        set late [tree_path $text $clock max_clock_tree_path $slew]
        dict set insertion $clock $mean
        if {$early eq "" || $late eq ""} {
            fail "$corner $clock: no clock-tree path in the Liberty view"
            continue
        }
        check {$from_pin > 0 && $early <= $from_pin && $from_pin <= $late} \
            [format "%-8s %-8s insertion %6.1f ps from the pin (%.1f with the driver), Liberty tree path %.1f to %.1f ps at %.1f ps slew" \
                $corner $clock $from_pin $mean $early $late $slew]
    }

    # windows at every budgeted port, the worst of each edge
    set results {}
    set untimed {}
    dict for {port timing} $delays {
        set edge [edge_of $port]
        if {$edge eq "" || ![dict exists $model port $port]} {
            continue
        }
        set direction [dict get $timing direction]
        set clock [dict get $timing clock]
        set period [dict get $sdc_clocks $clock period]
        set setup_uncertainty [dict get $sdc_clocks $clock -setup]
        set hold_uncertainty [dict get $sdc_clocks $clock -hold]
        set budget [limit $port_limits $port ${direction}_ns]
        set clock_period [limit $clock_limits $clock period_ns]
        set clock_uncertainty [limit $clock_limits $clock uncertainty_ns]
        if {[llength $budget] != 2 || $clock_period eq "" || [llength $clock_uncertainty] != 2} {
            fail "$corner $port: no $direction budget or clock in the limits"
            continue
        }
        lassign [lmap value $budget {expr {1000 * $value}}] least most
        lassign [lmap value $clock_uncertainty {expr {1000 * $value}}] hold_limit setup_limit
        # a speed grade runs the clock faster than the limits' longest period, and its ports get
        # what its own period leaves after the same external delays
        set share [expr {min($period, 1000 * $clock_period) - $setup_limit - $most}]
        set mean [dict get $insertion $clock]
        lassign [dict get $model port $port] setup_slack hold_slack
        lassign [dict get $flat port $port] flat_setup flat_hold
        if {$setup_slack eq "INF" || $hold_slack eq "INF"} {
            if {$port ni $constant_outputs} {
                fail "$corner $port: no setup or hold window in the Liberty view"
            }
            lappend untimed $port
            continue
        }
        set pin_setup [expr {$period - $setup_uncertainty - [dict get $timing max] - $setup_slack}]
        if {$direction eq "input"} {
            set pin_hold [expr {[dict get $timing min] - $hold_uncertainty - $hold_slack}]
            set needed [expr {$pin_setup + $mean}]
            worst results [list $edge input setup] [expr {$share - $needed}] \
                [format "%6.1f ps of %6.1f, pin %6.1f + insertion %5.1f, %s, flat slack %s" $needed $share $pin_setup $mean $port $flat_setup]
            worst results [list $edge input hold] [expr {$mean + $least - $hold_limit - $pin_hold}] \
                [format "pin %6.1f, insertion %5.1f, %s, flat slack %s" $pin_hold $mean $port $flat_hold]
        } else {
            set pin_early [expr {$hold_slack + $hold_uncertainty - [dict get $timing min]}]
            set needed [expr {$pin_setup - $mean}]
            worst results [list $edge output setup] [expr {$share - $needed}] \
                [format "%6.1f ps of %6.1f, pin %6.1f - insertion %5.1f, %s, flat slack %s" $needed $share $pin_setup $mean $port $flat_setup]
            worst results [list $edge output hold] [expr {$pin_early + $least - $mean - $hold_limit}] \
                [format "pin %6.1f, insertion %5.1f, %s, flat slack %s" $pin_early $mean $port $flat_hold]
        }
    }
    foreach {edge patterns} $edges {
        foreach direction {input output} {
            foreach side {setup hold} {
                set key [list $edge $direction $side]
                if {![dict exists $results $key]} {
                    dict for {port timing} $delays {
                        if {[edge_of $port] eq $edge && [dict get $timing direction] eq $direction && $port ni $untimed} {
                            fail "$corner $edge $direction $side: no window read for $port"
                            break
                        }
                    }
                    continue
                }
                lassign [dict get $results $key] margin text
                check {$margin >= 0} [format "%-8s %-5s %-6s %-5s margin %6.1f ps, %s" $corner $edge $direction $side $margin $text]
            }
        }
    }
    if {[llength $untimed]} {
        puts [format "note  %-8s no arc in the Liberty view: %s" $corner $untimed]
    }
}

if {$failures} {
    puts "check_views: FAIL, $failures misses"
    exit 1
}
puts "check_views: pass"
