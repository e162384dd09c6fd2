# Shared steps of a functional ECO on the base's routed engine

source [file dirname [info script]]/common.tcl
read_settings $::env(FLOW_CONFIG) {grid scan cts repair route eco}
# Rounds of the setup repair on the paths through the new cells: release 1.0's
# 20 unless the settings' [eco] section names another count (a speed grade).
if {![info exists cfg(ECO_SETUP_ROUNDS)]} {
  set cfg(ECO_SETUP_ROUNDS) 20
}
# ps above the setup margin that the repair aims for, since the routed and
# extracted paths come out slower than the estimate: release 1.0's 0 unless
# the [eco] section names another
if {![info exists cfg(ECO_SETUP_ALLOWANCE)]} {
  set cfg(ECO_SETUP_ALLOWANCE) 0
}

# restart loop: the selector's decision, the repeat offsets and the issue stage
set eco_loop_ends {u_selector.* u_issue.*}

# worst setup paths into the restart loop's registers, in report_slack's style
proc eco_report_loop {handle title count} {
  set paths [find_timing_paths -path_delay max -to [get_cells $::eco_loop_ends] \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no timed path ends in $::eco_loop_ends"
  }
  puts $handle "$title"
  puts $handle [format "worst slack %.1f ps" [get_property [lindex $paths 0] slack]]
  puts $handle [format "%-10s %-60s %s" slack_ps startpoint endpoint]
  foreach path $paths {
    puts $handle [format "%-10.1f %-60s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $handle ""
}

# every cell's master, place and status, and every signal net's pins
proc eco_snapshot {} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# a wire's shape in brief, to tell which nets the router changed
proc eco_wire_key {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return "[$wire length] [$wire getLength] [[$wire getBBox] xMin] [[$wire getBBox] yMin]"
}

proc eco_wire_keys {} {
  set keys [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set keys [$net getName] [eco_wire_key $net]
    }
  }
  return $keys
}

# The base, its extracted parasitics at the slow corner and the restart loop
# before the change. Fill is taken out and the incremental global router
# started ahead of any edit, so that it sees every change.
proc eco_open {} {
  global results reports
  set base $::env(ECO_BASE)
  load_views
  read_db $base/results/6_final.odb
  load_constraints 1 [list read_spef $base/results/6_final_SS.spef]
  read_spef $base/results/6_final_SS.spef
  write_sdc $results/6_final.sdc

  set ::eco_loop_report [open $reports/eco_restart_loop.rpt w]
  eco_report_loop $::eco_loop_report "before: base, its extracted parasitics, SS" 10

  remove_fillers
  lassign [eco_snapshot] ::eco_cells_before ::eco_nets_before
  set ::eco_wires_before [eco_wire_keys]
  set_routing_layers -signal $::cfg(MIN_ROUTING_LAYER)-$::cfg(MAX_ROUTING_LAYER) -clock $::cfg(CTS_ROUTING_LAYERS)
  foreach pair $::cfg(GRT_LAYER_ADJUSTMENT) {
    lassign [split $pair :] layer share
    set_global_routing_layer_adjustment $layer $share
  }
  global_route -start_incremental
}

# New cells go to the mean of the cells that they connect to, a few passes
# for cells that meet only new ones, and are then legalized with every other
# cell locked.
proc eco_place {cells} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach name $cells {
    dict set new $name 1
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach name $cells {
      set inst [$block findInst $name]
      set x 0
      set y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
          set box [$neighbour getBBox]
          incr x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count} {
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach name $cells {
    if {![[$block findInst $name] isPlaced]} {
      error "$name connects to no placed cell"
    }
  }
  eco_legalize $new
}

proc eco_legalize {movable} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The pin on a net that carries the scan chain on: a flop's scan input or
# the scan-out buffer, directly or through the hold buffers of the shift path
proc eco_chain_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      }
    } elseif {[string match $::cfg(SCAN_OUT)_buffer_* [$inst getName]]} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [llength [eco_chain_pins $out]]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# the flop, or the scan-out buffer, that a chain pin leads to
proc eco_chain_next {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match $::cfg(SCAN_OUT)_buffer_* [$inst getName]]} {
    return $inst
  }
  return [eco_chain_next [lindex [eco_chain_pins [[$inst findITerm Y] getNet]] 0]]
}

