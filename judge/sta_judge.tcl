namespace eval judge {
    variable seconds_per_ns 1e-9
    variable tolerance_ns 1e-4
    variable scratch {}
}

proc judge::finish {code} {
    variable scratch
    foreach path $scratch {
        file delete $path
    }
    exit $code
}

# The timer sends the stderr channel to standard output.
proc judge::fail {message} {
    set channel [open /dev/stderr w]
    puts $channel "JUDGE ERROR: $message"
    close $channel
    finish 1
}

proc judge::setting {name {required 1}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return $::env($name)
    }
    if {$required} {
        fail "$name is not set"
    }
    return ""
}

proc judge::readable {path what} {
    if {![file isfile $path]} {
        fail "$what $path does not exist"
    }
    if {![file readable $path]} {
        fail "$what $path is not readable"
    }
    if {[file size $path] == 0} {
        fail "$what $path is empty"
    }
    return [file normalize $path]
}

# Runs a script at global level with the timer's messages captured. A Tcl
# error fails, and so does any warning.
proc judge::quietly {what script} {
    sta::redirect_string_begin
    set code [catch {uplevel #0 $script} message options]
    set captured [sta::redirect_string_end]
    if {$captured ne ""} {
        puts -nonewline $captured
    }
    if {$code == 1} {
        set where ""
        if {[regexp {\(file "([^"]*)" line (\d+)\)} [dict get $options -errorinfo] -> file line]} {
            set where " at $file:$line"
        }
        fail "$what$where: $message"
    }
    foreach line [split $captured \n] {
        if {[regexp {^(Warning|Error)} $line]} {
            fail "$what: $line"
        }
    }
    return $message
}

proc judge::ns {seconds} {
    return [expr {$seconds / $judge::seconds_per_ns}]
}

# DIVIDER of a SPEF header
proc judge::spef_divider {path} {
    set channel [open $path r]
    set divider ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
        if {[string match {\*D_NET*} $line]} break
    }
    close $channel
    if {$divider eq ""} {
        fail "SPEF $path has no *DIVIDER line in its header"
    }
    return $divider
}

# Signoff writes another divider when flat names hold slashes. The netlist
# reader keeps such a slash escaped, so the names only match in a copy with
# the slashes escaped and the slash as divider.
proc judge::spef_for_netlist {path} {
    variable scratch
    set divider [spef_divider $path]
    if {$divider eq "/"} {
        return $path
    }
    set input [open $path r]
    set output [file tempfile copy judge.spef]
    lappend scratch $copy
    set pattern "(^|\[^\\\\\])\\$divider"
    while {[gets $input line] >= 0} {
        if {[string match {\*DIVIDER*} $line]} {
            puts $output "*DIVIDER /"
            continue
        }
        regsub -all {\\?/} $line {\\/} line
        regsub -all $pattern $line {\1/} line
        puts $output $line
    }
    close $input
    close $output
    puts "parasitics: $path read with '/' for its divider '$divider'"
    return $copy
}

proc judge::read_parasitics {path} {
    quietly "reading SPEF $path" [list read_spef $path]
}

proc judge::load_count {net} {
    set count 0
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} {
            incr count
        }
    }
    $pins finish
    return $count
}

# Every driver of a net with loads must carry parasitics. Output pins left
# open, or nets that load nothing, have none to carry.
proc judge::check_annotation {} {
    sta::redirect_string_begin
    set code [catch {report_parasitic_annotation -report_unannotated} message]
    set text [sta::redirect_string_end]
    if {$code} {
        fail "report_parasitic_annotation: $message"
    }
    set section ""
    set found {}
    set unannotated {}
    set partial {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            set section $kind
            dict set found $kind $count
        } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
            lappend unannotated $name
        } elseif {$section eq "partially unannotated" && [regexp {^ (\S+)$} $line -> name]} {
            lappend partial $name
        } elseif {$section eq "partially unannotated" && [regexp {^  \S+$} $line]} {
            continue
        } else {
            fail "cannot read report_parasitic_annotation line: $line"
        }
    }
    if {[dict size $found] != 2} {
        fail "report_parasitic_annotation gave no driver counts"
    }
    if {[dict get $found unannotated] != [llength $unannotated]
        || [dict get $found "partially unannotated"] != [llength $partial]} {
        fail "report_parasitic_annotation lists another number of drivers than it counts"
    }
    if {[llength $partial]} {
        fail "[llength $partial] nets are partly annotated, first at driver [lindex $partial 0]"
    }
    set bare {}
    set open 0
    foreach name $unannotated {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            fail "report_parasitic_annotation names a driver that is not in the netlist: $name"
        }
        set net [$pin net]
        if {$net eq "NULL" || [load_count $net] == 0} {
            incr open
            continue
        }
        lappend bare [get_full_name $net]
    }
    if {[llength $bare]} {
        fail "[llength $bare] loaded nets have no parasitics in the SPEF, first [lindex $bare 0]"
    }
    puts "parasitics: every loaded net annotated; $open drivers load nothing"
}

