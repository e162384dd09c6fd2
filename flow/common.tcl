# Shared by the layout stages: settings, views, checkpoints and reports

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $results $reports

# options of the layout tool's own, by step; none unless the tool layer names them
proc tool_options {step} {
  return {}
}
if {[info exists ::env(FLOW_TOOL_OPTIONS)]} {
  source $::env(FLOW_TOOL_OPTIONS)
}

# settings: KEY = value lines under [stage] headers
proc read_settings {file sections} {
  global cfg
  set section ""
  set handle [open $file]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^\[(\w+)\]$} $line -> section]} continue
    if {![regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
      error "$file:$number: not a setting: $line"
    }
    if {$section in $sections} {
      set cfg($key) $value
    }
  }
  close $handle
}

# With FLOW_FAST_LIBS set, the session has a slow and a fast corner.
proc load_views {} {
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  if {[info exists ::env(FLOW_FAST_LIBS)]} {
    define_corners slow fast
    foreach lib $::env(FLOW_LIBS) {
      read_liberty -corner slow $lib
    }
    foreach lib $::env(FLOW_FAST_LIBS) {
      read_liberty -corner fast $lib
    }
  } else {
    foreach lib $::env(FLOW_LIBS) {
      read_liberty $lib
    }
  }
}

# Behind the tree the SDC is read with clock_tree_built set, so that port
# budgets count from the registers' mean clock arrival. The parasitics come
# first: the register nearest the mean is chosen as the SDC is read, and
# chosen on bare pins it can lie 40 ps off the mean that sign-off finds.
proc load_constraints {{tree_built 0} {parasitics {}}} {
  set ::env(SIGNOFF_MODE) func
  source $::env(FLOW_SET_RC)
  if {$tree_built && [info exists ::cfg(CTS_WIRE_LAYER)]} {
    set_wire_rc -clock -layer $::cfg(CTS_WIRE_LAYER)
  }
  set_dont_use $::env(FLOW_DONT_USE)
  if {$parasitics ne ""} {
    {*}$parasitics
  }
  set ::clock_tree_built $tree_built
  read_sdc $::env(FLOW_SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc load_checkpoint {stage {tree_built 0} {parasitics {}}} {
  load_views
  read_db $::results/$stage.odb
  load_constraints $tree_built $parasitics
}

# Pins from a pin file (scripts/pins.py extract): one line a pin, name, layer,
# its shape on the die in database units and its placement status. A speed
# grade takes release 1.0's pins this way, so that it keeps their places.
proc place_pins_from_file {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer_name xl yl xh yh status
    set term [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$term eq "NULL" || $layer eq "NULL"} {
      close $handle
      error "$path: no port $name or no layer $layer_name"
    }
    foreach old [$term getBPins] {
      odb::dbBPin_destroy $old
    }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $layer $xl $yl $xh $yh
    # the database calls DEF's FIXED FIRM
    $pin setPlacementStatus [string map {FIXED FIRM} $status]
  }
  close $handle
  foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && ![llength [$term getBPins]]} {
      error "$path: no place for port [$term getName]"
    }
  }
}

proc save_checkpoint {stage} {
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
}

# cell counts by kind and Vt flavour
proc report_cells {file} {
  set block [ord::get_db_block]
  set counts [dict create total 0 flops 0 taps 0 macros 0 SL 0 L 0 R 0]
  set area 0.0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      continue
    }
    dict incr counts total
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(DFF|SDF)} $name]} {
      dict incr counts flops
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      dict incr counts $flavour
    }
  }
  set total [dict get $counts total]
  set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
  set handle [open $file w]
  puts $handle [format "cells %d (area %.1f um2), flops %d, taps %d, macros %d" \
    $total $area [dict get $counts flops] [dict get $counts taps] [dict get $counts macros]]
  puts $handle [format "flavours: LVT %d, RVT %d, SLVT %d (%.1f%% of cells)" \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
  close $handle
  return $share
}

# utilization as sign-off counts it: cells, taps and macros over the core
proc report_utilization {file} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set die [$block getDieArea]
  set handle [open $file w]
  puts $handle [format "die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2)" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
  puts $handle [format "utilization %.2f%% (cells, taps and macros %.1f um2)" \
    [expr {100.0 * $used / $core_area}] $used]
  close $handle
}

# worst and total slack at the slow corner, and the worst paths by endpoint
proc report_slack {file count} {
  set handle [open $file w]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts $handle [format "worst slack %.1f ps, wns %.1f ps, tns %.1f ps" \
    $worst [expr {min(0.0, $worst)}] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $handle [format "%-10s %-60s %s" slack_ps startpoint endpoint]
  set paths {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend paths [list [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  foreach path [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]] {
    puts $handle [format "%-10.1f %-60s %s" {*}$path]
  }
  close $handle
}

# the buffers and inverters that a port's net reaches before its loads, by level
proc report_fanout_tree {port file} {
  set block [ord::get_db_block]
  set handle [open $file w]
  set nets [list [[$block findBTerm $port] getNet]]
  set level 0
  while {[llength $nets]} {
    set next {}
    set sinks 0
    set buffers 0
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          incr buffers
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        } else {
          incr sinks
        }
      }
    }
    puts $handle "level $level: [llength $nets] nets, $buffers buffers, $sinks loads"
    set nets $next
    incr level
  }
  close $handle
}

# worst hold slack and the worst hold paths by endpoint
proc report_hold {file count} {
  set handle [open $file w]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts $handle [format "worst hold slack %.1f ps, tns %.1f ps" \
    $worst [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  puts $handle [format "%-10s %-60s %s" slack_ps startpoint endpoint]
  foreach path [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    puts $handle [format "%-10.1f %-60s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $handle
}

# insertion delay and skew at the registers, and the macros' clock arrival
proc report_clock_tree {file {macro_pins {}}} {
  set handle [open $file w]
  set commands {{report_clock_latency -digits 1} {report_clock_skew -digits 1} {report_clock_skew -hold -digits 1}}
  foreach pin $macro_pins {
    foreach scene [sta::scenes] {
      lappend commands [list report_arrival -scene [$scene name] -digits 1 [get_pins $pin]]
    }
  }
  foreach command $commands {
    with_output_to_variable text $command
    if {[lindex $command 0] eq "report_arrival"} {
      puts $handle "[get_full_name [lindex $command end]] ([lindex $command 2]): [join [split [string trim $text] \n] {, }]"
    } else {
      puts $handle [string trim $text]
    }
  }
  close $handle
}

# clock pins of the macros, from master:pin pairs
proc macro_clock_pins {pairs} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach pair $pairs {
      lassign [split $pair :] pin_master pin
      if {$master eq $pin_master} {
        lappend pins "[$inst getName]/$pin"
      }
    }
  }
  return $pins
}

# What the repairs behind the tree see beyond the SDC: the scan enable free
# of case analysis so that shift paths get hold repair, and more hold margin
# at the macros' clock pins.
# The scan enable's setup is left out: the constraints time its switching in
# neither mode, and timed at the functional period its tree would only grow.
proc repair_constraints {} {
  global cfg
  unset_case_analysis [get_ports $cfg(FREE_PORTS)]
  set_false_path -setup -from [get_ports $cfg(FREE_PORTS)]
  set pins [macro_clock_pins $cfg(MACRO_CLOCK_PINS)]
  if {[llength $pins]} {
    set_clock_uncertainty -hold $cfg(MACRO_HOLD_UNCERTAINTY) [get_pins $pins]
  }
}
