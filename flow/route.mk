# ---------------------------------------------------------------
# route.mk  global routing settings of ofe
# ---------------------------------------------------------------

# ===============================================================
# Routing
# ===============================================================
export FASTROUTE_TCL         = $(OFE_FLOW_DIR)/fastroute.tcl

# Overflow left after the rounds is reported and handed to detailed
# routing rather than stopping the flow, so that the run still reaches
# a routed database whose violations can be read.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 \
                           -allow_congestion -verbose
# Repair on global-route parasitics took 8 minutes for the first 31,000
# of 155,000 nets in run R1, so the first pass skips it and keeps the
# repair done after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL  = $(OFE_FLOW_DIR)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(OFE_FLOW_DIR)/global_route_post.tcl
