# lzms_engine floorplan: outline, macros, keep-outs, scan flops, taps, grid, pins

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/scan.tcl
read_settings $::env(FLOW_CONFIG) {floorplan grid scan}

load_views
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
load_constraints

# outline
set width $cfg(DIE_WIDTH)
set height [expr {round($width * $cfg(CORE_ASPECT_RATIO) * 1000) / 1000.0}]
set margin $cfg(CORE_MARGIN)
initialize_floorplan -site $::env(FLOW_SITE) \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(FLOW_MAKE_TRACKS)
set_routing_layers -signal $cfg(MIN_ROUTING_LAYER)-$cfg(MAX_ROUTING_LAYER)

# window macros
# Each copy is a facing pair: bank 0 on the west with its pins turned east,
# bank 1 on the east with its pins west, and a channel between them. The
# north row is flipped so that addr_in and clk face the band.
set windows [find_macros_by_index $cfg(WINDOW_MASTER) $cfg(WINDOW_COPY_PATTERN) $cfg(WINDOW_BANK_PATTERN)]
set core [core_box]
lassign $core core_lx core_ly core_ux core_uy
set first [lindex [dict values [lindex [dict values $windows] 0]] 0]
lassign [macro_size $first] macro_width macro_height
set pair_width [expr {2 * $macro_width + $cfg(WINDOW_CHANNEL)}]
foreach row {north south} copies [list $cfg(WINDOW_NORTH_COPIES) $cfg(WINDOW_SOUTH_COPIES)] {
  if {$row eq "north"} {
    set y [expr {$core_uy - $macro_height}]
    set orients {R180 MX}
  } else {
    set y $core_ly
    set orients {MY R0}
  }
  set count [llength $copies]
  foreach copy $copies {
    # pairs fill the row from the east edge of the core
    set from_east [expr {$count - [lsearch $copies $copy]}]
    set x [expr {$core_ux - $from_east * $pair_width - ($from_east - 1) * $cfg(WINDOW_BACK_GAP)}]
    foreach bank {0 1} orient $orients {
      set inst [dict get $windows $copy $bank]
      set bank_x [expr {$x + $bank * ($macro_width + $cfg(WINDOW_CHANNEL))}]
      place_macro_at $inst $bank_x $y $orient
    }
  }
}

# hash table register files
# One column against the west column's east side, flush with the north edge,
# backs to the window macros and pins turned west towards the hash logic.
set west_column_ux [expr {$core_ux - [llength $cfg(WINDOW_NORTH_COPIES)] * $pair_width \
  - ([llength $cfg(WINDOW_NORTH_COPIES)] - 1) * $cfg(WINDOW_BACK_GAP)}]
set slices [find_macros_by_index $cfg(HASH_MASTER) $cfg(HASH_SLICE_PATTERN)]
set y $core_uy
foreach slice [lsort -integer [dict keys $slices]] {
  set inst [dict get $slices $slice]
  lassign [macro_size $inst] slice_width slice_height
  set y [expr {$y - $slice_height}]
  place_macro_at $inst [expr {$west_column_ux - $slice_width}] $y R0
  set y [expr {$y - $cfg(HASH_GAP)}]
}

# keep-outs
add_macro_halos $cfg(MACRO_HALO)

# scan flops
scan_swap $cfg(SCAN_FLOP_MAP) $cfg(SCAN_ENABLE) $reports/scan_swap.rpt

# taps
tapcell -distance $cfg(TAP_DISTANCE) \
  -tapcell_master $::env(FLOW_TAP_CELL) -endcap_master $::env(FLOW_TAP_CELL) \
  -halo_width_x $cfg(MACRO_HALO) -halo_width_y $cfg(MACRO_HALO)

# power grid
source [file dirname [info script]]/lzms_engine_grid.tcl

# pins
if {[info exists cfg(PIN_PLACEMENT)]} {
  place_pins_from_file $cfg(PIN_PLACEMENT)
} else {
  set span [join $cfg(PIN_SPAN) -]
  set_io_pin_constraint -pin_names [get_ports *] -region $cfg(PIN_EDGE):$span
  place_pins -hor_layers $cfg(IO_PLACER_H) -ver_layers $cfg(IO_PLACER_V)
}

save_checkpoint 2_floorplan
report_utilization $reports/2_floorplan_utilization.rpt
report_cells $reports/2_floorplan_cells.rpt
