# Flat timing of lzms_top with its engine instances, one mode and one corner a session

proc need {path} {
  if {![file readable $path]} {
    error "flat timing: cannot read $path"
  }
  return $path
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set instances $::env(FLAT_INSTANCES)

# views and netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty [need $lib]
}
read_verilog [need $::env(FLAT_TOP_NETLIST)]
read_verilog [need $::env(FLAT_BLOCK_NETLIST)]
link_design lzms_top

foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || [get_property $cell ref_name] ne "lzms_engine"} {
    error "flat timing: no lzms_engine instance $instance"
  }
}

# parasitics: the top's, then the engine's once for each instance
read_spef [need $::env(FLAT_TOP_SPEF)]
foreach instance $instances {
  read_spef -path $instance [need $::env(FLAT_BLOCK_SPEF)]
}

# constraints; behind a built tree the port budgets count from the registers'
# mean clock arrival, as in the flow
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built $::env(FLAT_PROPAGATED)
read_sdc [need $::env(FLAT_SDC)]

# The engine's own SDC is not read, because its port budgets stand for the
# top. Only its derates of the macros that have a typical view alone are taken
# from it, so that the window and hash macros keep their 10%.
set block_sdc [open [need $::env(FLAT_BLOCK_SDC)]]
set derates 0
foreach line [split [read $block_sdc] "\n"] {
  if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
    eval $line
    incr derates
  }
}
close $block_sdc
if {!$derates} {
  error "flat timing: no macro derate in $::env(FLAT_BLOCK_SDC)"
}