# {pin slack_ns} for each endpoint with a timing check on this side
proc judge::endpoint_slacks {side} {
    sta::find_requireds
    set slacks {}
    foreach pin [sta::endpoints] {
        set worst ""
        foreach vertex [$pin vertices] {
            set path [sta::vertex_worst_slack_path $vertex $side]
            if {$path eq "NULL"} continue
            set slack [ns [$path slack]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst ne "" && $worst < 1e20} {
            dict set slacks [get_full_name $pin] $worst
        }
    }
    return $slacks
}

# {pin slack_ns} for each failing endpoint, from the path ends of every group
proc judge::failing_path_ends {side} {
    set worst {}
    set ends [find_timing_paths -path_delay $side -group_path_count 100000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
    foreach end $ends {
        set name [get_full_name [$end pin]]
        set slack [ns [$end slack]]
        if {$slack >= 0} continue
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
            dict set worst $name $slack
        }
    }
    return $worst
}

# Worst slack, total negative slack and violator count of one side, from
# the endpoint list, held against the timer's own totals and path ends
proc judge::summarise {side} {
    variable tolerance_ns
    set slacks [endpoint_slacks $side]
    if {![dict size $slacks]} {
        fail "no endpoint has a [expr {$side eq "max" ? "setup" : "hold"}] check: the constraints time nothing"
    }
    set worst 1e30
    set total 0.0
    set failing {}
    dict for {pin slack} $slacks {
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            dict set failing $pin $slack
        }
    }

    set timer_worst [ns [sta::worst_slack_cmd $side]]
    set timer_total [ns [sta::total_negative_slack_cmd $side]]
    set timer_count [sta::endpoint_violation_count $side]
    if {abs($timer_worst - $worst) > $tolerance_ns} {
        fail "$side: worst endpoint slack $worst ns, the timer's worst slack $timer_worst ns"
    }
    if {abs($timer_total - $total) > $tolerance_ns * max(1, [dict size $failing])} {
        fail "$side: endpoint slacks add up to $total ns, the timer's total to $timer_total ns"
    }
    if {$timer_count != [dict size $failing]} {
        fail "$side: [dict size $failing] failing endpoints, the timer counts $timer_count"
    }

    set ends [failing_path_ends $side]
    if {[dict size $ends] != [dict size $failing]} {
        fail "$side: [dict size $failing] failing endpoints, but path ends at [dict size $ends]"
    }
    dict for {pin slack} $failing {
        if {![dict exists $ends $pin] || abs([dict get $ends $pin] - $slack) > $tolerance_ns} {
            fail "$side: endpoint $pin has slack $slack ns, its worst path end does not agree"
        }
    }

    # five worst
    foreach {pin slack} [lrange [lsort -real -stride 2 -index 1 $failing] 0 9] {
        puts [format "%s %8.4f %s" [expr {$side eq "max" ? "setup" : "hold "}] $slack $pin]
    }
    return [list $worst $total [dict size $failing]]
}

