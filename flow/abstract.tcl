# Views of a placed block for the level above: LEF, and Liberty for one corner
# Each corner is written in a session of its own: with several corners loaded,
# every view takes the slow corner's clock-to-output.

source [file dirname [info script]]/common.tcl
load_views
read_db $results/$::env(FLOW_VIEW_STAGE).odb

# The view is written from constraints without drivers, which would be counted into every arc.
set ::env(SDC_WITHOUT_DRIVERS) 1
load_constraints
estimate_parasitics -placement

set views $::env(FLOW_VIEWS)
file mkdir $views
set corner $::env(FLOW_VIEW_CORNER)
write_timing_model -library_name $::env(FLOW_TOP)_$corner -cell_name $::env(FLOW_TOP) $views/$::env(FLOW_TOP)_$corner.lib
if {$::env(FLOW_VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(FLOW_TOP).lef
}
