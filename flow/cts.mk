# ---------------------------------------------------------------
# cts.mk  parasitics and clock tree settings of ofe
# ---------------------------------------------------------------

# The flow sources this file wherever it loads a design. Run R1 named it
# as SET_RC_TCL, which the flow no longer reads, so its tree was built
# with the platform's clock wire estimate.
export LAYER_PARASITICS_FILE = $(OFE_FLOW_DIR)/set_rc.tcl

# ===============================================================
# Clock tree
# ===============================================================
# The tree is built with the SRAM clock pins off the net, and timing is
# repaired in the hook once the SDC has been read with the tree built.
export PRE_CTS_TCL            = $(OFE_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(OFE_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL

# The ungated registers (state, counters, valid flags) are spread over
# the whole block. A buffer every 60 um keeps their long branches within
# the clock transition limit. A delay buffer derate of 0 was meant to
# stop the tree builder's chain of delay buffers ahead of the ungated
# tree, but it still inserts them (80 in run R1). A trial measurement
# put the ungated and gated registers' mean arrivals 6 ps apart at SS,
# so the chain is left as built and the setting kept as run.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 60 \
                  -delay_buffer_derate 0 -buf_list {$(CTS_BUF_LIST)}

# Clock drivers are sized to hold every clock pin within 36 ps at SS on
# the placement estimate, 9 ps inside the 45 ps limit, for the routed
# wires. The ECO holds the extracted wires within 44 ps.
export OFE_CTS_CLOCK_SLEW = 36
export OFE_ECO_CLOCK_SLEW = 44

# Hold is repaired to 10 ps beyond the SDC's 8 ps uncertainty, because
# routing moves the fast-corner hold slack by a few picoseconds.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