# the clock gate or port behind a clock net, through the tree's buffers
proc eco_clock_root {net} {
  if {[dict exists $::eco_roots $net]} {
    return [dict get $::eco_roots $net]
  }
  set root ""
  if {[llength [$net getBTerms]]} {
    set root [[lindex [$net getBTerms] 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {[string match ICG* $master]} {
        set root [$cell getName]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set root [eco_clock_root [[$cell findITerm A] getNet]]
      }
    }
  }
  dict set ::eco_roots $net $root
  return $root
}

# A new flop joins the clock leaf, the scan enable and the scan chain of the
# nearest flop of the base behind the same clock gate or port, right after
# that flop in its chain.
proc eco_join_flops {flops} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ::eco_roots [dict create]
  set ::eco_chain_notes {}
  dict for {name root} $flops {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set nearest NULL
    set best 0
    foreach other [$block getInsts] {
      if {$other eq $inst || ![string match SDF* [[$other getMaster] getName]]} continue
      if {[dict exists $flops [$other getName]]} continue
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest ne "NULL" && $distance >= $best} continue
      if {[eco_clock_root [[$other findITerm CLK] getNet]] ne $root} continue
      set nearest $other
      set best $distance
    }
    if {$nearest eq "NULL"} {
      error "no scan flop of the base is clocked from $root, as $name is"
    }
    foreach pin {CLK SE} {
      [$inst findITerm $pin] connect [[$nearest findITerm $pin] getNet]
    }

    # the chain goes on from the nearest flop's output to the new flop
    set link [[$nearest findITerm QN] getNet]
    set next [eco_chain_pins $link]
    if {[llength $next] != 1} {
      error "[$nearest getName] leads its chain to [llength $next] pins"
    }
    set next [lindex $next 0]
    $next disconnect
    $next connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $link
    lappend ::eco_chain_notes [format "%s: clock %s (from %s), after %s (%.1f um away), before %s" \
      $name [[[$inst findITerm CLK] getNet] getName] $root [$nearest getName] [expr {double($best) / $dbu}] \
      [[eco_chain_next $next] getName]]
  }
}

# Chains traced from each scan input: their flops in order
proc eco_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < $::cfg(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "$::cfg(SCAN_IN)\[$chain\]"] getNet]
    set flops {}
    while {1} {
      set pins [eco_chain_pins $net]
      if {[llength $pins] != 1} {
        error "chain $chain goes on to [llength $pins] pins at [$net getName]"
      }
      set next [eco_chain_next [lindex $pins 0]]
      if {[string match $::cfg(SCAN_OUT)_buffer_* [$next getName]]} break
      lappend flops [$next getName]
      set net [[$next findITerm QN] getNet]
    }
    if {[$next getName] ne "$::cfg(SCAN_OUT)_buffer_$chain"} {
      error "chain $chain ends at [$next getName]"
    }
    lappend chains $flops
  }
  return $chains
}

