# lzms_top floorplan: outline, engines, buffers, keep-outs, scan flops, taps, grid, pins

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/scan.tcl
read_settings $::env(FLOW_CONFIG) {floorplan grid scan}

load_views
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
load_constraints

# outline from the engine row: a channel west of each engine, the east engine
# flush with the core, and the height from the aspect ratio. The core is
# rounded down to whole sites, so that the west channel stays within its width.
set engines [find_macros_by_index $cfg(ENGINE_MASTER) $cfg(ENGINE_PATTERN)]
set count [dict size $engines]
lassign [macro_size [lindex [dict values $engines] 0]] engine_width engine_height
set margin $cfg(CORE_MARGIN)
set site [site_width $::env(FLOW_SITE)]
set core_width [expr {floor($count * ($engine_width + $cfg(ENGINE_CHANNEL)) / $site) * $site}]
set width [expr {round(($core_width + 2 * $margin) * 1000) / 1000.0}]
set height [expr {round($width * $cfg(CORE_ASPECT_RATIO) * 1000) / 1000.0}]
initialize_floorplan -site $::env(FLOW_SITE) \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(FLOW_MAKE_TRACKS)
set_routing_layers -signal $cfg(MIN_ROUTING_LAYER)-$cfg(MAX_ROUTING_LAYER)
lassign [core_box] core_lx core_ly core_ux core_uy

# engines, all in one orientation, from the east edge of the core
foreach index [lsort -integer [dict keys $engines]] {
  set x [expr {$core_ux - ($count - $index) * $engine_width - ($count - 1 - $index) * $cfg(ENGINE_CHANNEL)}]
  place_macro_at [dict get $engines $index] $x [expr {$core_uy - $engine_height}] R0
  set engine_x($index) $x
}
set strip_top [expr {$core_uy - $engine_height}]
puts [format "logic strip %.2f um tall (planned %s)" [expr {$strip_top - $core_ly}] $cfg(STRIP_HEIGHT)]

# channels: their rows are taken out, so that every cell stays in the strip
# and the channels carry only the engines' pin wiring. Left open, the placer
# filled the channel under the north pins with the APB side and overflowed
# M4 there at global route. The north pins' buffers would also settle at the
# top of a channel and draw the pins' wires along the die's edge to it: over
# the engines only M7 is free, and it runs north to south.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set rows_from [expr {round(($strip_top - $cfg(MACRO_HALO)) * $dbu)}]
foreach row [[ord::get_db_block] getRows] {
  if {[[$row getBBox] yMin] >= $rows_from} {
    odb::dbRow_destroy $row
  }
}

# staging buffers: below each engine's pin corner, pins turned west to the
# logic that runs up the engine's channel
set staging [find_macros_by_index $cfg(BUFFER_MASTER) $cfg(STAGING_PATTERN) {} 1]
foreach index [lsort -integer [dict keys $staging]] {
  set inst [dict get $staging $index]
  lassign [macro_size $inst] buffer_width buffer_height
  set y [expr {$strip_top - $cfg(STAGING_GAP) - $buffer_height}]
  place_macro_at $inst $engine_x($index) $y R0
}

# sequence buffers: a facing pair on the middle of the strip, centred in the
# room below the staging buffers
set sequence [find_macros_by_index $cfg(BUFFER_MASTER) $cfg(SEQUENCE_PATTERN) {} 1]
set middle [expr {($core_lx + $core_ux) / 2}]
set below_staging [expr {$y - 2 * $cfg(MACRO_HALO)}]
set y [expr {$core_ly + ($below_staging - $core_ly - $buffer_height) / 2}]
foreach index [lsort -integer [dict keys $sequence]] orient {MY R0} {
  set inst [dict get $sequence $index]
  if {$orient eq "MY"} {
    set x [expr {$middle - $cfg(SEQUENCE_CHANNEL) / 2 - $buffer_width}]
  } else {
    set x [expr {$middle + $cfg(SEQUENCE_CHANNEL) / 2}]
  }
  place_macro_at $inst $x $y $orient
}

# keep-outs
add_macro_halos $cfg(MACRO_HALO)

# channel mouths: no cells in the corridor between an engine and its staging
# buffer, from the channel's west edge to MOUTH_WIDTH um east of it. Each
# engine's port wires leave its channel there and turn along the corridor,
# and the staging logic that the placer put there took the tracks they need.
# The blockage is soft, since the rows' end caps stand in it.
set block [ord::get_db_block]
foreach index [lsort -integer [dict keys $engines]] {
  set x_west [expr {$engine_x($index) - $cfg(ENGINE_CHANNEL)}]
  set mouth [odb::dbBlockage_create $block \
    [expr {round(max($core_lx, $x_west) * $dbu)}] \
    [expr {round(($strip_top - $cfg(STAGING_GAP) + $cfg(MACRO_HALO)) * $dbu)}] \
    [expr {round(($x_west + $cfg(MOUTH_WIDTH)) * $dbu)}] \
    [expr {round(($strip_top - $cfg(MACRO_HALO)) * $dbu)}]]
  $mouth setSoft
}

# scan flops
scan_swap $cfg(SCAN_FLOP_MAP) $cfg(SCAN_ENABLE) $reports/scan_swap.rpt

# taps
tapcell -distance $cfg(TAP_DISTANCE) \
  -tapcell_master $::env(FLOW_TAP_CELL) -endcap_master $::env(FLOW_TAP_CELL) \
  -halo_width_x $cfg(MACRO_HALO) -halo_width_y $cfg(MACRO_HALO)

# power grid
source [file dirname [info script]]/lzms_top_grid.tcl

# pins
if {[info exists cfg(PIN_PLACEMENT)]} {
  place_pins_from_file $cfg(PIN_PLACEMENT)
} else {
  source [file dirname [info script]]/lzms_top_pins.tcl
}

save_checkpoint 2_floorplan
report_utilization $reports/2_floorplan_utilization.rpt
report_cells $reports/2_floorplan_cells.rpt
