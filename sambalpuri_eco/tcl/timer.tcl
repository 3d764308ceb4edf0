set ::sambalpuri_procs_only 1
source [file join [file dirname [info script]] dump.tcl]
package require json

namespace eval timer {
    variable scene ""
    variable wire_cap_pf_per_um 0.0
    variable wire_res_ohm_per_um 0.0
    variable spef_path ""
    variable spef_divider "/"
    variable spef_header ""
    variable spef_names
    variable spef_ids
    variable spef_offsets
    variable damaged
    variable lumped
    variable wire_scale
    variable from_pins 0
    variable stack {}
    variable undo_log {}
    variable edit_nets {}
    variable mini_count 0
    variable workdir ""
    variable replies ""
    # ELECTRICAL CACHE
    # The slew, capacitance and fanout violators of the current state, keyed
    # by "kind pin" with the pin's net as value. A what-if edit rechecks only
    # the nets it changed and the nets one cell downstream of them; a
    # summary request checks the whole design again.
    variable electrical_cache {}
    variable electrical_valid 0
    variable dirty_nets {}
    variable region_limit 400
}

# REPLIES
proc timer::number {value} {
    if {![string is double -strict $value] || abs($value) >= 1e29} {
        return null
    }
    return [format %.9g $value]
}

proc timer::object {pairs} {
    set fields {}
    foreach {key value} $pairs {
        lappend fields "[sambalpuri::quote $key]: $value"
    }
    return "\{[join $fields {, }]\}"
}

# OpenROAD's own stdout channel mangles lines longer than a few thousand
# characters, so replies go out through a channel of their own.
proc timer::reply {text} {
    variable replies
    if {$replies eq ""} {
        set replies [open /dev/stdout w]
        fconfigure $replies -translation lf -encoding utf-8 -buffering full
    }
    puts $replies "@@ $text"
    flush $replies
}

# NAMES
# Replies name objects as the database does, so that they match the design
# dump; requests may use either form.
proc timer::pin_name {pin} {
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    set iterm [sta::sta_to_db_pin $pin]
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc timer::pin_net_name {pin} {
    if {[$pin is_top_level_port]} {
        set term [[ord::get_db_block] findBTerm [get_full_name $pin]]
    } else {
        set term [sta::sta_to_db_pin $pin]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        return ""
    }
    return [[$term getNet] getName]
}

proc timer::find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set found [get_cells -quiet $name]
        if {[llength $found] == 1} {
            set inst [sta::sta_to_db_inst $found]
        }
    }
    if {$inst eq "NULL"} {
        error "instance $name does not exist"
    }
    return $inst
}

proc timer::find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set found [get_nets -quiet $name]
        if {[llength $found] == 1} {
            set net [sta::sta_to_db_net $found]
        }
    }
    if {$net eq "NULL"} {
        error "net $name does not exist"
    }
    return $net
}

proc timer::find_term {name} {
    set block [ord::get_db_block]
    set cut [string last / $name]
    if {$cut > 0} {
        set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            set found [get_cells -quiet [string range $name 0 [expr {$cut - 1}]]]
            if {[llength $found] == 1} {
                set inst [sta::sta_to_db_inst $found]
            }
        }
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
            if {$iterm ne "NULL"} {
                return [list iterm [$inst getName] [string range $name [expr {$cut + 1}] end]]
            }
        }
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        return [list bterm $name]
    }
    error "pin $name does not exist"
}

proc timer::term_object {term} {
    set block [ord::get_db_block]
    if {[lindex $term 0] eq "iterm"} {
        return [[$block findInst [lindex $term 1]] findITerm [lindex $term 2]]
    }
    return [$block findBTerm [lindex $term 1]]
}