# Setup and hold on the paths through the new cells. Setup is mended by the
# SLVT twin of a cell on the path, new cells first; hold by buffers ahead of
# the end. Nothing else of the base is repaired here.
proc eco_repair {cells} {
  repair_constraints
  set pins {}
  foreach name $cells {
    lappend pins {*}[get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  }
  set ::eco_repairs {}
  set movable [dict create]
  foreach name $cells {
    dict set movable $name 1
  }

  set swapped {}
  set setup_slack ""
  set setup_target [expr {$::cfg(SETUP_MARGIN) + $::cfg(ECO_SETUP_ALLOWANCE)}]
  for {set round 0} {1} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -through $pins -group_path_count 1] 0]
    if {$path eq ""} break
    set setup_slack [get_property $path slack]
    if {$setup_slack >= $setup_target || $round >= $::cfg(ECO_SETUP_ROUNDS)} break
    set candidates {}
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq "" || [regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [get_property $cell ref_name] -> stem]} continue
      set new [dict exists $movable [get_full_name $cell]]
      lappend candidates [list [expr {!$new}] $cell $stem]
    }
    if {![llength $candidates]} break
    lassign [lindex [lsort -integer -index 0 $candidates] 0] - cell stem
    lappend ::eco_repairs "setup: [get_full_name $cell] [get_property $cell ref_name] to ${stem}_ASAP7_75t_SL"
    replace_cell $cell ${stem}_ASAP7_75t_SL
    dict set movable [get_full_name $cell] 1
    lappend swapped [get_full_name $cell]
  }
  # The repair must leave the paths through the new cells at its target; a
  # repair that stops short (rounds spent, or no cell left to swap) fails the
  # ECO here rather than in sign-off. eco_close checks the margin again once
  # the wires are routed and extracted.
  if {$setup_slack ne ""} {
    lappend ::eco_repairs [format "setup: worst path through the new cells %.1f ps after %d swaps (target %s ps, rounds %s)" \
      $setup_slack [llength $swapped] $setup_target $::cfg(ECO_SETUP_ROUNDS)]
    if {$setup_slack < $setup_target} {
      error [format "setup repair ended at %.1f ps on the paths through the new cells, under its target of %s ps" \
        $setup_slack $setup_target]
    }
  }

  # hold: ends that the new cells reach, and the new cells' own inputs
  set ends {}
  foreach path [find_timing_paths -path_delay min -through $pins -group_path_count 50 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
  }
  foreach path [find_timing_paths -path_delay min -to [get_cells $cells] -group_path_count 50 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
  }
  # a cell of the base that the setup repair made faster can break hold on
  # any of its loads, not only those behind the new cells
  foreach name $swapped {
    set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
    foreach path [find_timing_paths -path_delay min -through $outputs -group_path_count 50 -endpoint_path_count 1] {
      lappend ends [get_property $path endpoint]
    }
  }
  # The new wires are estimated here, and a port's path to a new flop came
  # out 5 ps worse once routed and extracted (blockrep), so hold is repaired
  # to the margin and that allowance.
  set target [expr {$::cfg(HOLD_MARGIN) + $::env(ECO_HOLD_ALLOWANCE)}]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set added 0
  foreach end [lsort -unique $ends] {
    set cell [get_cells -quiet -of_objects $end]
    if {$cell eq ""} continue
    for {set step 0} {1} {incr step} {
      set slack [get_property [lindex [find_timing_paths -path_delay min -to $end] 0] slack]
      if {$slack >= $target || $step >= 6} break
      set name eco_hold_[incr added]
      lassign [[[ord::get_db_block] findInst [get_full_name $cell]] getLocation] x y
      insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $end \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
      lappend ::eco_repairs [format "hold: a buffer ahead of %s (%.1f ps)" [get_full_name $end] $slack]
    }
    # each end that needed a buffer reports the slack it reached, and one
    # left under the target fails the ECO
    if {$step > 0} {
      lappend ::eco_repairs [format "hold: %s reached %.1f ps (target %s ps)" [get_full_name $end] $slack $target]
      if {$slack < $target} {
        error [format "hold repair left %s at %.1f ps after %d buffers, under the target of %s ps" \
          [get_full_name $end] $slack $step $target]
      }
    }
  }
  # the tool may number the buffers' names
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match eco_hold_* [$inst getName]]} {
      dict set movable [$inst getName] 1
    }
  }
  if {[llength $swapped] || $added} {
    eco_legalize $movable
  }
}

