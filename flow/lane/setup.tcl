# floorplan
set site_name CoreSite
set core_utilization 0.52
set core_aspect [expr {880.0 / 1100.0}]
set macro_halo 20.0
set pin_layer Metal4
set pin_pitch 4.8
set output_pin_pitch 2.88

# routing
set signal_layers Metal2-Metal5

# placement
set place_density 0.60
