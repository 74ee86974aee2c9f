source flow/load.tcl
open_stage cts {SS FF}
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_dont_use $dont_use

# ROUTING LAYERS
# M8 and M9 belong to the chip's grid, so signals stop at M7. Congestion
# stops the stage: detailed routing starts only with no overflow.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# REPAIR AT GLOBAL ROUTE
# Each round legalizes its new cells and routes again only the nets that
# moved.
estimate_and_read -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt

# Setup is repaired with a margin of 5 ps, which legalization and the new
# routes of the repair's own cells take back, and once more after the hold
# buffers and the new routes: this stage hands the routed stages a design
# that meets setup on its own estimates.
foreach {round margin} {1 5 2 2} {
  estimate_and_read -global_routing
  repair_timing -setup -repair_tns 100 -setup_margin $margin
  unset_dont_use $hold_cells
  repair_timing -hold
  set_dont_use $hold_cells
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing_$round.rpt
  estimate_and_read -global_routing
  puts [format "GR repair round %d: setup %.2f ps, hold %.2f ps" $round [worst_slack -max] [worst_slack -min]]
}

check_placement -verbose
global_connect
check_supplies

save_stage global_route

estimate_and_read -global_routing
file delete $report_dir/global_route_timing.txt
tee -file $report_dir/global_route_timing.txt -append { report_worst_slack -max }
tee -file $report_dir/global_route_timing.txt -append { report_worst_slack -min }
tee -file $report_dir/global_route_timing.txt -append { report_tns }
tee -file $report_dir/global_route_timing.txt -append { report_checks -path_delay max -group_path_count 5 -format end -corner SS }
tee -file $report_dir/global_route_timing.txt -append { report_checks -path_delay min -group_path_count 5 -format end -corner FF }
tee -file $report_dir/global_route_timing.txt -append { report_checks -path_delay max -corner SS -format full_clock_expanded -digits 1 }
tee -file $report_dir/global_route_timing.txt -append { report_checks -path_delay min -corner FF -format full_clock_expanded -digits 1 }
