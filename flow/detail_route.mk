# ---------------------------------------------------------------
# detail_route.mk  detailed routing and finishing settings of ofe
# ---------------------------------------------------------------

# ===============================================================
# Detailed routing
# ===============================================================
# The kit's technology LEF has no antenna rules, so the round of antenna
# repair after routing finds nothing to do.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# The router's memory grows with the work done, to a peak of 47.8 GB in
# run R2's first iteration at 8 threads (the flow's thread count), so a
# swap file must back the machine's 47 GB. An end iteration of 2 runs
# iterations 0 to 2. R2's iteration 0 took 98 minutes and left 61,390
# violations. What the router leaves stands in the sign-off report.
export DETAILED_ROUTE_END_ITERATION = 2

# ===============================================================
# Finishing
# ===============================================================
# The fakeram macros have an abstract and no layout.
export GDS_ALLOW_EMPTY = fakeram_.*