proc timer::term_net {term} {
    set net [[term_object $term] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc timer::find_sta_pin {name} {
    set term [find_term $name]
    if {[lindex $term 0] eq "bterm"} {
        return [sta::get_port_pin_error pin [lindex $term 1]]
    }
    return [get_pins "[lindex $term 1]/[lindex $term 2]"]
}

# SPEF SECTIONS
# The SPEF is indexed once, so that a net whose reduced model could not be
# saved before an edit gets its extracted parasitics back on undo.
proc timer::index_spef {path} {
    variable spef_path
    variable spef_header
    variable spef_names
    variable spef_ids
    variable spef_offsets
    variable spef_divider
    set spef_path $path
    set handle [open $path r]
    fconfigure $handle -translation binary
    set text [read $handle]
    close $handle
    set map_start [string first "\n*NAME_MAP" $text]
    set first_net [string first "\n*D_NET " $text]
    if {$map_start < 0 || $first_net < 0} {
        error "$path has no name map or no net"
    }
    set spef_header [string range $text 0 $map_start]
    regexp -line {^\*DIVIDER\s+(\S)} $spef_header -> spef_divider
    set map_end $first_net
    foreach section {"\n*PORTS" "\n*POWER_NETS" "\n*GROUND_NETS"} {
        set at [string first $section $text $map_start]
        if {$at > 0 && $at < $map_end} {
            set map_end $at
        }
    }
    foreach line [split [string range $text [expr {$map_start + 10}] $map_end] \n] {
        if {[regexp {^(\*\d+)\s+(\S+)} $line -> id name]} {
            set spef_names($id) $name
            set spef_ids([string map {\\ {}} $name]) $id
        }
    }
    set at $first_net
    while {$at >= 0} {
        set start [expr {$at + 1}]
        set line_end [string first \n $text $start]
        set id [lindex [string range $text $start $line_end] 1]
        set at [string first "\n*D_NET " $text $line_end]
        set stop [expr {$at < 0 ? [string length $text] : $at}]
        set spef_offsets($id) [list $start [expr {$stop - $start}]]
    }
}

proc timer::spef_section {net_name} {
    variable spef_path
    variable spef_ids
    variable spef_offsets
    set plain [string map {\\ {}} $net_name]
    if {![info exists spef_ids($plain)] || ![info exists spef_offsets($spef_ids($plain))]} {
        return ""
    }
    lassign $spef_offsets($spef_ids($plain)) start length
    set handle [open $spef_path r]
    fconfigure $handle -translation binary
    seek $handle $start
    set text [read $handle $length]
    close $handle
    return $text
}

proc timer::read_spef_file {path increment} {
    variable spef_divider
    sta::set_path_divider $spef_divider
    set code [catch {
        if {$increment} {
            read_spef -increment $path
        } else {
            read_spef $path
        }
    } message options]
    sta::set_path_divider /
    return -options $options $message
}

proc timer::read_sections {sections} {
    variable spef_header
    variable spef_names
    variable workdir
    variable mini_count
    set used {}
    foreach section $sections {
        foreach token [regexp -all -inline {\*\d+} $section] {
            dict set used $token 1
        }
    }
    set path [file join $workdir "restore.[pid].[incr mini_count].spef"]
    set handle [open $path w]
    fconfigure $handle -translation binary
    puts -nonewline $handle $spef_header
    puts $handle "\n*NAME_MAP"
    foreach token [dict keys $used] {
        if {[info exists spef_names($token)]} {
            puts $handle "$token $spef_names($token)"
        }
    }
    puts $handle ""
    foreach section $sections {
        puts -nonewline $handle $section
    }
    close $handle
    if {[catch {read_spef_file $path 1} message]} {
        error "the extracted sections in $path cannot be read ($message)"
    }
    file delete $path
}

# REDUCED PARASITICS
# The delay calculator works on each driver's reduced model (a pi model and
# an Elmore delay per load). Reading parasitics again would make it start
# over on the whole design, so an edit saves the reduced models of the nets
# it touches and undo puts them back; moving a pin also damages the net's
# extracted network for good, so a damaged net's model is always set here.
proc timer::sta_net {net_name} {
    set net [get_nets -quiet $net_name]
    return [expr {[llength $net] == 1 ? $net : ""}]
}

# A pin or a top-level port's pin, or "" when the name has none.
proc timer::sta_pin {name} {
    if {[catch {sta::get_port_pin_error pin $name} pin]} {
        return ""
    }
    return $pin
}

proc timer::driver_of {net} {
    set drivers [sta::net_driver_pins $net]
    return [expr {[llength $drivers] ? [lindex $drivers 0] : ""}]
}

proc timer::snapshot {net_name} {
    variable scene
    set net [sta_net $net_name]
    if {$net eq ""} {
        return {}
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return {}
    }
    set pi {}
    set elmore {}
    set complete 1
    foreach rf {rise fall} {
        foreach min_max {min max} {
            set values [sta::find_pi_elmore $driver $rf $min_max]
            if {[llength $values] == 3} {
                dict set pi "$rf $min_max" $values
            } else {
                set complete 0
            }
            foreach load [sta::net_load_pins $net] {
                set value [sta::find_elmore $driver $load $rf $min_max]
                if {$value ne ""} {
                    lappend elmore [list [get_full_name $load] $rf $min_max $value]
                }
            }
        }
    }
    return [dict create driver [get_full_name $driver] pi $pi elmore $elmore complete $complete \
        wire [$net wire_capacitance $scene max] pins [$net pin_capacitance $scene max] \
        span [half_perimeter_um [[ord::get_db_block] findNet $net_name]]]
}

proc timer::set_reduced {driver pi elmore} {
    dict for {key values} $pi {
        lassign $key rf min_max
        sta::set_pi_model_cmd $driver $rf $min_max {*}$values
    }
    foreach item $elmore {
        lassign $item name rf min_max value
        set load [sta_pin $name]
        if {$load ne ""} {
            sta::set_elmore_cmd $driver $load $rf $min_max $value
        }
    }
}

proc timer::restore {net_name snapshot} {
    if {![dict size $snapshot] || [[ord::get_db_block] findNet $net_name] eq "NULL"} {
        return
    }
    if {![dict get $snapshot complete]} {
        set section [spef_section $net_name]
        if {$section ne ""} {
            read_sections [list $section]
            return
        }
    }
    set driver [sta_pin [dict get $snapshot driver]]
    if {$driver ne ""} {
        set_reduced $driver [dict get $snapshot pi] [dict get $snapshot elmore]
    }
}

# ESTIMATES
proc timer::is_iterm {term} {
    return [string match *_p_odb__dbITerm $term]
}

# The centre of the pin's own shapes: a macro's pins lie far from its centre.
proc timer::term_location {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc timer::net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend terms $iterm
        }
    }
    return [concat $terms [$net getBTerms]]
}

