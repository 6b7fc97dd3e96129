source flow/load.tcl
read_checkpoint $build_dir/6_2_leaf.odb

# EXTRACTION
# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and only its SPEF is kept.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_2_leaf.spef
