# SRAM paths at the slow corner with the macros slowed as the cells are: an
# analysis of the project's own, not a sign-off check (specification, Speed
# grade g1000, SRAM paths). One session a level, in func mode at SS with
# propagated clocks. The worst setup path launched by and captured at each
# macro type is reported with the SDC's late derate on the macros, then with
# each late derate of SRAM_DERATES in its place; the cells' derates stay the
# SDC's.
#
# Environment:
#   SRAM_LIBS      Liberty files (the SS cells and every macro's view)
#   SRAM_NETLISTS  netlists, SRAM_TOP the design to link
#   SRAM_SPEFS     parasitics as pairs: instance path (- for the design) and file
#   SRAM_SDC       the level's SDC; SRAM_BLOCK_SDC an engine SDC whose macro
#                  derates are read too (flat timing), or empty
#   SRAM_MACROS    the macro types (Liberty cell names) to report
#   SRAM_DERATES   late derates to try on the macros, as label=value pairs
#   SRAM_REPORT    the report
# A macro type without an instance, or without any timed path from or to it,
# stops the session.

proc need {path} {
  if {![file readable $path]} {
    error "sram derate: cannot read $path"
  }
  return $path
}

foreach lib $::env(SRAM_LIBS) {
  read_liberty [need $lib]
}
foreach netlist $::env(SRAM_NETLISTS) {
  read_verilog [need $netlist]
}
link_design $::env(SRAM_TOP)
foreach {path spef} $::env(SRAM_SPEFS) {
  if {$path eq "-"} {
    read_spef [need $spef]
  } else {
    read_spef -path $path [need $spef]
  }
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [need $::env(SRAM_SDC)]
if {$::env(SRAM_BLOCK_SDC) ne ""} {
  set handle [open [need $::env(SRAM_BLOCK_SDC)]]
  set derates 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
      eval $line
      incr derates
    }
  }
  close $handle
  if {!$derates} {
    error "sram derate: no macro derate in $::env(SRAM_BLOCK_SDC)"
  }
}
set_propagated_clock [all_clocks]

set macros {}
foreach type $::env(SRAM_MACROS) {
  set cells [get_cells -hierarchical -quiet -filter "ref_name == $type"]
  if {![llength $cells]} {
    error "sram derate: no instance of $type"
  }
  dict set macros $type $cells
}

# the worst setup path from or to one macro type: slack, start, end, and the
# macro's own delay on it (clock to output for a launch)
proc worst {cells side} {
  set paths [find_timing_paths -path_delay max -$side $cells -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  return [format "%.1f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set handle [open $::env(SRAM_REPORT).new w]
puts $handle "design $::env(SRAM_TOP) mode func corner SS clocks propagated"
puts $handle "netlists $::env(SRAM_NETLISTS)"
puts $handle "worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $handle [format "%-12s %-18s %-6s %-9s %s" derate macro side slack_ps "startpoint endpoint"]
set runs [list sdc ""]
foreach pair $::env(SRAM_DERATES) {
  if {![regexp {^(\w+)=([0-9.]+)$} $pair -> label value]} {
    error "sram derate: not a label=value derate: '$pair'"
  }
  lappend runs $label $value
}
foreach {label value} $runs {
  if {$label ne "sdc"} {
    foreach type [dict keys $macros] {
      set_timing_derate -late -cell_delay $value [get_lib_cells */$type]
    }
  }
  foreach type [dict keys $macros] {
    set cells [dict get $macros $type]
    foreach side {from to} {
      set line [worst $cells $side]
      if {$line eq ""} {
        error "sram derate: no timed path $side $type"
      }
      puts $handle [format "%-12s %-18s %-6s %s" \
        [expr {$label eq "sdc" ? "sdc" : "$label=$value"}] $type $side $line]
    }
  }
  puts $handle "worst setup at $label [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
}
close $handle
file rename -force $::env(SRAM_REPORT).new $::env(SRAM_REPORT)
