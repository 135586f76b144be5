# ---------------------------------------------------------------
# pdn_post.tcl  supply checks once the grid is built
# ---------------------------------------------------------------

source $::env(OFE_FLOW_DIR)/checks.tcl

# The kit gives M8 and M9 no resistance, which the grid check needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

ofe_check_supplies