proc timer::half_perimeter_um {net} {
    if {$net eq "NULL"} {
        return 0.0
    }
    set xs {}
    set ys {}
    foreach term [net_terms $net] {
        lassign [term_location $term] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

proc timer::sta_pin_location {pin} {
    if {[$pin is_top_level_port]} {
        return [term_location [[ord::get_db_block] findBTerm [get_full_name $pin]]]
    }
    return [term_location [sta::sta_to_db_pin $pin]]
}

# A net that an edit made gets a lumped wire from its pins' half-perimeter.
proc timer::estimate_lumped {net_name} {
    variable lumped
    variable wire_cap_pf_per_um
    set net [[ord::get_db_block] findNet $net_name]
    set cap [expr {[half_perimeter_um $net] * $wire_cap_pf_per_um}]
    set_load [format %.9g $cap] [sta_net $net_name]
    set lumped($net_name) $cap
}

# An existing net keeps its extracted reduced model, with the far
# capacitance moved by the change in pin load and in half-perimeter wire
# (plus the wire of a net merged into it), renamed loads keeping their
# Elmore delays and new loads getting the delay of a straight wire.
proc timer::estimate_adjusted {net_name snapshot renames merged} {
    variable scene
    variable wire_cap_pf_per_um
    variable wire_res_ohm_per_um
    set net [sta_net $net_name]
    if {$net eq "" || ![dict size $snapshot]} {
        return
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return
    }
    set unit_cap [expr {$wire_cap_pf_per_um * 1e-12}]
    set span [half_perimeter_um [[ord::get_db_block] findNet $net_name]]
    set extra_wire 0.0
    set delays {}
    foreach item [dict get $snapshot elmore] {
        lassign $item name rf min_max value
        set renamed [expr {[dict exists $renames $name] ? [dict get $renames $name] : $name}]
        dict set delays [list $renamed $rf $min_max] $value
    }
    foreach other $merged {
        set extra_wire [expr {$extra_wire + [dict get $other wire]}]
        foreach item [dict get $other elmore] {
            lassign $item name rf min_max value
            dict set delays [list $name $rf $min_max] $value
        }
    }
    set pins [$net pin_capacitance $scene max]
    set delta [expr {$pins - [dict get $snapshot pins] + $extra_wire + $unit_cap * ($span - [dict get $snapshot span])}]
    set pi {}
    dict for {key values} [dict get $snapshot pi] {
        lassign $values c2 rpi c1
        dict set pi $key [list $c2 $rpi [expr {max($c1 + $delta, 1e-18)}]]
    }
    lassign [sta_pin_location $driver] x0 y0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set elmore {}
    foreach load [sta::net_load_pins $net] {
        set name [get_full_name $load]
        lassign [sta_pin_location $load] x y
        set length [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]
        set straight [expr {$wire_res_ohm_per_um * $length * $unit_cap * $length / 2}]
        foreach rf {rise fall} {
            foreach min_max {min max} {
                set key [list $name $rf $min_max]
                lappend elmore [list $name $rf $min_max [expr {[dict exists $delays $key] ? [dict get $delays $key] : $straight}]]
            }
        }
    }
    set_reduced $driver $pi $elmore
}

# A net whose pins moved loses its extracted model for the half-perimeter
# wire of its pins, scaled by the net's calibration: half the wire at the
# driver, the rest and the pins behind the wire's resistance, and a straight
# wire's Elmore delay to each load.
proc timer::estimate_pins {net_name} {
    variable scene
    variable damaged
    variable wire_scale
    variable wire_cap_pf_per_um
    variable wire_res_ohm_per_um
    set net [sta_net $net_name]
    if {$net eq ""} {
        return
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        return
    }
    set scale [expr {[info exists wire_scale($net_name)] ? $wire_scale($net_name) : 1.0}]
    set unit_cap [expr {$wire_cap_pf_per_um * 1e-12 * $scale}]
    set unit_res [expr {$wire_res_ohm_per_um * $scale}]
    set span [half_perimeter_um [[ord::get_db_block] findNet $net_name]]
    set wire [expr {$unit_cap * $span}]
    set far [expr {max($wire / 2 + [$net pin_capacitance $scene max], 1e-18)}]
    set pi {}
    foreach rf {rise fall} {
        foreach min_max {min max} {
            dict set pi "$rf $min_max" [list [expr {$wire / 2}] [expr {$unit_res * $span}] $far]
        }
    }
    lassign [sta_pin_location $driver] x0 y0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set elmore {}
    foreach load [sta::net_load_pins $net] {
        lassign [sta_pin_location $load] x y
        set length [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]
        set delay [expr {$unit_res * $length * $unit_cap * $length / 2}]
        foreach rf {rise fall} {
            foreach min_max {min max} {
                lappend elmore [list [get_full_name $load] $rf $min_max $delay]
            }
        }
    }
    set_reduced $driver $pi $elmore
    # The timer would reduce the extracted network again at the next change
    # of a pin's load and lose the estimate, so a later resize sets it again.
    set damaged($net_name) 1
}

# The calibration is the extracted wire over the half-perimeter estimate at
# the pins the net had in the extraction, so it is taken at the first touch,
# before any edit has moved them. It is held between 0.5 and 2, because the
# wire of a net of a few microns is mostly pin access.
proc timer::calibrate {net_name snapshot} {
    variable wire_scale
    variable wire_cap_pf_per_um
    if {[info exists wire_scale($net_name)] || ![dict size $snapshot]} {
        return
    }
    set estimate [expr {[dict get $snapshot span] * $wire_cap_pf_per_um * 1e-12}]
    set scale 1.0
    if {$estimate > 0 && [dict get $snapshot wire] > 0} {
        set scale [expr {min(max([dict get $snapshot wire] / $estimate, 0.5), 2.0)}]
    }
    set wire_scale($net_name) $scale
}

# Records a net's state before an edit changes it; renames maps a load that
# takes another's place to the one it replaces. The first touch of a net in
# an edit counts.
proc timer::touch {net_name {renames {}}} {
    variable edit_nets
    variable lumped
    variable undo_log
    dirty_net $net_name
    if {[dict exists $edit_nets $net_name]} {
        return
    }
    if {[info exists lumped($net_name)]} {
        lappend undo_log [list lumped $net_name $lumped($net_name)]
        dict set edit_nets $net_name [list lumped {} {}]
        return
    }
    set snapshot [snapshot $net_name]
    calibrate $net_name $snapshot
    lappend undo_log [list reduced $net_name $snapshot]
    dict set edit_nets $net_name [list adjusted $snapshot $renames]
}

proc timer::merge_into {net_name other_net} {
    variable edit_nets
    set entry [dict get $edit_nets $net_name]
    set other [lindex [dict get $edit_nets $other_net] 1]
    if {[dict size $other]} {
        lappend entry $other
        dict set edit_nets $net_name $entry
    }
}

proc timer::finish_estimates {} {
    variable edit_nets
    variable lumped
    variable from_pins
    dict for {net_name entry} $edit_nets {
        if {[[ord::get_db_block] findNet $net_name] eq "NULL"} {
            continue
        }
        lassign $entry how snapshot renames
        if {$how eq "lumped"} {
            estimate_lumped $net_name
        } elseif {$from_pins} {
            estimate_pins $net_name
        } else {
            estimate_adjusted $net_name $snapshot $renames [lrange $entry 3 end]
        }
    }
}

# DATABASE EDITS
# Each primitive logs its inverse, so undo replays the log backwards.
proc timer::connect {term net_name} {
    variable undo_log
    variable damaged
    set object [term_object $term]
    set before [term_net $term]
    foreach name [list $before $net_name] {
        if {$name ne ""} {
            set damaged($name) 1
        }
    }
    dirty_net $before
    dirty_net $net_name
    if {$before ne ""} {
        $object disconnect
    }
    if {$net_name ne ""} {
        $object connect [[ord::get_db_block] findNet $net_name]
    }
    lappend undo_log [list connect $term $before]
}

proc timer::create_net {name} {
    variable undo_log
    variable lumped
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    odb::dbNet_create [ord::get_db_block] $name
    lappend undo_log [list destroy_net $name]
    set lumped($name) 0.0
}

proc timer::destroy_net {name} {
    variable undo_log
    set net [[ord::get_db_block] findNet $name]
    if {[llength [net_terms $net]]} {
        error "net $name still has pins"
    }
    odb::dbNet_destroy $net
    lappend undo_log [list create_net $name]
}

proc timer::create_inst {name master_name site} {
    variable undo_log
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL"} {
        error "instance $name exists already"
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "master $master_name does not exist"
    }
    if {[llength $site] != 3} {
        error "site must be \[x, y, orient\]"
    }
    set inst [odb::dbInst_create $block $master $name]
    lassign $site x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend undo_log [list destroy_inst $name]
    return $inst
}

proc timer::destroy_inst {name} {
    variable undo_log
    set inst [[ord::get_db_block] findInst $name]
    lassign [$inst getLocation] x y
    set record [list create_inst $name [[$inst getMaster] getName] [list $x $y [$inst getOrient]] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
    lappend undo_log $record
}

proc timer::swap_master {name master_name} {
    variable undo_log
    set inst [find_inst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "master $master_name does not exist"
    }
    set before [[$inst getMaster] getName]
    dirty_inst $inst
    if {![$inst swapMaster $master]} {
        error "$master_name does not fit the pins of $name"
    }
    lappend undo_log [list swap_master $name $before]
}

proc timer::move_inst {name site} {
    variable undo_log
    set inst [find_inst $name]
    if {[llength $site] != 3} {
        error "site must be \[x, y, orient\]"
    }
    lassign [$inst getLocation] x y
    dirty_inst $inst
    lappend undo_log [list move_inst $name [list $x $y [$inst getOrient]]]
    lassign $site x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
}

proc timer::replay {entry} {
    variable lumped
    set block [ord::get_db_block]
    switch -- [lindex $entry 0] {
        connect {
            set object [term_object [lindex $entry 1]]
            dirty_net [lindex $entry 2]
            if {[$object getNet] ne "NULL"} {
                dirty_net [[$object getNet] getName]
                $object disconnect
            }
            if {[lindex $entry 2] ne ""} {
                $object connect [$block findNet [lindex $entry 2]]
            }
        }
        destroy_net {
            odb::dbNet_destroy [$block findNet [lindex $entry 1]]
            unset -nocomplain lumped([lindex $entry 1])
        }
        create_net {
            odb::dbNet_create $block [lindex $entry 1]
        }
        destroy_inst {
            odb::dbInst_destroy [$block findInst [lindex $entry 1]]
        }
        create_inst {
            lassign $entry kind name master_name site status
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
            lassign $site x y orient
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus $status
        }
        swap_master {
            dirty_inst [$block findInst [lindex $entry 1]]
            [$block findInst [lindex $entry 1]] swapMaster [[ord::get_db] findMaster [lindex $entry 2]]
        }
        move_inst {
            set inst [$block findInst [lindex $entry 1]]
            dirty_inst $inst
            lassign [lindex $entry 2] x y orient
            $inst setOrient $orient
            $inst setLocation $x $y
        }
        reduced {
            dirty_net [lindex $entry 1]
            restore [lindex $entry 1] [lindex $entry 2]
        }
        lumped {
            lassign $entry kind net_name cap
            dirty_net $net_name
            if {[$block findNet $net_name] ne "NULL"} {
                set_load [format %.9g $cap] [sta_net $net_name]
                set lumped($net_name) $cap
            }
        }
    }
}

# MASTER PINS
proc timer::signal_pins {master_name direction} {
    set found {}
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
            lappend found [$mterm getName]
        }
    }
    return $found
}

