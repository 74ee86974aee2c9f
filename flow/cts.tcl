source flow/load.tcl
open_stage detail_place
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um, but the tree runs on M5.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets now count from the built tree.
set ::clock_tree_built 1
read_constraints $sdc_func

# REPAIR AT THE TREE
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
check_supplies

save_stage cts

estimate_parasitics -placement
file delete $report_dir/cts_timing.txt
tee -file $report_dir/cts_timing.txt -append { report_wns }
tee -file $report_dir/cts_timing.txt -append { report_tns }
tee -file $report_dir/cts_timing.txt -append { report_worst_slack -min }
tee -file $report_dir/cts_timing.txt -append { report_clock_skew }
tee -file $report_dir/cts_timing.txt -append { report_checks -path_delay max -group_path_count 5 -format end }
