source flow/load.tcl
set mode $::env(MODE)
set handoff_dir $build_dir/handoff

# LIBRARIES AND PARASITICS AT EVERY CORNER
# The port budgets' reference registers are chosen with all three corners
# loaded, so that one file serves each of them.
source $platform_dir/liberty_suppressions.tcl
read_db $build_dir/final.odb
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach vt $vts {
    foreach lib [corner_libs $vt $corner] { read_liberty -corner $corner $lib }
  }
  foreach lib $macro_libs { read_liberty -corner $corner $lib }
}
foreach corner $corners { read_spef -corner $corner $handoff_dir/dmp_$corner.spef }

# CONSTRAINTS AS READ
set ::clock_tree_built 1
read_constraints [set sdc_$mode]
write_sdc -no_timestamp -digits 4 $handoff_dir/dmp_$mode.sdc
