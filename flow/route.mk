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
# Design-rule and timing repair run on global-route parasitics, with
# incremental global route, so that the routed block needs no repair
# that reroutes it. Run R1 skipped this stage's repair because it took 8
# minutes for the first 31,000 of 155,000 nets on a block that missed
# setup by 980 ps, and the post-route ECO then rerouted the whole block.
# The margins of the tree stage apply (cts.mk). Global-route parasitics
# read setup 31 ps worse and hold 11 ps worse than extraction did in run
# R5, so both margins hold on the routed block.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL  = $(OFE_FLOW_DIR)/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(OFE_FLOW_DIR)/global_route_post.tcl
