# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps repeat about three times across a macro's short side, so that each supply crosses every macro at least twice.
# Metal5 straps lie midway between the rails, where the stacked vias from the rails to TopMetal1 leave them room.
set metal5_pitch [expr {2 * $row_height * max(1, round($macro_short / 3 / (2 * $row_height)))}]
set metal5_offset [expr {1.5 * $row_height}]
set top_pitch [snap [expr {$macro_short / 3}] 0.01]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch $top_pitch -offset [snap [expr {$top_pitch / 4}] 0.01]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macro grids
# The south macro's stripes run north and south under the Metal5 straps, the upright macros' run east and west under TopMetal1.
set macro_cells [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]
define_pdn_grid -name macro_flat -macro -cells $macro_cells -orient {R0 R180 MX MY} -halo 0 -voltage_domains CORE
add_pdn_connect -grid macro_flat -layers {Metal4 Metal5}
define_pdn_grid -name macro_upright -macro -cells $macro_cells -orient {R90 R270 MXR90 MYR90} -halo 0 -voltage_domains CORE
add_pdn_connect -grid macro_upright -layers {Metal4 TopMetal1}

pdngen -failed_via_report $reports/pdn_failed_vias.txt