proc timer::single_pin {master_name direction} {
    set pins [signal_pins $master_name $direction]
    if {[llength $pins] != 1} {
        error "$master_name has [llength $pins] [string tolower $direction] pins, not one"
    }
    return [lindex $pins 0]
}

proc timer::instance_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $nets} {
            lappend nets [$net getName]
        }
    }
    return $nets
}

# WHAT-IF EDITS
proc timer::edit_resize {edit} {
    variable damaged
    set inst [find_inst [dict get $edit instance]]
    # The timer redoes an intact net's reduction when a pin's load changes,
    # but a damaged net's network would give it wrong figures.
    foreach net_name [instance_nets $inst] {
        if {[info exists damaged($net_name)]} {
            touch $net_name
        }
    }
    swap_master [$inst getName] [dict get $edit master]
}

proc timer::edit_move {edit} {
    set inst [find_inst [dict get $edit instance]]
    foreach net_name [instance_nets $inst] {
        touch $net_name
    }
    move_inst [$inst getName] [dict get $edit site]
}

proc timer::edit_insert_buffer {edit} {
    set net [find_net [dict get $edit net]]
    set net_name [$net getName]
    set loads {}
    foreach load [dict get $edit loads] {
        set term [find_term $load]
        if {[term_net $term] ne $net_name} {
            error "$load is not on net $net_name"
        }
        lappend loads $term
    }
    if {![llength $loads]} {
        error "insert_buffer needs loads"
    }
    set master [dict get $edit master]
    set name [dict get $edit instance]
    set new_net [dict get $edit new_net]
    touch $net_name
    create_inst $name $master [dict get $edit site]
    create_net $new_net
    touch $new_net
    connect [list iterm $name [single_pin $master INPUT]] $net_name
    connect [list iterm $name [single_pin $master OUTPUT]] $new_net
    foreach term $loads {
        connect $term $new_net
    }
}

