source flow/load.tcl
set corner $::env(CORNER)
set handoff_dir $build_dir/handoff

# LIBRARIES AT THE CORNER
# The macros have one typical view, read at every corner.
source $platform_dir/liberty_suppressions.tcl
read_db $build_dir/final.odb
foreach vt $vts {
  foreach lib [corner_libs $vt $corner] { read_liberty $lib }
}
foreach lib $macro_libs { read_liberty $lib }

# PARASITICS, THEN CONSTRAINTS
read_spef $handoff_dir/dmp_$corner.spef
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)

# TIMING MODEL
write_timing_model -library_name dmp_func_$corner -cell_name $design $handoff_dir/dmp_func_$corner.lib
