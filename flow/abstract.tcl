# Views of the final block for the level above: LEF, and Liberty for one corner
# Each corner is written in a session of its own: with several corners loaded,
# every view takes the slow corner's clock-to-output.

source [file dirname [info script]]/common.tcl
load_views
read_db $results/6_final.odb

# The view is written from constraints without drivers, which would be counted into every arc.
set ::env(SDC_WITHOUT_DRIVERS) 1
set corner $::env(FLOW_VIEW_CORNER)
load_constraints 1 [list read_spef $results/6_final_$corner.spef]
read_spef $results/6_final_$corner.spef

set views $::env(FLOW_VIEWS)
file mkdir $views
write_timing_model -library_name $::env(FLOW_TOP)_$corner -cell_name $::env(FLOW_TOP) $views/$::env(FLOW_TOP)_$corner.lib
if {$::env(FLOW_VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(FLOW_TOP).lef
  write_verilog $views/$::env(FLOW_TOP).v
  write_sdc $views/$::env(FLOW_TOP).sdc
}
