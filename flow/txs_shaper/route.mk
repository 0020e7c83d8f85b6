include flow/txs_shaper/config.mk

# corners, with the partition's view of each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SHAPER_ABSTRACT_DIR)/txs_preeq_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SHAPER_ABSTRACT_DIR)/txs_preeq_FF.lib

# clock tree
# Timing repair runs in the hook after the tree, once the SDC has been read
# again against the built tree and the top's registers have been balanced to
# the partitions' registers.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/txs_shaper/cts_setup.tcl
export POST_CTS_TCL = flow/txs_shaper/cts_repair.tcl
export TXS_FLOW_SDC = constraints/txs_shaper_flow.sdc
export TXS_PARTITION_LATENCY = $(SHAPER_ABSTRACT_DIR)/txs_preeq_latency_SS.txt
export TXS_PARTITION_LATENCY_FAST = $(SHAPER_ABSTRACT_DIR)/txs_preeq_latency_FF.txt
# Leaves of 16 sinks within 30 um on BUFx8, as the partition's clock slew at
# TT asked for, and BUFx12 and BUFx16f above them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
	-sink_clustering_buffer BUFx8_ASAP7_75t_R -sink_clustering_size 16 -sink_clustering_max_diameter 30
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 12

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
# the tree stage sees only variables of its own, and global routes too
export TXS_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export TXS_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
# The top's own stages left the database without routing layers, and both
# global routers then used M8, M9 and the pad layer over the power mesh (CUGR
# guides there, FastRoute 18% of M8); the detailed router met 210,000
# violations in its first third. The layers and their adjustments are set
# before global routing (global_route.tcl). CUGR ends in a minute where
# FastRoute took 17, and routes no increments, so the repair after global
# routing is left out and the repair after the tree stands.
export PRE_GLOBAL_ROUTE_TCL = flow/txs_shaper/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/txs_shaper/clock_guides.tcl
export GLOBAL_ROUTE_ARGS = -use_cugr -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1

export SKIP_REPORT_METRICS = 1

# final report and GDS
export PRE_FINAL_REPORT_TCL = flow/txs_shaper/layer_rc.tcl
export ADDITIONAL_GDS = build/txs_preeq/6_final.gds
