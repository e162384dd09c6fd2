# Shared by the layout stages: settings, views, checkpoints and reports

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $results $reports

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

proc load_views {} {
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
}

proc load_constraints {} {
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(FLOW_SDC)
  source $::env(FLOW_SET_RC)
  set_dont_use $::env(FLOW_DONT_USE)
}

proc load_checkpoint {stage} {
  load_views
  read_db $::results/$stage.odb
  load_constraints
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
