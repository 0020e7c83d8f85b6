set build $::env(SHAPER_BUILD)
read_db $build/3_3_place.odb

# global route
# signals may use M2 to M7; M8 and M9 carry only the mesh
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set reports $build/reports
file mkdir $reports
# pattern routes cross the partitions at first, and the rip-up rounds move
# them to the bands and channels; -allow_congestion keeps the report if they
# do not all move
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt

write_guides $build/3_4_route.guide
write_db $build/3_4_route.odb
