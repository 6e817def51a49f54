# Repair settings of the 1.2 GHz grade. The router keeps them in the database, so every later
# stage, the ECO stage included, repairs with them.
#
# The router's repair stops once a step gains less than its area price, which left the placed
# grade 80 ps short with most of the core's room unused. A higher price of period and the high
# effort let sizing and rebuilding go on. Cones keep to their own leaves, as at normal effort,
# so that the equivalence proofs stay as easy as the base's.
set_opt_config -effort high -area_per_period $::env(REPAIR_AREA_PER_PERIOD) -keep_cones 1
