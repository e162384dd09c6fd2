# Global routing, and setup and hold repair on its wires

source [file dirname [info script]]/common.tcl
read_settings $::env(FLOW_CONFIG) {grid cts repair route}
load_checkpoint 4_cts 1 {estimate_parasitics -placement}
repair_constraints

# layers
set_routing_layers -signal $cfg(MIN_ROUTING_LAYER)-$cfg(MAX_ROUTING_LAYER) -clock $cfg(CTS_ROUTING_LAYERS)
foreach pair $cfg(GRT_LAYER_ADJUSTMENT) {
  lassign [split $pair :] layer share
  set_global_routing_layer_adjustment $layer $share
}

# Overflow stops the stage. The congestion report is written all the same.
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack $reports/5_1_grt_unrepaired_slack.rpt 10
report_hold $reports/5_1_grt_unrepaired_hold.rpt 10

# repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $cfg(SETUP_MARGIN)
repair_timing -hold -hold_margin $cfg(HOLD_MARGIN) -max_buffer_percent $cfg(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_route -end_incremental

save_checkpoint 5_1_grt
estimate_parasitics -global_routing
report_clock_tree $reports/5_1_grt_tree.rpt [macro_clock_pins $cfg(MACRO_CLOCK_PINS)]
report_slack $reports/5_1_grt_slack.rpt 10
report_hold $reports/5_1_grt_hold.rpt 10
report_utilization $reports/5_1_grt_utilization.rpt
report_cells $reports/5_1_grt_cells.rpt
