# ==========================================================================
# extract.tcl : parasitics of a routed stage, as sign-off extracts them
# ==========================================================================
# OpenRCX with the platform's rules. Extraction rewrites the routed wires
# and drops the detailed router's patches, so it runs in a session of its
# own, which saves no database, or after a stage's database is saved.
# With EXTRACT_STAGE set, this writes results/STAGE.spef from
# results/STAGE.odb; the ECO stages source it for extract_routed.

# Cut resistance in ohms, from the platform's via values (setRC.tcl, in
# kilo-ohms), which the extraction reads from the technology.
set extract_cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set extract_defined 0

proc extract_routed {spef} {
    foreach {layer ohms} $::extract_cut_ohms {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    if {!$::extract_defined} {
        define_process_corner -ext_model_index 0 X
        set ::extract_defined 1
    }
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
}

if {[info exists ::env(EXTRACT_STAGE)]} {
    source flow/settings.tcl
    set_thread_count $thread_count
    read_db $results_dir/$::env(EXTRACT_STAGE).odb
    extract_routed $results_dir/$::env(EXTRACT_STAGE).spef
}
