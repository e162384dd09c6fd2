# margin: the lazy selector's deferral margins MARGIN1 and MARGIN2 become 4 and 7

source [file join [file dirname [info script]] .. .. flow eco.tcl]

eco_open

# netlist edit from the patch finder
source $::env(ECO_PATCH)

eco_place $eco_new_cells
eco_join_flops $eco_new_flops
eco_repair $eco_new_cells
eco_route
eco_close