if {$::env(FLAT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# results
proc slack_line {side} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  return [format "wns %.1f tns %.1f worst %.1f" [expr {min(0.0, $worst)}] $total $worst]
}

proc worst_paths {handle side label count} {
  foreach path [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    puts $handle [format "path %s %.1f %s %s" $label [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Drivers without parasitics count only where their net has loads: unused
# adder carries, ties and unread ports drive nothing.
proc unannotated_drivers {} {
  sta::with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  set loaded {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      error "flat timing: unannotated driver $name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend loaded $name
    }
  }
  return $loaded
}

# Clock arrival on both sides of each engine boundary, from the worst setup
# path to each endpoint across it: inputs launch at the top's registers and
# capture in the engine, outputs the other way round. A clock gate's enable is
# captured at the gate's own clock pin, earlier in the tree than the registers
# that it drives, so those endpoints go in rows of their own. Any other kind of
# endpoint stops the session, since every boundary path runs flop to flop.
proc boundary_clocks {label instance direction} {
  set pins {}
  foreach pin [get_pins -quiet $instance/* -filter "direction == $direction"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "flat timing: no $direction pin on $instance"
  }
  # The report's body runs outside this procedure, so the pins go through a global.
  set ::boundary_pins $pins
  sta::with_output_to_variable text {
    report_checks -through $::boundary_pins -path_delay max -format full -group_path_count 100000 \
      -endpoint_path_count 1 -fields {} -digits 1
  }

  # The endpoint's kind follows its name, or stands on the next line when the
  # name is long.
  set arrivals [dict create registers {} gates {}]
  set endpoint ""
  set description ""
  set delays {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[string match "Startpoint:*" $line]} {
      set endpoint ""
      set description ""
      set delays {}
    } elseif {[string match "Endpoint:*" $line]} {
      regexp {^Endpoint: (\S+)\s*(.*)$} $line -> endpoint description
    } elseif {$endpoint ne "" && $description eq "" && [string match "(*)" $line]} {
      set description $line
    } elseif {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay \(propagated\)} $line -> delay]} {
      lappend delays $delay
      if {[llength $delays] == 2} {
        if {$endpoint eq ""} {
          error "flat timing: a path through the $direction pins of $instance has no endpoint line"
        } elseif {[string match "*clock gating-check end-point*" $description]} {
          dict lappend arrivals gates $delays
        } elseif {[string match "*edge-triggered flip-flop*" $description]} {
          dict lappend arrivals registers $delays
        } else {
          error "flat timing: $endpoint across $instance is neither a register nor a clock gate: $description"
        }
      }
    }
  }
  if {![llength [dict get $arrivals registers]]} {
    error "flat timing: no clocked path to a register through the $direction pins of $instance"
  }

  set range {{values} {format "%.1f %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]}}
  set lines {}
  foreach kind {registers gates} {
    set launch {}
    set capture {}
    set skew {}
    foreach pair [dict get $arrivals $kind] {
      lassign $pair early late
      lappend launch $early
      lappend capture $late
      lappend skew [expr {$late - $early}]
    }
    set line [format "%s %s %s %s paths %d" $label $instance \
      [expr {$direction eq "input" ? "in" : "out"}] $kind [llength $skew]]
    if {[llength $skew]} {
      append line [format " launch %s capture %s skew %s" \
        [apply $range $launch] [apply $range $capture] [apply $range $skew]]
    }
    lappend lines $line
  }
  return [join $lines "\n"]
}

set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
set handle [open $report.new w]
puts $handle "mode $mode corner $corner clocks [expr {$::env(FLAT_PROPAGATED) ? {propagated} : {ideal}}]"
puts $handle "top $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF)"
puts $handle "block $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_BLOCK_SPEF) [join $instances ,]"
puts $handle "instances [llength [get_cells -hierarchical *]] registers [llength [all_registers]]"
puts $handle "setup [slack_line max]"
puts $handle "hold [slack_line min]"
set missing [unannotated_drivers]
puts $handle "unannotated [llength $missing] [join $missing { }]"
if {$::env(FLAT_PROPAGATED)} {
  foreach instance $instances {
    puts $handle [boundary_clocks boundary $instance input]
    puts $handle [boundary_clocks boundary $instance output]
  }
}
worst_paths $handle max setup 5
worst_paths $handle min hold 5
# The switching of scan_en, which the constraints hold at 1 in shift mode and
# time in no mode. Free of case analysis, each path from the port to a scan
# flop or clock gate launched and captured by one clock gives how long before
# that clock's edge at its port scan_en must have settled: the period less the
# slack and less the port's own arrival. The hold paths give how long after
# the edge it must stay. The SDC's input delay on clk has a reference pin,
# which can be neither replaced nor unset, so it stays, and apb_pclk's chain
# gets a second input delay of 0.
proc scan_enable_line {clock} {
  set port [get_ports scan_en]
  set period [get_property [get_clocks $clock] period]
  set settle {}
  set hold {}
  set endpoints {}
  foreach side {max min} {
    foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 4] {
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      if {$launch eq "" || $capture eq ""} continue
      if {[get_property $launch full_name] ne $clock || [get_property $capture full_name] ne $clock} continue
      set start [get_property [lindex [get_property $path points] 0] arrival]
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      if {$side eq "max"} {
        dict set endpoints $endpoint 1
        set value [expr {$period - $slack - $start}]
        if {$settle eq "" || $value > [lindex $settle 0]} {
          set settle [list $value $endpoint]
        }
      } else {
        set value [expr {$start - $slack}]
        if {$hold eq "" || $value > [lindex $hold 0]} {
          set hold [list $value $endpoint]
        }
      }
    }
  }
  if {![dict size $endpoints] || $hold eq ""} {
    error "flat timing: no path from scan_en to a $clock endpoint"
  }
  return [format "scan_enable %s endpoints %d settle %.1f %s hold %.1f %s" $clock [dict size $endpoints] \
    [lindex $settle 0] [lindex $settle 1] [lindex $hold 0] [lindex $hold 1]]
}

if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock [get_clocks apb_pclk] -add_delay [get_ports scan_en]
  foreach clock {clk apb_pclk} {
    puts $handle [scan_enable_line $clock]
  }
}

# The same arrivals without the OCV derates, last, since the session's timing
# is not used after them: launch and capture then differ by the tree alone.
if {$::env(FLAT_PROPAGATED)} {
  unset_timing_derate
  foreach instance $instances {
    puts $handle [boundary_clocks nominal $instance input]
    puts $handle [boundary_clocks nominal $instance output]
  }
}
close $handle
file rename -force $report.new $report
