# Clock tree, then setup and hold repair behind it at the slow and fast corners

source [file dirname [info script]]/common.tcl
read_settings $::env(FLOW_CONFIG) {cts repair}
load_checkpoint 3_3_place_detail
set block [ord::get_db_block]

# Macro clock pins are taken off the clock before the tree is built and hung
# on it afterwards. The builder would give them a tree of their own, clocked
# well ahead of the registers, and hold into the macros would then cost many
# buffers.
set detached [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pair $cfg(MACRO_CLOCK_PINS) {
    lassign [split $pair :] pin_master pin
    if {$master ne $pin_master} continue
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} continue
    dict lappend detached [$inst getName] [list $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the clock: [llength [concat {*}[dict values $detached]]]"

# tree
set_wire_rc -clock -layer $cfg(CTS_WIRE_LAYER)
set_routing_layers -clock $cfg(CTS_ROUTING_LAYERS)
clock_tree_synthesis -buf_list $cfg(CTS_BUFFERS) -root_buf $cfg(CTS_ROOT_BUFFER) \
  -sink_clustering_size $cfg(CTS_CLUSTER_SIZE) {*}[tool_options clock_tree_synthesis]

# macro clocks
# Each macro gets a buffer of its own just outside its keep-out by its clock
# pin, fed from the input of the leaf buffer nearest to that pin. The macro
# then sees about the registers' latency, and the leaf's registers keep their
# slew.
proc tree_leaves {root_net} {
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^BUF} [$master getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the point beside a pin, out of the box by the gap, across the nearest edge
proc outside_point {box x y gap} {
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
  lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2
}

set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_buffer [$db findMaster $cfg(CTS_MACRO_BUFFER)]
dict for {name pins} $detached {
  set inst [$block findInst $name]
  set root [$block findNet [lindex $pins 0 1]]
  lassign [[$inst findITerm [lindex $pins 0 0]] getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf of the clock tree for $name"
  }
  set leaf_buffer [$best getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer "${name}_clock_buffer"]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pair $pins {
    [$inst findITerm [lindex $pair 0]] connect $net
  }
  lassign [outside_point [$inst getBBox] $pin_x $pin_y [expr {round($cfg(MACRO_BUFFER_GAP) * $dbu)}]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# constraints again, against the built tree
load_constraints 1 {estimate_parasitics -placement}
repair_constraints
set macro_pins [macro_clock_pins $cfg(MACRO_CLOCK_PINS)]
estimate_parasitics -placement
report_clock_tree $reports/4_cts_tree_built.rpt $macro_pins

# repair
repair_timing -setup -setup_margin $cfg(SETUP_MARGIN)
repair_timing -hold -hold_margin $cfg(HOLD_MARGIN) -max_buffer_percent $cfg(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose

save_checkpoint 4_cts
estimate_parasitics -placement
report_clock_tree $reports/4_cts_tree.rpt $macro_pins
report_slack $reports/4_cts_slack.rpt 10
report_hold $reports/4_cts_hold.rpt 10
report_utilization $reports/4_cts_utilization.rpt
report_cells $reports/4_cts_cells.rpt
