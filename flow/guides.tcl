# Route guides of the global route, for the congestion map

source [file dirname [info script]]/common.tcl
load_views
read_db $results/5_1_grt.odb
write_guides $::env(FLOW_GUIDES)
