# Bad inputs for the placement checks: a macro moved onto another, then a
# supply pin cut from its net. Each check must stop with an error.
source flow/common.tcl
source flow/placement_checks.tcl
read_settings $::env(FLOW_CONFIG) {place}
load_checkpoint 3_3_place_detail

set block [ord::get_db_block]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
set first [lindex $macros 0]
set second [lindex $macros 1]
set saved [$first getLocation]
$first setPlacementStatus PLACED
$first setLocation {*}[$second getLocation]
$first setPlacementStatus FIRM
if {![catch {check_macros} message]} {
  error "check_macros passed two overlapping macros"
}
puts "check_macros failed as it should: $message"
$first setPlacementStatus PLACED
$first setLocation {*}$saved
$first setPlacementStatus FIRM

set cell [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "CORE" ? $inst : [continue]}}] 0]
foreach iterm [$cell getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "POWER"} {
    $iterm disconnect
  }
}
if {![catch {check_supplies} message]} {
  error "check_supplies passed a cell with its supply pin on no net"
}
puts "check_supplies failed as it should: $message"
puts "placement checks: both bad inputs failed"
