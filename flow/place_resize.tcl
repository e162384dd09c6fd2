# Port buffers and electrical repair

source [file dirname [info script]]/common.tcl
read_settings $::env(FLOW_CONFIG) {scan place}
load_checkpoint 3_1_place_global

estimate_parasitics -placement
# Every port that switches gets a buffer; the clock gets its tree later.
# buffer_ports passes over the test inputs, which the functional constraints
# hold constant, so these get theirs by name, and repair_design builds their
# trees.
buffer_ports -inputs -outputs
foreach port $cfg(CASE_PORTS) {
  insert_buffer -buffer_cell $cfg(CASE_PORT_BUFFER) -net [get_nets $port] \
    -buffer_name ${port}_input -net_name ${port}_input
}
repair_design {*}[tool_options repair_design_case_ports]

save_checkpoint 3_2_resize
report_cells $reports/3_2_resize_cells.rpt
report_fanout_tree $cfg(SCAN_ENABLE) $reports/3_2_resize_scan_enable.rpt
