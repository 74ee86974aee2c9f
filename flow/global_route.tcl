source flow/load.tcl
open_stage cts
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# ROUTING LAYERS
# M8 and M9 carry the chip's grid, so signals stop at M7.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose

save_stage global_route

estimate_parasitics -global_routing
file delete $report_dir/global_route_timing.txt
tee -file $report_dir/global_route_timing.txt -append { report_wns }
tee -file $report_dir/global_route_timing.txt -append { report_tns }
tee -file $report_dir/global_route_timing.txt -append { report_worst_slack -min }
tee -file $report_dir/global_route_timing.txt -append { report_checks -path_delay max -group_path_count 5 -format end }
