namespace eval sambalpuri {
    variable decoder ""
}

# JSON TEXT
proc sambalpuri::quote {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n \r \\r \t \\t} $text]\""
}

proc sambalpuri::array_of {values} {
    return "\[[join $values ,]\]"
}

proc sambalpuri::box_of {box} {
    return [array_of [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

# INPUT FAULTS
# A bad input ends the script with one reply line naming the file, which
# the package turns into its one-line error.
proc sambalpuri::input_fault {file fault} {
    puts "@@ \{\"ok\": false, \"input_error\": \{\"file\": [quote $file], \"fault\": [quote $fault]\}\}"
    flush stdout
    exit 2
}

proc sambalpuri::read_database {path} {
    if {![file readable $path]} {
        input_fault $path "the database cannot be read"
    }
    if {[catch {read_db $path} message]} {
        input_fault $path "the database cannot be read ($message)"
    }
    if {[ord::get_db_block] eq "NULL"} {
        input_fault $path "the database holds no block"
    }
}

# WIRE SEGMENTS
# Returns {layer x0 y0 x1 y1} for every straight piece of routed wire. The
# router writes each piece as its own path, so junctions and shorts only
# reset the last point; patches (RECT) are no segments.
proc sambalpuri::wire_segments {wire} {
    variable decoder
    if {$decoder eq ""} {
        set decoder [odb::dbWireDecoder]
    }
    set segments {}
    set layer ""
    set last {}
    $decoder begin $wire
    while {[set op [$decoder next]] != 12} {
        switch -- $op {
            0 - 1 - 2 {
                set layer [[$decoder getLayer] getName]
                set last {}
            }
            4 - 5 {
                set point [$decoder getPoint]
                if {[llength $last] == 2} {
                    lassign $last x0 y0
                    lassign $point x1 y1
                    if {$x0 != $x1 || $y0 != $y1} {
                        lappend segments [list $layer $x0 $y0 $x1 $y1]
                    }
                }
                set last [lrange $point 0 1]
            }
            6 - 7 {
                set layer [[$decoder getLayer] getName]
            }
        }
    }
    return $segments
}

proc sambalpuri::segment_length {segment} {
    lassign $segment layer x0 y0 x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# NET PINS
proc sambalpuri::net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list PIN [$bterm getName]]
    }
    return $pins
}

# DIGEST
# The canonical text has one line per instance, per net and per wired net,
# each group sorted by name; wiring figures come from wire_summary.
proc sambalpuri::wire_summary {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set segments [wire_segments $wire]
    set length 0
    foreach segment $segments {
        incr length [segment_length $segment]
    }
    return [list [llength $segments] $length $segments]
}

proc sambalpuri::canonical_text {block {wiring ""}} {
    set instances {}
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        lappend instances [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    set nets {}
    set wired {}
    foreach net [$block getNets] {
        set name [$net getName]
        set pins [lsort [lmap pin [net_pins $net] {join $pin /}]]
        lappend nets [list $name {*}$pins]
        if {$wiring ne "" && [dict exists $wiring $name]} {
            set summary [dict get $wiring $name]
        } else {
            set summary [wire_summary $net]
        }
        if {[llength $summary]} {
            lappend wired [list $name [lindex $summary 0] [lindex $summary 1]]
        }
    }
    set lines {}
    foreach line [lsort -index 0 $instances] {
        lappend lines "instance [join $line { }]"
    }
    foreach line [lsort -index 0 $nets] {
        lappend lines "net [join $line { }]"
    }
    foreach line [lsort -index 0 $wired] {
        lappend lines "wire [join $line { }]"
    }
    return "[join $lines \n]\n"
}

proc sambalpuri::digest {block folder {wiring ""}} {
    set path [file join $folder "canonical.[pid].txt"]
    set handle [open $path w]
    fconfigure $handle -translation lf -encoding utf-8
    puts -nonewline $handle [canonical_text $block $wiring]
    close $handle
    set sum [lindex [exec sha256sum $path] 0]
    file delete $path
    return "sha256:$sum"
}

# DESIGN DUMP
proc sambalpuri::gcell_index {pattern coordinate} {
    lassign $pattern origin count step
    set index [expr {($coordinate - $origin) / $step}]
    return [expr {max(0, min($count - 1, $index))}]
}

proc sambalpuri::dump_design {odb_path out_path} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set parts {}

    # HEADER
    lappend parts "\"top\": [quote [$block getName]]"
    lappend parts "\"dbu_per_micron\": [$block getDbUnitsPerMicron]"
    lappend parts "\"die\": [box_of [$block getDieArea]]"
    lappend parts "\"core\": [box_of [$block getCoreArea]]"

    # ROWS
    set rows {}
    set site ""
    foreach row [$block getRows] {
        if {$site eq ""} {
            set site [$row getSite]
        }
        lassign [$row getOrigin] x y
        lappend rows "\{\"name\": [quote [$row getName]], \"origin\": \[$x,$y\], \"orient\": [quote [$row getOrient]], \"sites\": [$row getSiteCount], \"step\": [$row getSpacing], \"site\": [quote [[$row getSite] getName]]\}"
    }
    if {$site eq ""} {
        error "the block has no rows"
    }
    lappend parts "\"site\": \{\"name\": [quote [$site getName]], \"width\": [$site getWidth], \"height\": [$site getHeight]\}"
    lappend parts "\"rows\": [array_of $rows]"

    # MASTERS
    set dbu [$block getDbUnitsPerMicron]
    set masters {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            set pins {}
            foreach mterm [$master getMTerms] {
                lappend pins "[quote [$mterm getName]]: \{\"direction\": [quote [$mterm getIoType]], \"use\": [quote [$mterm getSigType]]\}"
            }
            set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
            lappend masters "[quote [$master getName]]: \{\"width\": [$master getWidth], \"height\": [$master getHeight], \"area_um2\": $area, \"class\": [quote [$master getType]], \"pins\": \{[join $pins ,]\}\}"
        }
    }
    lappend parts "\"masters\": \{[join $masters ,\n]\}"

    # INSTANCES
    set instances {}
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        set halo [$inst getHalo]
        set halo [expr {$halo eq "NULL" ? "null" : [box_of $halo]}]
        set touch [expr {[$inst isDoNotTouch] ? "true" : "false"}]
        lappend instances "[quote [$inst getName]]: \{\"master\": [quote [[$inst getMaster] getName]], \"origin\": \[$x,$y\], \"orient\": [quote [$inst getOrient]], \"status\": [quote [$inst getPlacementStatus]], \"dont_touch\": $touch, \"bbox\": [box_of [$inst getBBox]], \"halo\": $halo\}"
    }
    lappend parts "\"instances\": \{[join $instances ,\n]\}"

    # PORTS AND MACRO PINS
    set ports {}
    foreach bterm [$block getBTerms] {
        lappend ports "[quote [$bterm getName]]: [quote [$bterm getIoType]]"
    }
    lappend parts "\"ports\": \{[join $ports ,\n]\}"
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend pins "[quote [[$iterm getMTerm] getName]]: \[$x,$y\]"
            }
        }
        lappend macros "[quote [$inst getName]]: \{[join $pins ,]\}"
    }
    lappend parts "\"macro_pins\": \{[join $macros ,\n]\}"

    # GCELL GRID
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        input_fault $odb_path "not globally routed: the block has no GCell grid"
    }
    if {[$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
        error "the GCell grid is not uniform"
    }
    set pattern_x [$grid getGridPatternX 0]
    set pattern_y [$grid getGridPatternY 0]
    set columns [lindex $pattern_x 1]
    set grid_rows [lindex $pattern_y 1]
    set step_x [lindex $pattern_x 2]
    set step_y [lindex $pattern_y 2]
    set usage_layers {Metal2 Metal3}
    foreach name $usage_layers {
        set used($name) [lrepeat [expr {$columns * $grid_rows}] 0.0]
    }

    # NETS AND WIRING
    set nets {}
    set wiring {}
    set unrouted 0
    foreach net [$block getNets] {
        set name [$net getName]
        set type [$net getSigType]
        set pins [net_pins $net]
        set summary [wire_summary $net]
        dict set wiring $name $summary
        set routed [expr {[llength $summary] ? "true" : "false"}]
        lassign $summary count length segments
        if {$count eq ""} {
            set count 0
            set length 0
        }
        if {$type ni {POWER GROUND} && ![$net isSpecial] && [llength $pins] > 1 && ![llength $summary]} {
            incr unrouted
        }
        foreach segment $segments {
            lassign $segment layer x0 y0 x1 y1
            if {$layer ni $usage_layers} {
                continue
            }
            if {$x0 == $x1} {
                set column [gcell_index $pattern_x $x0]
                set low [expr {min($y0, $y1)}]
                set high [expr {max($y0, $y1)}]
                for {set row [gcell_index $pattern_y $low]} {$row <= [gcell_index $pattern_y $high]} {incr row} {
                    set start [expr {[lindex $pattern_y 0] + $row * $step_y}]
                    set overlap [expr {min($high, $start + $step_y) - max($low, $start)}]
                    set index [expr {$row * $columns + $column}]
                    lset used($layer) $index [expr {[lindex $used($layer) $index] + double($overlap) / $step_y}]
                }
            } else {
                set row [gcell_index $pattern_y $y0]
                set low [expr {min($x0, $x1)}]
                set high [expr {max($x0, $x1)}]
                for {set column [gcell_index $pattern_x $low]} {$column <= [gcell_index $pattern_x $high]} {incr column} {
                    set start [expr {[lindex $pattern_x 0] + $column * $step_x}]
                    set overlap [expr {min($high, $start + $step_x) - max($low, $start)}]
                    set index [expr {$row * $columns + $column}]
                    lset used($layer) $index [expr {[lindex $used($layer) $index] + double($overlap) / $step_x}]
                }
            }
        }
        set touch [expr {[$net isDoNotTouch] ? "true" : "false"}]
        set special [expr {[$net isSpecial] ? "true" : "false"}]
        set pin_text [lmap pin $pins {array_of [lmap part $pin {quote $part}]}]
        lappend nets "[quote $name]: \{\"type\": [quote $type], \"dont_touch\": $touch, \"special\": $special, \"pins\": [array_of $pin_text], \"routed\": $routed, \"wire_length\": $length, \"wire_segments\": $count\}"
    }
    lappend parts "\"nets\": \{[join $nets ,\n]\}"
    lappend parts "\"unrouted_nets\": $unrouted"

    # BLOCKAGES
    set blockages {}
    foreach blockage [$block getBlockages] {
        set soft [expr {[$blockage isSoft] ? "true" : "false"}]
        lappend blockages "\{\"bbox\": [box_of [$blockage getBBox]], \"soft\": $soft\}"
    }
    lappend parts "\"blockages\": [array_of $blockages]"

    # GCELL USAGE
    # Usage counts tracks' worth of detailed-route wire; capacity is the
    # global router's, as it stored it in the grid.
    set grid_x {}
    for {set column 0} {$column < $columns} {incr column} {
        lappend grid_x [expr {[lindex $pattern_x 0] + $column * $step_x}]
    }
    set grid_y {}
    for {set row 0} {$row < $grid_rows} {incr row} {
        lappend grid_y [expr {[lindex $pattern_y 0] + $row * $step_y}]
    }
    set usage {}
    foreach name $usage_layers {
        set layer [$tech findLayer $name]
        set cells {}
        for {set row 0} {$row < $grid_rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                set value [lindex $used($name) [expr {$row * $columns + $column}]]
                lappend cells "\[[format %.3f $value],[$grid getCapacity $layer $column $row]\]"
            }
        }
        lappend usage "[quote $name]: [array_of $cells]"
    }
    lappend parts "\"gcells\": \{\"x\": [array_of $grid_x], \"y\": [array_of $grid_y], \"source\": \"wires\", \"order\": \"row-major, x fastest\", \"usage\": \{[join $usage ,]\}\}"

    # DIGEST
    lappend parts "\"digest\": [quote [digest $block [file dirname $out_path] $wiring]]"

    set handle [open $out_path w]
    fconfigure $handle -encoding utf-8
    puts $handle "\{[join $parts ,\n]\}"
    close $handle
}

# MAIN
if {![info exists ::sambalpuri_procs_only]} {
    sambalpuri::read_database $::env(SAMBALPURI_ODB)
    sambalpuri::dump_design $::env(SAMBALPURI_ODB) $::env(SAMBALPURI_DUMP_JSON)
}
