# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 pairs at an even pitch, the first and the last in the strips
# between the towers and the core edges, so that the rows there are fed too
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / [$block getDefUnits]}]
set strap_width 3.0
set strap_spacing 5.0
set edge_inset 10.0
set span [expr {$core_width - 2 * $edge_inset - 2 * $strap_width - $strap_spacing}]
set pairs [expr {round($span / 75.0)}]
set strap_pitch [expr {round($span / $pairs * 100) / 100.0}]

# core grid: rails on Metal1 and TopMetal1 straps, which are the block's
# supply pins; TopMetal2 is left to the chip grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $edge_inset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: Metal5 straps across each macro meet its supply pins, which run
# upright on Metal4, and the TopMetal1 straps above. Most VDD! pin stripes
# reach only 38.8 um in from the pin edge. The grid starts with VDD, which
# puts a VDD strap within 31 um of both edges of each macro, so that the
# mirrored macros are fed too.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 50.4 -offset 10.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
