# ==========================================================================
# def_odb.tcl   Database of a test layout for the database path
# ==========================================================================

foreach lef $::env(DB_LEFS) {
    read_lef $lef
}
read_def $::env(DB_DEF)
write_db $::env(DB_OUTPUT)
