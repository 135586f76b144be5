# ---------------------------------------------------------------
# detail_route.mk  detailed routing and finishing settings of ofe
# ---------------------------------------------------------------

# ===============================================================
# Detailed routing
# ===============================================================
# The kit's technology LEF has no antenna rules, so the round of antenna
# repair after routing finds nothing to do.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# The router runs to its own end, which is a pass with no violation or
# its last iteration.

# ===============================================================
# Finishing
# ===============================================================
# The fakeram macros have an abstract and no layout.
export GDS_ALLOW_EMPTY = fakeram_.*
