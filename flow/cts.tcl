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
# Registers whose clock pin moves to another leaf of the same tree once it is
# built (CLOCK_SINK_MOVES, register:leaf net)
if {[info exists cfg(CLOCK_SINK_MOVES)]} {
  foreach pair $cfg(CLOCK_SINK_MOVES) {
    lassign [split $pair :] name net_name
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL" || ![string match clknet_leaf_* $net_name]} {
      error "CLOCK_SINK_MOVES: no register $name or no leaf net $net_name"
    }
    set iterm [$inst findITerm CLK]
    puts "clock pin of $name moved from [[$iterm getNet] getName] to $net_name"
    $iterm disconnect
    $iterm connect $net
  }
}

global_connect
detailed_placement

# constraints again, against the built tree
load_constraints 1 {estimate_parasitics -placement}

# Hardened blocks: the tree builder places a block's clock pin so that the
# block's latest register meets this level's registers in its estimate. Once
# routed, this level's tree came out later than that against the blocks'
# pins, and the engines' registers were 35 to 50 ps early against the top's
# on both sides of their boundaries (flat timing, no derates, run P4). Each
# block's pin therefore gets a fixed number of buffers ahead of it; the
# report shows the estimate, which does not foretell the routed delay.
proc clock_tree_path {view pin} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set at [string first "pin(\"$pin\")" $text]
  if {$at < 0} {
    error "no pin $pin in $view"
  }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $kind;" $text $at]
    if {$start < 0 || ![regexp -start $start {cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.e]+)} $text -> value]} {
      error "no $kind rise value for $pin in $view"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc register_median {clock skip_master} {
  set values {}
  foreach cell [all_registers -edge_triggered -clock $clock] {
    if {[get_property $cell ref_name] eq $skip_master} continue
    set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    if {[llength $pin] != 1} continue
    lappend values [get_property $pin arrival_max_rise]
  }
  if {![llength $values]} {
    error "no register of clock $clock to balance a block against"
  }
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# A block named in BLOCK_CLOCK_DIRECT takes its pin off the tree's leaf buffer
# that drives that pin alone, and onto the leaf's input net: the buffer is
# removed, and the pin comes one buffer earlier.
proc bypass_leaf_buffer {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  set loads {}
  set drivers {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend drivers $other
    } else {
      lappend loads $other
    }
  }
  if {[llength $drivers] != 1 || [llength $loads] != 1 || [llength [$net getBTerms]]} {
    error "[$inst getName]/$pin: its clock net has [llength $drivers] drivers and [llength $loads] loads, not one of each"
  }
  set leaf [[lindex $drivers 0] getInst]
  set input [$leaf findITerm A]
  if {$input eq "NULL"} {
    error "[$inst getName]/$pin: driver [$leaf getName] is no buffer"
  }
  set feed [$input getNet]
  $term disconnect
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $net
  $term connect $feed
}

if {[info exists cfg(BLOCK_CLOCK_PINS)]} {
  unset_timing_derate
  set handle [open $reports/4_cts_block_clocks.rpt w]
  puts $handle "block clock pins against the median register of this level: slow corner, no derates,"
  puts $handle "placement estimate; the block's middle register is the mean of its view's least and"
  puts $handle "greatest clock tree path (ps)"
  foreach pair $cfg(BLOCK_CLOCK_PINS) {
    lassign [split $pair :] block_master pin
    set view ""
    foreach lib $::env(FLOW_LIBS) {
      if {[string match "${block_master}_*.lib" [file tail $lib]]} {
        set view $lib
      }
    }
    if {$view eq ""} {
      error "no timing view of $block_master in FLOW_LIBS"
    }
    set inside [clock_tree_path $view $pin]
    set target [register_median $cfg(BLOCK_CLOCK) $block_master]
    set blocks {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $block_master} {
        lappend blocks $inst
      }
    }
    foreach inst $blocks {
      set name [$inst getName]
      if {[info exists cfg(BLOCK_CLOCK_DIRECT)] && $name in $cfg(BLOCK_CLOCK_DIRECT)} {
        bypass_leaf_buffer $inst $pin
      }
      set before [get_property [get_pins $name/$pin] arrival_max_rise]
      lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y
      lassign [outside_point [$inst getBBox] $pin_x $pin_y [expr {round($cfg(MACRO_BUFFER_GAP) * $dbu)}]] x y
      for {set added 0} {$added < $cfg(BLOCK_CLOCK_BUFFERS)} {incr added} {
        insert_buffer -buffer_cell $cfg(BLOCK_CLOCK_BUFFER) -load_pins [get_pins $name/$pin] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
      }
      estimate_parasitics -placement
      set after [get_property [get_pins $name/$pin] arrival_max_rise]
      puts $handle [format "%s/%s median register %.1f block middle %.1f pin %.1f, with %d buffers %.1f, middle early by %.1f" \
        $name $pin $target $inside $before $added $after [expr {$target - $after - $inside}]]
    }
  }
  close $handle
  # the new buffers' nets are clock nets, and the derates come back with the SDC
  foreach net [$block getNets] {
    if {[string match *_clock_delay* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  global_connect
  detailed_placement
  load_constraints 1 {estimate_parasitics -placement}
}
# Registers of this level that capture blocks' outputs, scan hops from the
# blocks' chains included, get their clock later by a buffer on each leaf net
# (BLOCK_CAPTURE_BUFFER). Those named in BLOCK_CAPTURE_KEEP (patterns) stay on
# the tree.
if {[info exists cfg(BLOCK_CAPTURE_BUFFER)]} {
  set keep [expr {[info exists cfg(BLOCK_CAPTURE_KEEP)] ? $cfg(BLOCK_CAPTURE_KEEP) : {}}]
  set block_outputs {}
  foreach pair $cfg(BLOCK_CLOCK_PINS) {
    lassign [split $pair :] block_master pin
    foreach cell [get_cells -filter "ref_name == $block_master"] {
      lappend block_outputs {*}[get_pins [get_full_name $cell]/* -filter "direction == output"]
    }
  }
  set leaves [dict create]
  foreach pin [get_fanout -from $block_outputs -endpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell]} continue
    if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} continue
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock"]
    if {[llength $clock_pin] != 1} continue
    set kept 0
    foreach pattern $keep {
      if {[string match $pattern [get_full_name $cell]]} {
        set kept 1
      }
    }
    if {$kept} continue
    dict lappend leaves [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
  }
  set delayed 0
  dict for {net pins} $leaves {
    set pins [lsort -unique $pins]
    insert_buffer -buffer_cell $cfg(BLOCK_CAPTURE_BUFFER) -load_pins [get_pins $pins] \
      -buffer_name ${net}_capture_delay -net_name ${net}_capture_delay
    incr delayed [llength $pins]
  }
  puts "capture registers of the blocks' outputs behind a delay buffer: $delayed on [dict size $leaves] leaf nets"
  foreach net [$block getNets] {
    if {[string match *_capture_delay* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  global_connect
  detailed_placement
  load_constraints 1 {estimate_parasitics -placement}
}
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
