set ::sambalpuri_procs_only 1
source [file join [file dirname [info script]] dump.tcl]

sambalpuri::read_database $::env(SAMBALPURI_ODB)

# CUT RESISTANCE
# The flow's set_layer_rc leaves its own via values in the database, so the
# cuts get the technology LEF's resistance back before extraction.
set tech [ord::get_db_tech]
foreach {name ohms} $::env(SAMBALPURI_CUT_RESISTANCE) {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
        continue
    }
    $layer setResistance $ohms
    puts "cut $name $ohms ohm"
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SAMBALPURI_RULES)
write_spef $::env(SAMBALPURI_SPEF)
