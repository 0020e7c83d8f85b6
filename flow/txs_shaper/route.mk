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
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 60
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 12

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = flow/txs_shaper/fastroute.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_REPORT_METRICS = 1

# final report and GDS
export PRE_FINAL_REPORT_TCL = flow/txs_shaper/layer_rc.tcl
export ADDITIONAL_GDS = build/txs_preeq/6_final.gds
