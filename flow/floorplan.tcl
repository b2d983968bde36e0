source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $top
read_sdc $netlist_sdc
flow_hook floorplan_start

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc master_area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# macros by master and by their place in the hierarchy
set roles {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_masters} {
        continue
    }
    set name [$inst getName]
    regsub -all {\\} $name {} plain
    if {[regexp {u_accumulator\.bank\[(\d+)\]} $plain -> index]} {
        dict set roles accumulator $index $inst
    } elseif {[regexp {u_page_buffer\.bank\[(\d+)\]} $plain -> index]} {
        dict set roles page_buffer $index $inst
    } elseif {[regexp {u_bitmap(\d+)} $plain -> index]} {
        dict set roles bitmap $index $inst
    } elseif {[regexp {u_queue_(low|high)} $plain -> half]} {
        dict set roles queue [expr {$half eq "low" ? 0 : 1}] $inst
    } elseif {[regexp {u_bank(\d+)} $plain -> index]} {
        dict set roles descriptor $index $inst
    } else {
        error "floorplan: macro $plain ($master) has no role"
    }
}
set expected {accumulator {4 fakeram_256x128} page_buffer {8 fakeram_256x128} bitmap {4 fakeram_256x64}
              queue {2 fakeram_256x64} descriptor {2 fakeram7_128x64}}
dict for {role count_master} $expected {
    lassign $count_master count master
    if {![dict exists $roles $role] || [dict size [dict get $roles $role]] != $count} {
        error "floorplan: expected $count $master macros as $role"
    }
    dict for {index inst} [dict get $roles $role] {
        if {[[$inst getMaster] getName] ne $master} {
            error "floorplan: [$inst getName] is [[$inst getMaster] getName], not $master"
        }
    }
}

# outline fixed at RTL freeze
lassign $die_box die_x0 die_y0 die_x1 die_y1
lassign $core_box core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

initialize_floorplan -site asap7sc7p5t -die_area $die_box -core_area $core_box
source $tech_dir/openRoad/make_tracks.tcl

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
    $die_width $die_height $core_width $core_height $cell_area $macro_area]

