# ===========================================================================
# extract_hold.tcl - parasitics of the hold swap's database, for the timing ECO
# ===========================================================================
# Extraction rewrites the wires that it reads and drops the router's
# patches, so a database written after it shows router violations on nets
# that no ECO touched (eco-01; extract_route.tcl). The timing ECO therefore
# reads the SPEF of this session, which writes no database.
source [file join [file dirname [info script]] libraries.tcl]
set pnr_dir $::env(PNR_DIR)
read_db $pnr_dir/5_4_hold.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/5_4_hold.spef
