source flow/settings.tcl

read_stage floorplan
flow_hook pdn_start

# The pins are an earlier release's, shape for shape, in place of those that the pin placer
# chose for this netlist: the list that PIN_LIST names, generated from that release's routed DEF
# (flow/pins_1.2.txt for release 2.0, flow/pins_2.0.txt for release 3.0).
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pin_list_file $::env(PIN_LIST)
set pin_list [open $pin_list_file]
gets $pin_list pin_list_header
set placed 0
foreach line [split [read $pin_list] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer xlo ylo xhi yhi status
    set port [$block findBTerm $name]
    if {$port eq "NULL" || $port eq ""} {
        error "pdn: no port $name for the pin list"
    }
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$tech findLayer $layer] $xlo $ylo $xhi $yhi
    # the DEF's FIXED is the database's FIRM
    $pin setPlacementStatus [string map {FIXED FIRM} $status]
    incr placed
}
close $pin_list
set signal_ports 0
foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$placed != $signal_ports} {
    error "pdn: $placed pins placed from the list, $signal_ports signal ports"
}
puts "pdn: $placed signal pins placed from $pin_list_file ([string trimleft $pin_list_header {# }])"

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]

# M5: one strap of each net every 4.968 um (92 sites), VDD and VSS 2.484 um apart, so that no
# rail runs more than 4.968 um from a strap of its net, and a strap of each net stands 1.242 um
# either side of the centre of every bank channel. A bank pair is eight strap pitches wide.
set channel_centre ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
        set channel_centre [expr {[[$inst getBBox] xMax] / double($dbu) + $channel_width / 2}]
        break
    }
}
if {$channel_centre eq ""} {
    error "pdn: no mirrored bank found"
}
set m5_width 0.120
set m5_net_pitch [expr {$m5_pitch / 2}]
set m5_gap [expr {$m5_net_pitch / 2}]
set m5_offset [expr {fmod($channel_centre - $core_west - $m5_gap / 2, $m5_net_pitch)}]

# M6: release 1.0's pairs (8.64 um pitch, VSS from 2.16 um and VDD 4.32 um above it), and an edge
# strap three rows (0.81 um) inside the core for a net whose regular strap nearest that edge lies
# more than 3 um in. Offsets are the straps' centres.
set m6_width 0.288
set m6_pitch 8.640
set m6_offset 2.160
set m6_edge_inset 0.81
set m6_edge_limit 3.0
set m6_first(VSS) $m6_offset
set m6_first(VDD) [expr {$m6_offset + $m6_pitch / 2}]
set m6_edges {}
foreach net {VDD VSS} {
    set first $m6_first($net)
    set last [expr {$first + floor(($core_height - $first - $m6_width / 2) / $m6_pitch) * $m6_pitch}]
    if {$first > $m6_edge_limit} {
        lappend m6_edges $net $m6_edge_inset
    }
    if {$core_height - $last > $m6_edge_limit} {
        lappend m6_edges $net [expr {$core_height - $m6_edge_inset}]
    }
}

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_net_pitch -spacing [expr {$m5_gap - $m5_width}] -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -spacing [expr {$m6_pitch / 2 - $m6_width}] -offset $m6_offset
foreach {net offset} $m6_edges {
    add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $core_height -offset $offset -number_of_straps 1 -nets $net
    puts [format "pdn: %s M6 edge strap at core y = %.3f um" $net $offset]
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.368 -spacing [expr {10.368 / 2 - 0.544}] -offset 5.184
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default V6 arrays stand 34 nm apart, under the 45 nm that the kit's deck asks between cuts
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# the macros' supply pins are M4 rails along their width, reached from every M5 strap above them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -orient {R0 MY MX R180} -halo {0.1 0.1 0.1 0.1}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
flow_hook pdn_end

write_stage pdn