# Violating pins of each limit, read from report_check_types; every line
# must be understood, and each count must match the timer's own
proc judge::electrical {} {
    sta::redirect_string_begin
    set code [catch {
        report_check_types -max_slew -max_capacitance -max_fanout -violators \
            -max_count 100000000 -no_line_splits -digits 6
    } message]
    set text [sta::redirect_string_end]
    if {$code} {
        fail "report_check_types: $message"
    }
    set pins {slew {} capacitance {} fanout {}}
    set section ""
    foreach line [split $text \n] {
        set line [string trimright $line]
        if {$line eq ""} continue
        if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} continue
        if {$section eq ""} {
            fail "cannot read report_check_types line: $line"
        }
        if {[regexp {^Pin\s+Limit\s+(Slew|Cap|Fanout)\s+Slack$} $line]} continue
        if {[regexp {^-+$} $line]} continue
        if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(?:-?[\d.]+\s+)?\((VIOLATED|MET)\)$} $line -> pin limit value state]} {
            if {$state ne "VIOLATED"} {
                fail "report_check_types -violators lists a pin that meets its limit: $line"
            }
            dict set pins $section $pin 1
            continue
        }
        fail "cannot read report_check_types line: $line"
    }
    set counts {}
    foreach {section counter} {
        slew max_slew_violation_count
        capacitance max_capacitance_violation_count
        fanout max_fanout_violation_count
    } {
        set count [dict size [dict get $pins $section]]
        set timer_count [sta::$counter]
        if {$count != $timer_count} {
            fail "max $section: the report lists $count pins, the timer counts $timer_count"
        }
        lappend counts $count
    }
    return $counts
}

proc judge::main {} {
    # INPUTS
    # JUDGE_LIBERTY and JUDGE_SDC are Tcl lists, JUDGE_VARS a Tcl dict of
    # the mode's variables, which the SDC sees as globals and in the
    # environment.
    set mode [setting JUDGE_MODE]
    set corner [setting JUDGE_CORNER]
    foreach name [list $mode $corner] {
        if {![regexp {^[\w.-]+$} $name]} {
            fail "mode and corner names are words: $name"
        }
    }
    foreach name {JUDGE_LIBERTY JUDGE_SDC} {
        if {[catch {llength [setting $name]}]} {
            fail "$name is not a Tcl list"
        }
    }
    set liberty [lmap file [setting JUDGE_LIBERTY] { readable $file Liberty }]
    set netlist [readable [setting JUDGE_NETLIST] netlist]
    set top [setting JUDGE_TOP]
    set spef [readable [setting JUDGE_SPEF] SPEF]
    set sdc [lmap file [setting JUDGE_SDC] { readable $file SDC }]
    set variables [setting JUDGE_VARS 0]
    if {[catch {dict size $variables}]} {
        fail "JUDGE_VARS is not a Tcl dict"
    }

    # LIBERTY
    foreach file $liberty {
        quietly "reading Liberty $file" [list read_liberty $file]
    }

    # NETLIST
    quietly "reading netlist $netlist" [list read_verilog $netlist]
    quietly "linking $top" [list link_design $top]
    set cells 0
    foreach instance [get_cells -hierarchical *] {
        if {![$instance is_leaf]} continue
        incr cells
        if {[$instance liberty_cell] eq "NULL"} {
            fail "instance [get_full_name $instance] of [get_property $instance ref_name] has no Liberty cell"
        }
    }
    puts "netlist: $cells cells"

    # PARASITICS
    set parasitics [spef_for_netlist $spef]
    read_parasitics $parasitics
    check_annotation

    # CONSTRAINTS
    set ::clock_tree_built 1
    dict for {name value} $variables {
        set ::env($name) $value
        set ::$name $value
    }
    foreach file $sdc {
        quietly "reading SDC $file" [list source $file]
    }
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    # A set_load after the SDC asked for an arrival is not seen by the
    # timer until the parasitics are read again.
    read_parasitics $parasitics

    # TIMING
    lassign [summarise max] wns tns setup_count
    lassign [summarise min] hold_wns hold_tns hold_count

    # ELECTRICAL
    lassign [electrical] slew_count cap_count fanout_count

    # RESULT
    puts [format "JUDGE mode=%s corner=%s wns=%.4f tns=%.4f setup_count=%d hold_wns=%.4f hold_tns=%.4f hold_count=%d slew_count=%d cap_count=%d fanout_count=%d" \
        $mode $corner $wns $tns $setup_count $hold_wns $hold_tns $hold_count $slew_count $cap_count $fanout_count]
}

if {[catch judge::main message]} {
    judge::fail "stopped: $message"
}
judge::finish 0
