# floorplan
set core_utilization 54
set scan_area_per_flop 0.07
# Two partitions and the 60 um of bands stand in the top's 310 um height, and
# four partitions and the spine in its 305 um width.
set core_aspect_ratio 2.2
set core_margin 2.16
set macro_pitch 8.64
set macro_halo {1.08 1.32}
set pin_layer M4
# M1 holds the cells' pins and rails, so signals route from M2, and nothing
# goes above M6, which the top keeps for itself.
set min_routing_layer M2
set min_clock_routing_layer M4
set max_routing_layer M6

# taps
set tap_distance 25

# scan
set scan_chains 6

# placement
set place_density 0.62
