# The command reads the database that CONFIG names, so a hook must write the session's
# database there first.
proc sambalpuri_eco_fix {config out} {
    if {[info exists ::env(SAMBALPURI_ECO)] && $::env(SAMBALPURI_ECO) ne ""} {
        set command $::env(SAMBALPURI_ECO)
    } else {
        set command [auto_execok sambalpuri-eco]
    }
    if {$command eq ""} {
        error "sambalpuri_eco_fix: sambalpuri-eco is not on PATH and SAMBALPURI_ECO is not set"
    }

    if {[catch {exec {*}$command fix $config --out $out >@ stdout 2>@ stderr} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] eq "CHILDSTATUS"} {
            error "sambalpuri_eco_fix: sambalpuri-eco fix exited with status [lindex $code 2]"
        }
        error "sambalpuri_eco_fix: $message"
    }

    set result [file join $out design.odb]
    if {![file exists $result]} {
        error "sambalpuri_eco_fix: $result was not written"
    }
    return $result
}
