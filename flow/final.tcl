# Fill, and the final database, netlist and constraints

source [file dirname [info script]]/common.tcl
read_settings $::env(FLOW_CONFIG) {route}
load_checkpoint 5_3_repair 1 {estimate_parasitics -global_routing}

filler_placement $cfg(FILL_CELLS)
global_connect
check_placement -verbose

# The database and DEF are written before any extraction, which drops the
# router's patches.
save_checkpoint 6_final
write_verilog $results/6_final.v
write_sdc $results/6_final.sdc
report_utilization $reports/6_final_utilization.rpt
report_cells $reports/6_final_cells.rpt
