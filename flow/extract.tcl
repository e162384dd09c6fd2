# Parasitics of a routed stage for one corner, and its timing there

source [file dirname [info script]]/common.tcl
read_settings $::env(FLOW_CONFIG) {repair}
set stage $::env(FLOW_EXTRACT_STAGE)
load_views
read_db $results/$stage.odb

set corner $::env(FLOW_VIEW_CORNER)
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $results/${stage}_$corner.spef
# The SPEF is read again behind the SDC, whose port loads it would
# otherwise miss.
load_constraints 1 [list read_spef $results/${stage}_$corner.spef]
read_spef $results/${stage}_$corner.spef

report_slack $reports/${stage}_${corner}_slack.rpt 10
report_hold $reports/${stage}_${corner}_hold.rpt 10
report_clock_tree $reports/${stage}_${corner}_tree.rpt

# shift paths, with the scan enable free
unset_case_analysis [get_ports $cfg(FREE_PORTS)]
report_hold $reports/${stage}_${corner}_hold_shift.rpt 10
