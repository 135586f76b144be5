# ---------------------------------------------------------------
# place.mk  placement settings of ofe
# ---------------------------------------------------------------

# ===============================================================
# Global placement
# ===============================================================
# At a target density of 0.62 run R1 packed the cost array into the
# south of bands B and C and left the north-east of band C empty, and its
# global routes there overflowed or detoured. The cells fill about 44%
# of the free core after placement and grow by a tenth or more with the
# tree and hold buffers, so a target of 0.50 spreads them over nearly
# the whole core and keeps any region under about 56% once the tree is
# built.
export PLACE_DENSITY         = 0.50
export PRE_GLOBAL_PLACE_TCL  = $(OFE_FLOW_DIR)/place_fence.tcl
export POST_GLOBAL_PLACE_TCL = $(OFE_FLOW_DIR)/global_place_post.tcl

# ===============================================================
# Detailed placement
# ===============================================================
export POST_DETAIL_PLACE_TCL = $(OFE_FLOW_DIR)/detail_place_post.tcl
