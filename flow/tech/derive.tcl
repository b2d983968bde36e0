# usage: tclsh derive.tcl KIT_PLATFORM_DIR OUTPUT_DIR
# The product has no M8, M9, V7 or V8. Everything above M7 is taken out of a copy of
# the kit's platform by removal only, so the kit's own rules for M1 to M7 stay as they are.

lassign $argv kit output
if {$kit eq "" || $output eq ""} {
    puts stderr "usage: tclsh derive.tcl KIT_PLATFORM_DIR OUTPUT_DIR"
    exit 2
}

set removed {V7 M8 V8 M9 V9 Pad}
set removed_gds {75 80 85 90 95}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc names_removed {text} {
    foreach name $::removed {
        if {[regexp "(^|\[^A-Za-z0-9_\])${name}(\[^A-Za-z0-9_\]|\$)" $text]} {
            return 1
        }
    }
    return 0
}

# fresh copy of the platform
file delete -force $output
file mkdir [file dirname $output]
file copy $kit $output

# technology LEF: drop the layers, and every via and via rule that touches one of them
set lef_path $output/lef/asap7_tech_1x_201209.lef
set kept {}
set block {}
set in_block 0
foreach line [split [read_file $lef_path] "\n"] {
    if {!$in_block && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name] && ![string match *\;* $line]} {
        set in_block 1
        set block [list $line]
        set drop [expr {$kind eq "LAYER" && $name in $removed}]
        continue
    }
    if {$in_block} {
        lappend block $line
        if {[regexp {^\s+LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $removed} {
            set drop 1
        }
        if {[regexp {^END\s} $line]} {
            set in_block 0
            if {!$drop} {
                lappend kept {*}$block
            }
        }
        continue
    }
    lappend kept $line
}
write_file $lef_path [join $kept "\n"]

# parasitics set-up and routing tracks
foreach path [list $output/setRC.tcl $output/openRoad/make_tracks.tcl] {
    set lines {}
    foreach line [split [read_file $path] "\n"] {
        if {![names_removed $line]} {
            lappend lines $line
        }
    }
    write_file $path [join $lines "\n"]
}

# layout streaming: layer map, connectivity and symbols of the technology file
set lyt_path $output/KLayout/asap7.lyt
set lines {}
foreach line [split [read_file $lyt_path] "\n"] {
    if {[regexp {^(\s*<layer-map>layer_map\()(.*)(\)</layer-map>)$} $line -> head entries tail]} {
        set entries_kept {}
        foreach entry [split $entries ";"] {
            regexp {^'([^ .:]+)} $entry -> layer
            if {$layer ni $removed} {
                lappend entries_kept $entry
            }
        }
        lappend lines "$head[join $entries_kept {;}]$tail"
    } elseif {[regexp {<(connection|symbols)>} $line] && [names_removed $line]} {
        continue
    } else {
        lappend lines $line
    }
}
write_file $lyt_path [join $lines "\n"]

# layout view: layer properties of the removed GDS layers
set lyp_path $output/KLayout/asap7.lyp
set lines {}
set block {}
set in_block 0
foreach line [split [read_file $lyp_path] "\n"] {
    if {$line eq " <properties>"} {
        set in_block 1
        set block [list $line]
        set drop 0
        continue
    }
    if {$in_block} {
        lappend block $line
        if {[regexp {<source>(\d+)/} $line -> gds_layer] && $gds_layer in $removed_gds} {
            set drop 1
        }
        if {$line eq " </properties>"} {
            set in_block 0
            if {!$drop} {
                lappend lines {*}$block
            }
        }
        continue
    }
    lappend lines $line
}
write_file $lyp_path [join $lines "\n"]

# Extraction rules: tables of the removed metals, and those of lower metals that count a removed
# metal above them, are dropped; only the layer count is rewritten. Levels 8 to 10 are M8, M9 and Pad.
set top_level 7
set rules_path $output/rcx_patterns.rules
set lines {}
set drop 0
foreach line [split [read_file $rules_path] "\n"] {
    if {[regexp {^LayerCount\s+\d+} $line]} {
        lappend lines "LayerCount $top_level"
        continue
    }
    if {[regexp {^Metal\s+(\d+)\s+[A-Z]+(.*)$} $line -> level rest]} {
        set drop [expr {$level > $top_level}]
        foreach other [regexp -all -inline {\d+} $rest] {
            if {$other > $top_level} {
                set drop 1
            }
        }
    } elseif {[string match "END DensityModel*" $line]} {
        set drop 0
    }
    if {!$drop} {
        lappend lines $line
    }
}
write_file $rules_path [join $lines "\n"]

# every file that the flow reads must be free of the removed layers
set failures 0
set read_by_flow [concat [glob $output/lef/*.lef] [list \
    $output/setRC.tcl $output/openRoad/make_tracks.tcl $lyt_path]]
foreach line [split [read_file $rules_path] "\n"] {
    if {[regexp {^Metal\s+(\d+)\s+[A-Z]+(.*)$} $line -> level rest]} {
        foreach other [concat $level [regexp -all -inline {\d+} $rest]] {
            if {$other > $top_level} {
                puts stderr "derive: $rules_path still has a table of level $other: $line"
                incr failures
            }
        }
    }
}
foreach path $read_by_flow {
    set line_number 0
    foreach line [split [read_file $path] "\n"] {
        incr line_number
        if {[string match "#*" [string trim $line]]} {
            continue
        }
        if {[names_removed $line]} {
            puts stderr "derive: $path:$line_number still names a removed layer: [string range $line 0 120]"
            incr failures
        }
    }
}
foreach gds_layer $removed_gds {
    if {[regexp "<source>${gds_layer}/" [read_file $lyp_path]]} {
        puts stderr "derive: $lyp_path still shows GDS layer $gds_layer"
        incr failures
    }
}
if {$failures} {
    exit 1
}
puts "derive: seven-layer platform in $output"
