source flow/load.tcl
open_stage global_place
read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# PORT BUFFERS
# buffer_ports leaves out scan_en because case analysis holds it, so that
# port gets its buffer by hand, just inside its pin.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
insert_buffer -buffer_cell $buffer_cell -net scan_en -buffer_name scan_en_port_buffer -location [list $pin_x 2.0]

# TIE CELLS
# Synthesis maps every constant to one tie cell of each kind, and the low one
# drove 26 pins across the die in run r5 (1.6 ns of slew at sign-off). Each
# load now gets a tie cell of its own beside it.
foreach tie [list $tie_low $tie_high] {
  repair_tie_fanout -separation 0.5 [get_lib_pins */[lindex $tie 0]/[lindex $tie 1]]
}

# ELECTRICAL REPAIR
# Case analysis also hides scan_en from repair_design, which left one buffer
# driving all 11,264 scan enables in run r3 (a slew of 294 ns at sign-off).
# The port is freed for this repair only, so that its net gets a tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# SETUP REPAIR
# Placement leaves weak drivers on long nets, so cells are sized and buffered
# against the placed wires before the tree is built.
repair_timing -setup -repair_tns 100 -verbose
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
check_constraints
check_supplies

save_stage detail_place

# PLACED TIMING
estimate_parasitics -placement
file delete $report_dir/place_timing.txt
tee -file $report_dir/place_timing.txt -append { report_wns }
tee -file $report_dir/place_timing.txt -append { report_tns }
tee -file $report_dir/place_timing.txt -append { report_worst_slack -min }
tee -file $report_dir/place_timing.txt -append { report_checks -path_delay max -group_path_count 5 -format end }
tee -file $report_dir/place_timing.txt -append { report_checks -path_delay max -fields {slew cap fanout} -digits 1 }
