# Global placement: a first pass for the scan chains, then timing-driven

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl
read_settings $::env(FLOW_CONFIG) {scan place}
load_checkpoint 2_floorplan

# first pass, wire length only, to order the chains by location
global_placement -density $cfg(PLACE_DENSITY) -random_seed $cfg(PLACE_SEED)
set block_scan {}
if {[info exists cfg(SCAN_BLOCK_MASTER)]} {
  # hardened blocks' chains join the chains of their clock
  set block_scan [list $cfg(SCAN_BLOCK_MASTER) $cfg(SCAN_BLOCK_CLOCK) $cfg(SCAN_BLOCK_CHAINS) $::env(FLOW_BLOCK_CHAINS)]
}
scan_stitch $cfg(SCAN_DOMAIN_CHAINS) $cfg(SCAN_IN) $cfg(SCAN_OUT) $cfg(SCAN_STRIP) $cfg(SCAN_SNAKE) \
  $cfg(SCAN_NO_END) $cfg(SCAN_OUT_BUFFER) $reports/scan_chains.rpt {*}$block_scan

# timed pass from there
set options [list -density $cfg(PLACE_DENSITY) -random_seed $cfg(PLACE_SEED) -skip_initial_place]
if {$cfg(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$cfg(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options

save_checkpoint 3_1_place_global
estimate_parasitics -placement
report_slack $reports/3_1_place_global_slack.rpt 10

# macros
source [file dirname [info script]]/placement_checks.tcl
check_macros
