source flow/load.tcl
source flow/scan_order.tcl
source flow/hold_split.tcl
source flow/clock_slew.tcl
source flow/port_skew.tcl
source flow/setup_skew.tcl
open_stage clock_tree {SS FF}
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Port budgets now count from the built tree.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement

# AXI_CLK TRUNK
# The axi_clk tree is short, so a chain of the tree's buffers at its root
# brings its mean insertion to clk's, and the handshake between the two
# clocks needs no hold chains. The chain is matched at SS and read at FF.
set trunk_cell BUFx4_ASAP7_75t_L
set port_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set trunk_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set trunk_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set core_box [$block getCoreArea]
set trunk_x [expr {max($trunk_x, [microns [$core_box xMin]] + 2.0)}]
set trunk_y [expr {max($trunk_y, [microns [$core_box yMin]] + 2.0)}]
set trunk_x [expr {min($trunk_x, [microns [$core_box xMax]] - 2.0)}]
set trunk_y [expr {min($trunk_y, [microns [$core_box yMax]] - 2.0)}]
set trunk_length 0
while {$trunk_length < 40} {
  set gap [expr {[mean_clock_arrival clk SS] - [mean_clock_arrival axi_clk SS]}]
  puts "CTS axi_clk trunk of $trunk_length buffers, [format %.1f $gap] ps behind clk at SS"
  if {$gap < 12.0} break
  insert_buffer -buffer_cell $trunk_cell -net [get_nets [[[$block findBTerm axi_clk] getNet] getName]] -location [list $trunk_x $trunk_y] \
    -buffer_name axi_clk_trunk_$trunk_length -net_name axi_clk_trunk_net_$trunk_length
  incr trunk_length
  estimate_parasitics -placement
}
foreach corner {SS FF} {
  puts "CTS mean insertion at $corner: clk [format %.1f [mean_clock_arrival clk $corner]] ps, axi_clk [format %.1f [mean_clock_arrival axi_clk $corner]] ps"
}
read_constraints $sdc_func
detailed_placement

# SCAN ORDER
# The chains follow the tree from here on (flow/scan_order.tcl). The hold
# split before the new order is kept for comparison.
estimate_and_read -placement
hold_split "stitched order" FF 0.0 $report_dir/hold_split_stitched.txt
order_scan_chains $report_dir/scan_chains.tsv

# REPAIR AT THE TREE
# Both corners are loaded, so hold is repaired where it binds, at FF.
estimate_and_read -placement
repair_design
repair_timing -setup -repair_tns 100
# What the repair of the logic leaves is mended by delaying the capturing
# leaves of the tree (flow/setup_skew.tcl), and the logic is repaired again.
skew_for_setup clk BUFx4_ASAP7_75t_L 20.0 10.0 3 20.0 {estimate_and_read -placement}
repair_timing -setup -repair_tns 100
# Hold is repaired to the locked 8 ps uncertainty with no margin of its own:
# the specification gives none, and the global route and ECO stages repair
# hold again on their own parasitics.
hold_split func FF 0.0 $report_dir/hold_split_cts_func.txt
unset_dont_use $hold_cells
repair_timing -hold

# HOLD IN SHIFT
# The shift mode holds scan_en at 1, so its scan paths are timed only there.
read_constraints $sdc_shift
hold_split shift FF 0.0 $report_dir/hold_split_cts_shift.txt
repair_timing -hold
read_constraints $sdc_func
set_dont_use $hold_cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

save_stage cts

estimate_and_read -placement
file delete $report_dir/cts_timing.txt
tee -file $report_dir/cts_timing.txt -append { report_worst_slack -max }
tee -file $report_dir/cts_timing.txt -append { report_worst_slack -min }
tee -file $report_dir/cts_timing.txt -append { report_tns }
tee -file $report_dir/cts_timing.txt -append { report_checks -path_delay max -group_path_count 5 -format end -corner SS }
tee -file $report_dir/cts_timing.txt -append { report_checks -path_delay min -group_path_count 5 -format end -corner FF }
tee -file $report_dir/cts_timing.txt -append { report_checks -path_delay max -corner SS -format full_clock_expanded -digits 1 }
tee -file $report_dir/cts_timing.txt -append { report_checks -path_delay min -corner FF -format full_clock_expanded -digits 1 }
