# ---------------------------------------------------------------
# detail_route.mk  detailed routing and finishing settings of ofe
# ---------------------------------------------------------------

# ===============================================================
# Detailed routing
# ===============================================================
# The kit's technology LEF has no antenna rules, so the round of antenna
# repair after routing finds nothing to do.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# In run R1 the router's first iteration reached 80% in 40 minutes at 12
# threads and 46 of the machine's 47 GB, so the router runs at 8 threads
# (the flow's thread count) and stops after its first iteration. What it
# leaves stands in the sign-off report.
export DETAILED_ROUTE_END_ITERATION = 1

# ===============================================================
# Finishing
# ===============================================================
# The fakeram macros have an abstract and no layout.
export GDS_ALLOW_EMPTY = fakeram_.*
