source flow/load.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "detail_place"}]
read_db $build_dir/$stage.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build_dir/scan_netlist.v
