# Writes the chain lengths, polarities and counts that the scan shift testbench includes.
# usage: tclsh scripts/scan_chain_params.tcl CHAIN_FILE NETLIST SHIFT_SDC OUTPUT

lassign $argv chain_path netlist_path sdc_path output_path

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# scan flops of the netlist
set netlist_flops [dict create]
foreach {match name} [regexp -all -line -inline {^\s*SDFH\S*\s+(\S+)\s*\(} [read_file $netlist_path]] {
    dict set netlist_flops [string map {\\ {}} $name] 1
}

# chain file: index, flop count, flop names from scan_in outward
set lengths [dict create]
set count_errors 0
set unknown_names 0
set repeated_names 0
set seen [dict create]
foreach line [split [read_file $chain_path] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    set chain [lindex $line 0]
    set stated [lindex $line 1]
    set names [lrange $line 2 end]
    if {[dict exists $lengths $chain]} {
        puts "scan_chain_params: chain $chain is listed twice"
        incr count_errors
    }
    dict set lengths $chain [llength $names]
    if {$stated != [llength $names]} {
        puts "scan_chain_params: chain $chain states $stated flops and names [llength $names]"
        incr count_errors
    }
    foreach name $names {
        set name [string map {\\ {}} $name]
        if {![dict exists $netlist_flops $name]} {
            if {$unknown_names < 5} {
                puts "scan_chain_params: chain $chain names $name, which is no scan flop of the netlist"
            }
            incr unknown_names
        }
        if {[dict exists $seen $name]} {
            if {$repeated_names < 5} {
                puts "scan_chain_params: $name is in chains [dict get $seen $name] and $chain"
            }
            incr repeated_names
        }
        dict set seen $name $chain
    }
}

set chain_count [dict size $lengths]
set length_list {}
set inverts {}
set file_flops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $lengths $chain]} {
        puts "scan_chain_params: chain $chain is missing"
        incr count_errors
        set length 0
    } else {
        set length [dict get $lengths $chain]
    }
    lappend length_list $length
    # every scan flop has only a QN output, so each stage inverts
    set inverts "[expr {$length % 2}]$inverts"
    incr file_flops $length
}

# shift clock periods, in the SDC's ps
set sdc [read_file $sdc_path]
foreach clock {core_clk apb_clk} {
    if {![regexp "create_clock -name $clock -period (\[0-9.\]+)" $sdc match period]} {
        error "scan_chain_params: no $clock in $sdc_path"
    }
    set period_ns($clock) [expr {$period / 1000.0}]
}

set channel [open $output_path w]
puts $channel "localparam int CHAIN_COUNT = $chain_count;"
puts $channel "localparam int CHAIN_LENGTH \[$chain_count\] = '{[join $length_list {, }]};"
puts $channel "localparam bit \[$chain_count-1:0\] CHAIN_INVERTS = $chain_count'b$inverts;"
puts $channel "localparam int CHAIN_FILE_FLOPS = $file_flops;"
puts $channel "localparam int NETLIST_SCAN_FLOPS = [dict size $netlist_flops];"
puts $channel "localparam int CHAIN_FILE_ERRORS = $count_errors;"
puts $channel "localparam int UNKNOWN_NAMES = $unknown_names;"
puts $channel "localparam int REPEATED_NAMES = $repeated_names;"
puts $channel "localparam real CORE_PERIOD_NS = $period_ns(core_clk);"
puts $channel "localparam real APB_PERIOD_NS = $period_ns(apb_clk);"
close $channel
