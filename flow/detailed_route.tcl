# Detailed routing on the global routes

source [file dirname [info script]]/common.tcl
read_settings $::env(FLOW_CONFIG) {grid route}
load_checkpoint 5_1_grt 1 {estimate_parasitics -global_routing}

detailed_route -output_drc $reports/5_2_route_drc.rpt \
  -bottom_routing_layer $cfg(MIN_ROUTING_LAYER) -top_routing_layer $cfg(MAX_ROUTING_LAYER) \
  -or_seed $cfg(ROUTE_SEED) -verbose 1

save_checkpoint 5_2_route