proc timer::edit_remove_buffer {edit} {
    set inst [find_inst [dict get $edit instance]]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set input [list iterm $name [single_pin $master INPUT]]
    set output [list iterm $name [single_pin $master OUTPUT]]
    set input_net [term_net $input]
    set output_net [term_net $output]
    if {$input_net eq "" || $output_net eq ""} {
        error "$name is not connected on both sides"
    }
    set net [[ord::get_db_block] findNet $output_net]
    if {[llength [$net getBTerms]]} {
        error "the output net of $name is a port"
    }
    touch $input_net
    touch $output_net
    merge_into $input_net $output_net
    foreach term [net_terms $net] {
        if {[is_iterm $term]} {
            set ref [list iterm [[$term getInst] getName] [[$term getMTerm] getName]]
        } else {
            set ref [list bterm [$term getName]]
        }
        if {$ref ne $output} {
            connect $ref $input_net
        }
    }
    connect $output ""
    connect $input ""
    destroy_net $output_net
    destroy_inst $name
}

proc timer::edit_swap_pins {edit} {
    set inst [find_inst [dict get $edit instance]]
    set name [$inst getName]
    set pins [dict get $edit pins]
    if {[llength $pins] != 2} {
        error "swap_pins needs two pins"
    }
    lassign $pins first second
    set first_term [list iterm $name $first]
    set second_term [list iterm $name $second]
    foreach pin $pins {
        if {[$inst findITerm $pin] eq "NULL"} {
            error "$name has no pin $pin"
        }
    }
    set first_net [term_net $first_term]
    set second_net [term_net $second_term]
    if {$first_net eq "" || $second_net eq ""} {
        error "both pins of $name must be connected"
    }
    set sta_name [get_full_name [get_cells $name]]
    touch $first_net [dict create "$sta_name/$first" "$sta_name/$second"]
    touch $second_net [dict create "$sta_name/$second" "$sta_name/$first"]
    connect $first_term $second_net
    connect $second_term $first_net
}

proc timer::edit_clone {edit} {
    set inst [find_inst [dict get $edit instance]]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set output [single_pin $master OUTPUT]
    set output_net [term_net [list iterm $name $output]]
    set loads {}
    foreach load [dict get $edit loads] {
        set term [find_term $load]
        if {[term_net $term] ne $output_net} {
            error "$load is not on net $output_net"
        }
        lappend loads $term
    }
    if {![llength $loads]} {
        error "clone needs loads"
    }
    set clone [dict get $edit new_instance]
    set new_net [dict get $edit new_net]
    touch $output_net
    set inputs {}
    foreach pin [signal_pins $master INPUT] {
        set net_name [term_net [list iterm $name $pin]]
        if {$net_name ne ""} {
            touch $net_name
            lappend inputs $pin $net_name
        }
    }
    create_inst $clone $master [dict get $edit site]
    create_net $new_net
    touch $new_net
    foreach {pin net_name} $inputs {
        connect [list iterm $clone $pin] $net_name
    }
    connect [list iterm $clone $output] $new_net
    foreach term $loads {
        connect $term $new_net
    }
}

proc timer::edit_diode {edit} {
    set net [find_net [dict get $edit net]]
    set name [dict get $edit instance]
    touch [$net getName]
    create_inst $name [dict get $edit master] [dict get $edit site]
    connect [list iterm $name [dict get $edit pin]] [$net getName]
}

proc timer::edit {edit} {
    variable stack
    variable undo_log
    variable edit_nets
    variable from_pins
    set op [dict get $edit op]
    if {[info commands ::timer::edit_$op] eq ""} {
        error "unknown edit op '$op'"
    }
    set undo_log {}
    set edit_nets {}
    set from_pins [expr {$op eq "move" || ([dict exists $edit estimate] && [dict get $edit estimate] eq "pins")}]
    if {[catch {
        edit_$op $edit
        finish_estimates
    } message options]} {
        # A failed edit leaves nothing behind.
        rollback $undo_log
        return -options $options $message
    }
    lappend stack $undo_log
    if {[dict exists $edit quiet] && [dict get $edit quiet]} {
        return [object [list quiet true]]
    }
    return [summary incremental]
}

proc timer::rollback {log} {
    foreach entry [lreverse $log] {
        replay $entry
    }
}

