# blockrep: ENGINE_CTRL bit 2 resets the repeat offsets to 1, 4 and 8 at each
# block start

source [file join [file dirname [info script]] .. .. flow eco.tcl]

eco_open

# netlist edit from the patch finder
source $::env(ECO_PATCH)

eco_place $eco_new_cells
eco_join_flops $eco_new_flops
eco_repair $eco_new_cells
eco_route
eco_close
