# Hold repair on the extracted wires of the detailed route, and routing of
# what it changed

source [file dirname [info script]]/common.tcl
read_settings $::env(FLOW_CONFIG) {grid cts repair route}
# The parasitics were extracted in a session of their own: extraction drops
# the router's patches from the database that it runs on.
set spef $results/5_2_route_SS.spef
load_checkpoint 5_2_route 1 [list read_spef $spef]
read_spef $spef
repair_constraints
report_hold $reports/5_3_repair_unrepaired_hold.rpt 10

# Only a miss of the margin is repaired here: the repair would otherwise pad
# every end near it once more.
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $cfg(HOLD_MARGIN)} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $cfg(HOLD_MARGIN) -max_buffer_percent $cfg(HOLD_BUFFER_PERCENT)
  detailed_placement
  check_placement -verbose
  global_route -end_incremental

  detailed_route -output_drc $reports/5_3_repair_drc.rpt \
    -bottom_routing_layer $cfg(MIN_ROUTING_LAYER) -top_routing_layer $cfg(MAX_ROUTING_LAYER) \
    -or_seed $cfg(ROUTE_SEED) -verbose 1
}

save_checkpoint 5_3_repair
report_hold $reports/5_3_repair_hold.rpt 10
report_cells $reports/5_3_repair_cells.rpt
