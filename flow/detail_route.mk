# ---------------------------------------------------------------
# detail_route.mk  detailed routing and finishing settings of ofe
# ---------------------------------------------------------------

# ===============================================================
# Detailed routing
# ===============================================================
# Antennas are repaired at global route, where a round is cheap. After
# detailed routing each round costs another pass of the router over
# 150,000 instances, so one round is allowed there, and the router
# stops after 30 iterations with whatever violations remain listed.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 30

# ===============================================================
# Finishing
# ===============================================================
# The fakeram macros have an abstract and no layout.
export GDS_ALLOW_EMPTY = fakeram_.*
