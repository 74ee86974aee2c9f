source flow/load.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "detail_place"}]
open_stage $stage

# Rails on M1 show where cells may sit, so the L, the notch and the macros stand out.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]]
save_image -area $area -width 900 \
  -display_option {Layers/* false} \
  -display_option {Layers/M1 true} \
  -display_option {Misc/Instances/Names false} \
  [file normalize $::env(PICTURE)]
