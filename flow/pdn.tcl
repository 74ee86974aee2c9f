source flow/load.tcl
open_stage taps
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 belong to the chip's grid, so the block's supply pins are its M7
# straps. The via arrays between M6 and M7 get a wider cut pitch, because
# pdngen's default array breaks the deck's V6 spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
# The M6 offset keeps every strap at least 0.9 um below the notch's south
# edge, where the router reaches the LLR pins through V5. With a VDD strap
# ending 0.04 um from those pins, run r3 kept 62 shorts on M6.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 4.973
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.16 -pitch 10.8 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# MACRO GRIDS
# Every macro has M4 rails. The statistics column and the LLR banks draw the
# most current in the narrowest area, so their grids meet the rails with M5
# straps at 1.08 um and add M7 straps at a quarter of the core pitch. The M5
# offset keeps every strap off the rail ends, and the statistics halo keeps the
# cut ends of the core's M5 and M7 straps off its M6 straps. Otherwise pdngen
# leaves those vias out.
foreach {grid master_name halo} {stats fakeregfile_64x64 {1.5 1.08 1.5 1.08} banks fakeram_256x64 {2 2 2 2}} {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $master_name -halo $halo
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.2
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.816 -pitch 2.72 -offset 0.68
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
}
define_pdn_grid -name profile -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2 2 2 2}
add_pdn_connect -grid profile -layers {M4 M5}

pdngen
check_supplies

save_stage pdn