# macro placement, in core coordinates from the south-west corner
proc place_role {inst x y orientation} {
    set location [list [expr {$::core_margin + $x}] [expr {$::core_margin + $y}]]
    place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set bank_width [expr {[[[dict get $roles page_buffer 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[dict get $roles page_buffer 0] getMaster] getHeight] / double($dbu)}]
set small_height [expr {[[[dict get $roles queue 0] getMaster] getHeight] / double($dbu)}]
set descriptor_height [expr {[[[dict get $roles descriptor 0] getMaster] getHeight] / double($dbu)}]
set pair_width [expr {2 * $bank_width + $channel_width}]

# Bank row: six facing pairs across the middle, pins into the channel (MY west, R0 east),
# backs of neighbouring pairs abutting. Accumulators at the west end, page buffers eastward.
set row_banks {}
foreach index {0 1 2 3} {
    lappend row_banks [dict get $roles accumulator $index]
}
foreach index {0 1 2 3 4 5 6 7} {
    lappend row_banks [dict get $roles page_buffer $index]
}
set row_length [expr {6 * $pair_width}]
set row_west [snap [expr {($core_width - $row_length) / 2}] $site_width]
set row_south [snap [expr {($core_height - $bank_height) / 2}] $macro_grid]
set row_north [expr {$row_south + $bank_height}]
set row_east [expr {$row_west + $row_length}]
if {$row_west < $end_space_min - 2.0} {
    puts "floorplan: warning, only [format %.1f $row_west] um free at each end of the bank row"
}
for {set pair 0} {$pair < 6} {incr pair} {
    set x [expr {$row_west + $pair * $pair_width}]
    place_role [lindex $row_banks [expr {2 * $pair}]] $x $row_south MY
    place_role [lindex $row_banks [expr {2 * $pair + 1}]] [expr {$x + $bank_width + $channel_width}] $row_south R0
}

# bitmaps: two facing pairs on the south edge under the accumulators, below the rd_ pins
set bitmap_west $row_west
for {set pair 0} {$pair < 2} {incr pair} {
    set x [expr {$bitmap_west + $pair * $pair_width}]
    place_role [dict get $roles bitmap [expr {2 * $pair}]] $x 0 MY
    place_role [dict get $roles bitmap [expr {2 * $pair + 1}]] [expr {$x + $bank_width + $channel_width}] 0 R0
}
set bitmap_east [expr {$bitmap_west + 2 * $pair_width}]

# map-update queue and descriptors together in the north-east corner, east end in line with the bank row
set queue_west [expr {$row_east - $pair_width}]
set queue_south [expr {$core_height - $small_height}]
place_role [dict get $roles queue 0] $queue_west $queue_south MY
place_role [dict get $roles queue 1] [expr {$queue_west + $bank_width + $channel_width}] $queue_south R0
set descriptor_west [expr {$queue_west - $pair_width}]
set descriptor_south [expr {$core_height - $descriptor_height}]
place_role [dict get $roles descriptor 0] $descriptor_west $descriptor_south MY
place_role [dict get $roles descriptor 1] [expr {$descriptor_west + $bank_width + $channel_width}] $descriptor_south R0

# Rows in the strips between the bank row and the macros north and south of it would be too short
# for taps, so those strips lose their rows and get placement blockages over the macros' width.
proc block_strip {x1 y1 x2 y2} {
    set left [um [expr {$::core_margin + $x1}]]
    set bottom [um [expr {$::core_margin + $y1}]]
    set right [um [expr {$::core_margin + $x2}]]
    set top [um [expr {$::core_margin + $y2}]]
    odb::dbBlockage_create $::block $left $bottom $right $top
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set origin [$row getOrigin]
        set orient [$row getOrient]
        set row_left [$box xMin]
        set row_right [$box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($left - $row_left) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $::block ${name}_west $site $row_left [lindex $origin 1] $orient HORIZONTAL \
                $west_sites $site_width
        }
        set east_start [expr {$row_left + int(ceil(double($right - $row_left) / $site_width)) * $site_width}]
        set east_sites [expr {($row_right - $east_start) / $site_width}]
        if {$east_sites > 0} {
            odb::dbRow_create $::block ${name}_east $site $east_start [lindex $origin 1] $orient HORIZONTAL \
                $east_sites $site_width
        }
    }
}
if {$row_south - $small_height < $short_row_limit} {
    block_strip $bitmap_west $small_height $bitmap_east $row_south
}
if {$queue_south - $row_north < $short_row_limit} {
    block_strip $queue_west $row_north [expr {$queue_west + $pair_width}] $queue_south
}
if {$descriptor_south - $row_north < $short_row_limit} {
    block_strip $descriptor_west $row_north [expr {$descriptor_west + $pair_width}] $descriptor_south
}

# taps and end caps
# Rows keep the pin halo clear beside macros, and leave out the row that would share
# its rail with a macro's top or bottom edge.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $pin_halo -halo_width_y $row_height

# Halos on the pin edges only (the kit's macros have their pins on the west edge). They are set
# after the taps, because the row cutting here takes an instance halo in place of its own margins.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst getOrient] eq "MY"} {
        odb::dbBox_create $inst 0 0 [um $pin_halo] 0
    } else {
        odb::dbBox_create $inst [um $pin_halo] 0 0 0
    }
}

# pins by edge; edge positions are die coordinates along the edge
proc ports_matching {patterns} {
    set names {}
    foreach term [$::block getBTerms] {
        set name [$term getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}
proc edge_span {from to} {
    return [format "%.3f-%.3f" [expr {$::core_margin + $from}] [expr {$::core_margin + $to}]]
}

place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

set_io_pin_constraint -pin_names [ports_matching {rd_*}] -region left:[edge_span 0 $row_south]
set_io_pin_constraint -pin_names [ports_matching {in_*}] -region left:[edge_span $row_south $core_height]
set_io_pin_constraint -pin_names [ports_matching {out_* pg_*}] -region right:[edge_span 0 $core_height]
set snoop_west [expr {0.2 * $core_width}]
set snoop_east [expr {0.35 * $core_width}]
set_io_pin_constraint -pin_names [ports_matching {snp_*}] -region top:[edge_span $snoop_west $snoop_east]
set_io_pin_constraint -pin_names [ports_matching {map_*}] -region top:[edge_span $snoop_east [expr {$descriptor_west - 2}]]
set_io_pin_constraint -pin_names [ports_matching {apb_* irq core_rst_n apb_clk apb_rst_n scan_*}] \
    -region bottom:[edge_span [expr {$bitmap_east + 4}] [expr {$core_width - 10}]]
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 2

flow_hook floorplan_end

# starting utilization: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
    set used [expr {$used + [master_area [$inst getMaster]]}]
}
puts [format "floorplan: utilization %.2f%% (cells, taps and macros over the core)" \
    [expr {100.0 * $used / ($core_width * $core_height)}]]

write_stage floorplan
