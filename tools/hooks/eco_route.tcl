# Repair of the ECO's nets on the extracted routes, with a route again after each round. Every other net
# and cell is held by dont_touch, which the ECO's route step sets before it sources this hook.
repair_routed_timing -extract_args [list -ext_model_file $rules] \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -route_args [list -droute_time_limit $::env(ROUTE_TIME_LIMIT_S)]

# opens, dead ends and rings by metal alone
set wiring_faults [check_wiring]