proc timer::undo {{quiet 0}} {
    variable stack
    if {![llength $stack]} {
        error "no edit to undo"
    }
    set log [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    rollback $log
    if {$quiet} {
        return [object [list quiet true]]
    }
    return [summary incremental]
}

proc timer::keep {} {
    variable stack
    set count [llength $stack]
    set stack {}
    return [object [list kept $count]]
}

# TIMING FIGURES
proc timer::electrical {{net ""}} {
    set scope {}
    if {$net ne ""} {
        set scope [list -net $net]
    }
    sta::redirect_string_begin
    set code [catch {report_check_types {*}$scope -max_slew -max_capacitance -max_fanout -violators -digits 6} message]
    set text [sta::redirect_string_end]
    if {$code} {
        error $message
    }
    set found {}
    set kind ""
    set state header
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> section]} {
            set kind [dict get {slew slew capacitance cap fanout fanout} $section]
            set state columns
            continue
        }
        if {$state eq "columns" && [regexp {^Pin\s+Limit\s+(Slew|Cap|Fanout)\s+Slack\s*$} $line]} {
            set state rule
            continue
        }
        if {$state eq "rule" && [regexp {^-+$} $line]} {
            set state rows
            continue
        }
        # The fanout table leaves its slack column empty at six digits.
        if {$state eq "rows" && [regexp {^(\S+)\s+(\S+)\s+(\S+)(?:\s+\S+)?\s+\(VIOLATED\)$} $line -> pin_name limit value]} {
            set pin [sta_pin $pin_name]
            if {$pin eq ""} {
                error "electrical report names an unknown pin: $line"
            }
            lappend found [list [pin_name $pin] [pin_net_name $pin] $kind $value $limit]
            continue
        }
        error "electrical report line not understood: $line"
    }
    return $found
}

# DIRTY NETS
proc timer::dirty_net {name} {
    variable dirty_nets
    if {$name ne ""} {
        dict set dirty_nets $name 1
    }
}

proc timer::dirty_inst {inst} {
    foreach name [instance_nets $inst] {
        dirty_net $name
    }
}

# ELECTRICAL COUNTS
proc timer::electrical_full {} {
    variable electrical_cache
    variable electrical_valid
    variable dirty_nets
    set electrical_cache {}
    set items [electrical]
    foreach item $items {
        lassign $item pin net kind
        dict set electrical_cache "$kind $pin" $net
    }
    set electrical_valid 1
    set dirty_nets {}
    return $items
}

proc timer::region {} {
    # The changed nets that still exist, and the output nets of the cells
    # that they drive: a changed input slew moves those cells' output slews.
    # The per-net report leaves out top-level ports and a cell's unconnected
    # outputs, so a region that holds either is not counted on its own ("").
    variable dirty_nets
    set block [ord::get_db_block]
    set region {}
    foreach name [dict keys $dirty_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return ""
        }
        dict set region $name 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            foreach other [$inst getITerms] {
                if {[$other getIoType] ne "OUTPUT" || [[$other getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                set out [$other getNet]
                if {$out eq "NULL"} {
                    if {[[$inst getMaster] getType] eq "BLOCK"} {
                        continue
                    }
                    return ""
                }
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[$out getSigType] ni {POWER GROUND}} {
                    if {[llength [$out getBTerms]]} {
                        return ""
                    }
                    dict set region [$out getName] 1
                }
            }
        }
    }
    return [dict keys $region]
}

proc timer::electrical_counts {how} {
    variable electrical_cache
    variable electrical_valid
    variable dirty_nets
    variable region_limit
    if {$how ne "incremental" || !$electrical_valid || [dict size $dirty_nets] > $region_limit} {
        electrical_full
    } else {
        set region [region]
        if {$region eq ""} {
            electrical_full
            return [electrical_tally]
        }
        set stale [dict merge $dirty_nets [dict create {*}[concat {*}[lmap name $region {list $name 1}]]]]
        dict for {key net} $electrical_cache {
            if {[dict exists $stale $net]} {
                dict unset electrical_cache $key
            }
        }
        set nets [lmap name $region {sta_net $name}]
        if {"" in $nets} {
            # A net that the timer cannot name is checked with the whole design.
            electrical_full
        } else {
            foreach net $nets {
                foreach item [electrical $net] {
                    lassign $item pin net_name kind
                    dict set electrical_cache "$kind $pin" $net_name
                }
            }
            set dirty_nets {}
        }
    }
    return [electrical_tally]
}

proc timer::electrical_tally {} {
    variable electrical_cache
    set counts {slew 0 cap 0 fanout 0}
    foreach key [dict keys $electrical_cache] {
        dict incr counts [lindex $key 0]
    }
    return $counts
}

proc timer::electrical_reply {} {
    set items {}
    foreach item [electrical_full] {
        lassign $item pin net kind value limit
        lappend items [object [list pin [sambalpuri::quote $pin] net [sambalpuri::quote $net] \
            kind [sambalpuri::quote $kind] value [number $value] limit [number $limit]]]
    }
    return [object [list violations "\[[join $items {, }]\]"]]
}

proc timer::summary {{how full}} {
    set counts [electrical_counts $how]
    return [object [list \
        wns [number [worst_slack -max]] \
        tns [number [total_negative_slack -max]] \
        hold_wns [number [worst_slack -min]] \
        hold_tns [number [total_negative_slack -min]] \
        setup_count [sta::endpoint_violation_count max] \
        hold_count [sta::endpoint_violation_count min] \
        slew_count [dict get $counts slew] \
        cap_count [dict get $counts cap] \
        fanout_count [dict get $counts fanout]]]
}

proc timer::slack_property {pin check} {
    set value [get_property $pin [expr {$check eq "setup" ? "slack_max" : "slack_min"}]]
    return [number $value]
}

proc timer::check_name {check} {
    if {$check ni {setup hold}} {
        error "check must be setup or hold, not '$check'"
    }
    return $check
}

proc timer::endpoints {check limit} {
    set check [check_name $check]
    set found {}
    foreach pin [sta::endpoints] {
        set slack [slack_property $pin $check]
        if {$slack ne "null" && $slack < $limit} {
            lappend found "\[[sambalpuri::quote [pin_name $pin]], $slack\]"
        }
    }
    return [object [list endpoints "\[[join $found {, }]\]"]]
}

