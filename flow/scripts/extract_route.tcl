# ===========================================================================
# extract_route.tcl - parasitics of the detailed route, for the route ECO
# ===========================================================================
# Extraction rewrites the wires that it reads and drops the router's patches
# (final.tcl writes its database before extracting for the same reason). A
# database written after extraction then shows the router violations on
# nets that no ECO touched: eco-01, which extracted and wrote in one
# session, reported 1.9 million at 30% of its first pass. The route ECO
# therefore reads the SPEF of this session, which writes no database.

source [file join [file dirname [info script]] libraries.tcl]

set pnr_dir $::env(PNR_DIR)
read_db $pnr_dir/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/5_2_route.spef
