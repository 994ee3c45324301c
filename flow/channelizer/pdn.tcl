# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 straps run the length of the die and are its supply pins. Their pitch puts two pairs across the south band.
set top_pitch [expr {floor($south_height / 2 / $row_height) * $row_height}]
set top_offset [expr {$top_pitch / 4}]

# core grid
# The bands' rails reach TopMetal2 through TopMetal1 straps. Over the lanes the straps only cross their TopMetal1 pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch [expr {20 * $row_height}] -offset [expr {5 * $row_height}]
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# lane grids
define_pdn_grid -name lane -macro -cells $lane_master -halo 0 -voltage_domains CORE
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

# coefficient macro grid
# Its supply pins are Metal4 stripes that run north and south, so Metal5 straps cross them and reach TopMetal1.
set macro_cells [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]
define_pdn_grid -name coefficient -macro -cells $macro_cells -halo 0 -voltage_domains CORE
add_pdn_stripe -grid coefficient -layer Metal5 -width 1.6 -pitch [expr {4 * $row_height}] -offset $row_height
add_pdn_connect -grid coefficient -layers {Metal4 Metal5}
add_pdn_connect -grid coefficient -layers {Metal5 TopMetal1}

pdngen -failed_via_report $reports/pdn_failed_vias.txt