# One figure for each named pin, as a JSON object under key.
proc timer::pin_figures {key names figure} {
    set found {}
    foreach name $names {
        set pin [find_sta_pin $name]
        lappend found "[sambalpuri::quote $name]: [$figure $pin]"
    }
    return [object [list $key "\{[join $found {, }]\}"]]
}

proc timer::slack_pair {pin} {
    return "\[[slack_property $pin setup], [slack_property $pin hold]\]"
}

proc timer::worst_slew {pin} {
    return [number [get_property $pin slew_max]]
}

proc timer::slacks {names} {
    return [pin_figures slacks $names slack_pair]
}

proc timer::slews {names} {
    return [pin_figures slews $names worst_slew]
}

proc timer::point {pin arrival rise min_max} {
    set vertex [lindex [$pin vertices] end]
    set load null
    if {[$pin is_driver]} {
        set vertex [lindex [$pin vertices] 0]
        set load [driver_load $pin]
    }
    set slew [expr {[$vertex slew [expr {$rise ? "rise" : "fall"}] $min_max] * 1e9}]
    return [object [list pin [sambalpuri::quote [pin_name $pin]] net [sambalpuri::quote [pin_net_name $pin]] \
        arrival [number $arrival] slew [number $slew] rise [expr {$rise ? "true" : "false"}] load $load]]
}

# The load on a driver pin, pins and wire, in pF: from its reduced model,
# which an edit's estimate sets, or else from the net.
proc timer::driver_load {pin} {
    variable scene
    set model [sta::find_pi_elmore $pin rise max]
    set net [$pin net]
    if {[llength $model] == 3} {
        return [number [expr {([lindex $model 0] + [lindex $model 2]) * 1e12}]]
    }
    if {$net eq "NULL" || $net eq ""} {
        return null
    }
    return [number [expr {[$net capacitance $scene max] * 1e12}]]
}

proc timer::path {endpoint check} {
    set check [check_name $check]
    set min_max [expr {$check eq "setup" ? "max" : "min"}]
    set pin [find_sta_pin $endpoint]
    set ends [find_timing_paths -to $pin -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "no $check path ends at $endpoint"
    }

    # The path's points are read out before any other timing query, which
    # may free them.
    set path_end [lindex $ends 0]
    set slack [$path_end slack]
    set forward [lreverse [[$path_end path] pins]]
    set data {}
    foreach item [get_property $path_end points] {
        lappend data [list [get_property $item pin] [get_property $item arrival] [expr {[$item edge] in {^ rise}}]]
    }
    set points {}

    # LAUNCH CLOCK PIN
    set first [lindex $data 0 0]
    set start [lsearch -exact $forward $first]
    if {$start > 0} {
        set clock_pin [lindex $forward [expr {$start - 1}]]
        if {![$clock_pin is_top_level_port] && [$clock_pin instance] eq [$first instance]} {
            set rise [expr {[get_property $clock_pin arrival_${min_max}_rise] ne "INF"}]
            set arrival [get_property $clock_pin arrival_${min_max}_[expr {$rise ? "rise" : "fall"}]]
            lappend points [point $clock_pin $arrival $rise $min_max]
        }
    }

    foreach item $data {
        lappend points [point {*}$item $min_max]
    }
    return [object [list points "\[[join $points {, }]\]" slack [number [expr {$slack * 1e9}]]]]
}

proc timer::net_report {name} {
    variable scene
    set db_net [find_net $name]
    set net [get_nets [$db_net getName]]
    set drivers [sta::net_driver_pins $net]
    set driver ""
    set slew null
    set fanout {}
    if {[llength $drivers]} {
        set driver [lindex $drivers 0]
        set slew [number [get_property $driver slew_max]]
        set edges [[lindex [$driver vertices] 0] out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            set to [[$edge to] pin]
            set label [sambalpuri::quote [pin_name $to]]
            if {$label ni $fanout} {
                lappend fanout $label
            }
        }
        $edges finish
    }
    # The load is read from the driver's reduced model, which an edit's
    # estimate sets, rather than from the network that the edit damaged.
    set load [expr {[$net capacitance $scene max] * 1e12}]
    if {$driver ne ""} {
        set model [sta::find_pi_elmore $driver rise max]
        if {[llength $model] == 3} {
            set load [expr {([lindex $model 0] + [lindex $model 2]) * 1e12}]
        }
    }
    set driver_name [expr {$driver eq "" ? "null" : [sambalpuri::quote [pin_name $driver]]}]
    return [object [list net [sambalpuri::quote [$db_net getName]] load_pf [number $load] slew_ns $slew \
        driver $driver_name fanout "\[[join [lsort $fanout] {, }]\]"]]
}

# LOADING
# As signoff does: a latency on a pin is only a wish to the tree builder and
# would make the clock ideal from there, and a load on a supply port crashes
# the timer, so both are left out.
proc timer::guard_sdc {} {
    rename ::sta::set_clock_latency_cmd ::timer::set_clock_latency_original
    proc ::sta::set_clock_latency_cmd {clock pin args} {
        if {$pin eq "NULL"} {
            ::timer::set_clock_latency_original $clock $pin {*}$args
        }
    }
    foreach command {set_port_ext_pin_cap set_port_ext_wire_cap} {
        rename ::sta::$command ::timer::${command}_original
        proc ::sta::$command {port args} [format {
            if {[sta::port_direction $port] ni {power ground}} {
                ::timer::%s_original $port {*}$args
            }
        } $command]
    }
}

