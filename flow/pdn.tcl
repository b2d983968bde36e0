source flow/settings.tcl

read_stage floorplan
flow_hook pdn_start

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M5 pairs repeat four times a bank pair, with one pair centred in each bank channel
# (east of every mirrored bank), since the channel rows have no other supply.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_west [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set channel_centre ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
        set channel_centre [expr {[[$inst getBBox] xMax] / double($dbu) + $channel_width / 2}]
        break
    }
}
if {$channel_centre eq ""} {
    error "pdn: no mirrored bank found"
}
set m5_strap_gap 2.0
set m5_offset [expr {fmod($channel_centre - $core_west - $m5_strap_gap / 2 - 0.060, $m5_pitch)}]

# Straps sit at whole track and site (M5, M7) or row (M6) pitches, VDD and VSS half a pitch apart.
# M4 carries no grid, and M7 is uniform over the core and forms the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch $m5_pitch -spacing [expr {$m5_strap_gap - 0.120}] -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 8.640 -spacing [expr {8.640 / 2 - 0.288}] -offset 2.160
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.368 -spacing [expr {10.368 / 2 - 0.544}] -offset 5.184
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default V6 arrays stand 34 nm apart, under the 45 nm that the kit's deck asks between cuts
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# the macros' supply pins are M4 rails along their width, reached from the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -orient {R0 MY MX R180} -halo {0.1 0.1 0.1 0.1}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
flow_hook pdn_end

write_stage pdn
