# Detailed placement and the placement reports

source [file dirname [info script]]/common.tcl
read_settings $::env(FLOW_CONFIG) {scan place}
load_checkpoint 3_2_resize

detailed_placement
check_placement -verbose

# supplies, once the cells sit on their rails, and macros
source [file dirname [info script]]/placement_checks.tcl
check_supplies
check_macros

save_checkpoint 3_3_place_detail
write_verilog $results/3_3_place_detail.v

estimate_parasitics -placement
report_slack $reports/3_3_place_detail_slack.rpt 10
report_utilization $reports/3_3_place_detail_utilization.rpt
set slvt_share [report_cells $reports/3_3_place_detail_cells.rpt]
report_fanout_tree $cfg(SCAN_ENABLE) $reports/3_3_place_detail_scan_enable.rpt

# SLVT limit
if {$slvt_share > $cfg(SLVT_MAX_PERCENT)} {
  error [format "SLVT cells are %.1f%% of all, above the limit of %s%%" $slvt_share $cfg(SLVT_MAX_PERCENT)]
}