# Wires of every net whose pins or cells changed are taken out, then routed again.
proc eco_route {} {
  global reports
  lassign [eco_snapshot] cells nets
  set block [ord::get_db_block]
  set ::eco_touched 0
  dict for {name pins} $nets {
    if {[dict exists $::eco_nets_before $name] && [dict get $::eco_nets_before $name] eq $pins} {
      set moved 0
      foreach pin $pins {
        set cell [file dirname $pin]
        if {[dict exists $::eco_cells_before $cell] &&
            [lindex [dict get $::eco_cells_before $cell] 1] ne [lindex [dict get $cells $cell] 1]} {
          set moved 1
        }
      }
      if {!$moved} continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr ::eco_touched
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_route_drc.rpt \
    -bottom_routing_layer $::cfg(MIN_ROUTING_LAYER) -top_routing_layer $::cfg(MAX_ROUTING_LAYER) \
    -or_seed $::cfg(ROUTE_SEED) -verbose 1
}

# Fill, the revision's database, netlist and constraints, and the record:
# cells added, removed, resized and moved, nets rerouted, router DRC, chains
# and the restart loop after the change.
proc eco_close {} {
  global results reports cfg
  filler_placement $cfg(FILL_CELLS)
  global_connect
  check_placement -verbose
  save_checkpoint 6_final
  write_verilog $results/6_final.v
  report_utilization $reports/6_final_utilization.rpt
  report_cells $reports/6_final_cells.rpt

  lassign [eco_snapshot] cells nets
  set added {}
  set removed {}
  set resized {}
  set moved {}
  dict for {name state} $cells {
    if {[string match FILLER* [lindex $state 0]]} continue
    if {![dict exists $::eco_cells_before $name]} {
      lappend added "$name [lindex $state 0]"
      continue
    }
    set before [dict get $::eco_cells_before $name]
    if {[lindex $before 0] ne [lindex $state 0]} {
      lappend resized "$name [lindex $before 0] to [lindex $state 0]"
    }
    if {[lindex $before 1] ne [lindex $state 1]} {
      lappend moved "$name [lindex $before 1] to [lindex $state 1]"
    }
  }
  dict for {name state} $::eco_cells_before {
    if {![dict exists $cells $name]} {
      lappend removed "$name [lindex $state 0]"
    }
  }
  set rerouted 0
  dict for {name key} [eco_wire_keys] {
    if {![dict exists $::eco_wires_before $name] || [dict get $::eco_wires_before $name] ne $key} {
      incr rerouted
    }
  }
  # A report that holds text but no violation it can count is an error.
  set handle [open $reports/eco_route_drc.rpt]
  set text [read $handle]
  close $handle
  set violations [regexp -all -line {^\s*violation type:} $text]
  if {!$violations && [string trim $text] ne ""} {
    error "no violation could be counted in $reports/eco_route_drc.rpt, which is not empty"
  }

  set chains [eco_chains]
  set handle [open $reports/scan_chains.rpt w]
  puts $handle "chain flops first last domain"
  set index 0
  foreach chain $chains {
    puts $handle "$index [llength $chain] [lindex $chain 0] [lindex $chain end] clk"
    incr index
  }
  close $handle

  set handle [open $reports/eco_changes.rpt w]
  puts $handle "cells added [llength $added], removed [llength $removed], resized [llength $resized],\
    moved [llength $moved] (fill aside)"
  puts $handle "nets whose wires were taken out $::eco_touched, nets rerouted $rerouted"
  puts $handle "router violations $violations"
  puts $handle "chain lengths [lmap chain $chains {llength $chain}]"
  foreach {title items} [list added $added removed $removed resized $resized moved $moved \
                           repairs $::eco_repairs chains $::eco_chain_notes] {
    puts $handle "\n$title"
    foreach item $items {
      puts $handle "  $item"
    }
  }
  close $handle
  puts "ECO: cells added [llength $added], removed [llength $removed], resized [llength $resized],\
    moved [llength $moved]; nets rerouted $rerouted; router violations $violations"

  # Extraction drops the router's patches from the session's database, so
  # it runs after the database is written. The SPEF goes through a file,
  # since timing keeps the parasitics read before until one is read.
  set_case_analysis 0 [get_ports $cfg(FREE_PORTS)]
  extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
  write_spef $reports/eco_extracted.spef
  read_spef $reports/eco_extracted.spef
  file delete $reports/eco_extracted.spef
  eco_report_loop $::eco_loop_report "after: revision, extracted after the ECO, SS" 10
  close $::eco_loop_report
  # routed and extracted, the revision keeps the flow's setup margin
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "ECO: worst setup slack %.1f ps at SS, extracted (margin %s)" $worst $cfg(SETUP_MARGIN)]

  set limit $::env(ECO_CELL_LIMIT)
  if {[llength $added] > $limit || [llength $moved] > $::env(ECO_MOVE_LIMIT)} {
    error "the ECO added [llength $added] cells (limit $limit) and moved [llength $moved] (limit $::env(ECO_MOVE_LIMIT))"
  }
  if {$violations} {
    error "the router left $violations violations, see $reports/eco_route_drc.rpt"
  }
  if {$worst < $cfg(SETUP_MARGIN)} {
    error [format "the revision's worst setup slack is %.1f ps at SS once extracted, under the margin of %s ps" \
      $worst $cfg(SETUP_MARGIN)]
  }
}
