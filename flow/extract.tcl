source flow/load.tcl
read_db $build_dir/$::env(STAGE).odb

# PARASITICS
# A session of its own, since extraction drops the router's patches from the
# database that it reads.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF).part
file rename -force $::env(SPEF).part $::env(SPEF)
