source flow/load.tcl
open_stage pdn
read_constraints $sdc_func
source $platform_dir/setRC.tcl

# GLOBAL PLACEMENT
# Timing-driven placement took 14 minutes on the full netlist, against one
# minute without, so electrical repair waits for the detailed placement stage.
set_dont_use $dont_use
global_placement -density 0.60 -pad_left 1 -pad_right 1
global_connect

source flow/scan_stitch.tcl

# CHECKS
check_constraints
check_supplies 0
check_macros

save_stage global_place
