include flow/txs_preeq/config.mk

# clock tree
# Timing repair runs in the hook after the tree, once the SDC has been read
# again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/txs_preeq/cts_setup.tcl
export POST_CTS_TCL = flow/txs_preeq/cts_repair.tcl
export TXS_FLOW_SDC = constraints/txs_preeq_flow.sdc
# Large buffers keep the tree short (217 ps from the driver at SS, where the
# stock choice gave 251), and leaves of 16 sinks within 30 um keep the clock
# pins' slew at TT under 60 ps, which clusters of 30 within 60 um broke.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 30
# The tree stage's repair read +0.1 ps at its worst endpoint in run
# preeq_route_4, and sign-off read -8.8 ps at scan_out[4] on the routed
# database, so the repair keeps a setup margin for routing.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 12

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = flow/txs_preeq/edge_band.tcl
export SKIP_REPORT_METRICS = 1