proc timer::read_sdc {path} {
    set here [pwd]
    cd [file dirname $path]
    sta::redirect_string_begin
    set code [catch {uplevel #0 [list source $path]} message]
    set text [sta::redirect_string_end]
    cd $here
    if {$code} {
        set line ""
        regexp {\(file "[^"]*" line (\d+)\)} $::errorInfo -> line
        # An OpenSTA error leaves only its code in the message; its text is
        # in the captured report.
        if {[regexp {^[A-Z]+-\d+$} $message]} {
            regexp "\\\[ERROR $message\\\] (\[^\n\]*)" $text -> message
        }
        sambalpuri::input_fault $path [expr {$line eq "" ? $message : "line $line: $message"}]
    }
    foreach line [split $text \n] {
        if {[regexp {^\[WARNING STA-\d+\] (.* not found\.?)$} $line -> fault]} {
            sambalpuri::input_fault $path $fault
        }
    }
    if {[string trim $text] ne ""} {
        puts $text
    }
}

proc timer::load {} {
    variable scene
    variable wire_cap_pf_per_um
    variable wire_res_ohm_per_um
    variable workdir
    set started [clock milliseconds]
    set workdir $::env(SAMBALPURI_WORKDIR)
    set wire_cap_pf_per_um $::env(SAMBALPURI_WIRE_CAP)
    set wire_res_ohm_per_um $::env(SAMBALPURI_WIRE_RES)

    # LIBERTY AND DATABASE
    suppress_message STA 1212
    foreach path $::env(SAMBALPURI_LIBERTY) {
        if {[catch {read_liberty $path} message]} {
            sambalpuri::input_fault $path "the Liberty file cannot be read ($message)"
        }
    }
    sambalpuri::read_database $::env(SAMBALPURI_ODB)
    set scene [sta::cmd_scene]

    # PARASITICS
    set spef $::env(SAMBALPURI_SPEF)
    if {[catch {index_spef $spef} message]} {
        sambalpuri::input_fault $spef $message
    }
    if {[catch {read_spef_file $spef 0} message]} {
        sambalpuri::input_fault $spef "the SPEF cannot be read ($message)"
    }

    # CONSTRAINTS
    set ::clock_tree_built 1
    foreach {name value} $::env(SAMBALPURI_MODE_ENV) {
        set ::env($name) $value
        set ::$name $value
    }
    guard_sdc
    foreach path $::env(SAMBALPURI_SDC) {
        read_sdc $path
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    sta::worst_slack_cmd max
    return [expr {([clock milliseconds] - $started) / 1000.0}]
}

# CLOCK ARRIVALS
# The arrival of each register's clock, midway between the early and the late
# one, for a rising and a falling edge; the caller subtracts the edge time.
proc timer::clock_arrivals {names} {
    if {[llength $names]} {
        set pins [lmap name $names {find_sta_pin $name}]
    } else {
        set pins [all_registers -clock_pins]
    }
    set found {}
    set clocks {}
    foreach pin $pins {
        set edges {}
        foreach edge {rise fall} {
            set early [get_property $pin arrival_min_$edge]
            set late [get_property $pin arrival_max_$edge]
            if {[number $early] eq "null" || [number $late] eq "null"} {
                lappend edges null
            } else {
                lappend edges [number [expr {($early + $late) / 2.0}]]
            }
        }
        set names_here {}
        foreach clock [get_property $pin clocks] {
            set name [get_name $clock]
            lappend names_here "[sambalpuri::quote $name]: \[[join $edges {, }]\]"
            if {![dict exists $clocks $name]} {
                lassign [$clock waveform] rise fall
                dict set clocks $name "\[[number [$clock period]], [number $rise], [number $fall]\]"
            }
        }
        lappend found "[sambalpuri::quote [pin_name $pin]]: \{[join $names_here {, }]\}"
    }
    set waveforms [lmap {name text} $clocks {string cat [sambalpuri::quote $name] ": " $text}]
    return [object [list arrivals "\{[join $found {, }]\}" clocks "\{[join $waveforms {, }]\}"]]
}

# REQUEST LOOP
proc timer::handle {line} {
    set request [json::json2dict $line]
    set command [dict get $request cmd]
    switch -- $command {
        summary {
            return [summary]
        }
        endpoints {
            return [endpoints [dict get $request check] [dict get $request limit]]
        }
        slacks {
            return [slacks [dict get $request pins]]
        }
        clock_arrivals {
            return [clock_arrivals [dict get $request pins]]
        }
        slews {
            return [slews [dict get $request pins]]
        }
        path {
            return [path [dict get $request endpoint] [dict get $request check]]
        }
        electrical {
            return [electrical_reply]
        }
        net {
            return [net_report [dict get $request net]]
        }
        edit {
            return [edit $request]
        }
        undo {
            return [undo [expr {[dict exists $request quiet] && [dict get $request quiet]}]]
        }
        keep {
            return [keep]
        }
        default {
            error "unknown command '$command'"
        }
    }
}

proc timer::serve {} {
    while {[gets stdin line] >= 0} {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[catch {json::json2dict $line} request] || ![dict exists $request cmd]} {
            reply [object [list ok false error [sambalpuri::quote "request is not a JSON object with cmd"]]]
            continue
        }
        if {[dict get $request cmd] eq "quit"} {
            reply [object [list ok true]]
            exit 0
        }
        if {[catch {handle $line} result]} {
            puts "request failed: $::errorInfo"
            reply [object [list ok false error [sambalpuri::quote $result]]]
        } else {
            reply "\{\"ok\": true, [string range $result 1 end]"
        }
    }
    exit 0
}

# MAIN
# Without -exit an uncaught error would leave OpenROAD at its prompt, so
# every failure in loading is answered and ends the process.
if {[catch {timer::load} load_s]} {
    puts "loading failed: $::errorInfo"
    timer::reply [timer::object [list ok false error [sambalpuri::quote $load_s]]]
    exit 1
}
timer::reply [timer::object [list ok true ready true load_s $load_s]]
timer::serve
