# Scan by odb: flops swapped after the floorplan, chains stitched by location
# after a first global placement

proc scan_enable_net {block port} {
  set term [$block findBTerm $port]
  if {$term eq "NULL"} {
    error "no port $port"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $term connect $net
  }
  return $net
}

# Every plain flop becomes its scan twin under the same name, on the same nets,
# with SE on the scan enable. ASAP7's SDFH has QN only, like the DFFHQN that it
# replaces, so the stored polarity stays.
proc scan_swap {flop_map enable_port report} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_enable_net $block $enable_port]
  set twins [dict create]
  foreach pair $flop_map {
    lassign [split $pair :] plain scan
    dict set twins $plain $scan
  }

  set swapped [dict create]
  set refused {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} $master_name -> base flavour]} continue
    if {![dict exists $twins $base]} {
      if {[regexp {^(DFF|DHL|DLL)} $base]} {
        lappend refused "[$inst getName] ($master_name)"
      }
      continue
    }
    set twin [$db findMaster [dict get $twins $base]$flavour]
    if {$twin eq "NULL"} {
      error "no scan twin [dict get $twins $base]$flavour for $master_name"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable_net
    dict incr swapped $master_name
  }

  set handle [open $report w]
  dict for {master count} $swapped {
    puts $handle "$master $count"
  }
  if {[llength $refused]} {
    puts $handle "flops without a scan twin: [join $refused {, }]"
  }
  close $handle
  if {[llength $refused]} {
    error "[llength $refused] flops have no scan twin, see $report"
  }
  if {![dict size $swapped]} {
    error "no flop was swapped"
  }
}

# The QN net of a flop, made if the flop drives nothing yet
proc scan_output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# A port's net, made if missing; a port that a tie cell held is freed first.
proc scan_port_net {block name direction} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  set net [$term getNet]
  if {$direction eq "input"} {
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $term connect $net
    }
    return $net
  }
  if {$net ne "NULL"} {
    $term disconnect
    scan_drop_dead_drivers $net
  }
  set net [odb::dbNet_create $block "${name}_chain"]
  $term connect $net
  return $net
}

# The port that clocks a flop: its clock net traced back through buffers,
# inverters and clock gates
proc scan_clock_root {inst {pin CLK}} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [$term getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The lengths of a hardened block's chains, from the block's own stitch report
proc scan_block_lengths {report} {
  set lengths [dict create]
  set handle [open $report]
  gets $handle
  while {[gets $handle line] >= 0} {
    dict set lengths [lindex $line 0] [lindex $line 1]
  }
  close $handle
  return $lengths
}

# Chains by location, per clock domain (domains: port:chains ...). The
# domain's flops, and for the domain of the block's clock the block's own
# chains, are taken in a snake over strips (rows or columns) and cut into runs
# of equal length.
proc scan_stitch {domains in_port out_port strip snake no_end buffer_cell report
                  {block_master ""} {block_clock ""} {block_chains 0} {block_report ""}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set strip_dbu [expr {round($strip * $dbu)}]

  # items by domain: {x y kind object length}
  set items [dict create]
  if {$block_master ne ""} {
    set lengths [scan_block_lengths $block_report]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
      if {![$inst isPlaced]} {
        error "[$inst getName] is not placed"
      }
      set domain [scan_clock_root $inst]
      set box [$inst getBBox]
      dict lappend items $domain [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] flop $inst 1]
    } elseif {$block_master ne "" && [$master getName] eq $block_master} {
      set domain [scan_clock_root $inst $block_clock]
      for {set chain 0} {$chain < $block_chains} {incr chain} {
        set pin [$inst findITerm "$in_port\[$chain\]"]
        lassign [$pin getAvgXY] found x y
        dict lappend items $domain [list $x $y block [list $inst $chain] [dict get $lengths $chain]]
      }
    }
  }
  set known [lmap {domain count} [string map {: " "} $domains] {set domain}]
  foreach domain [dict keys $items] {
    if {$domain ni $known} {
      error "[llength [dict get $items $domain]] scan elements are clocked from '$domain', which has no chains"
    }
  }

  set buffer_master [$db findMaster $buffer_cell]
  set handle [open $report w]
  puts $handle "chain flops first last domain"
  set chain 0
  foreach {domain count} [string map {: " "} $domains] {
    if {![dict exists $items $domain]} {
      error "no scan element is clocked from $domain"
    }
    set keyed {}
    foreach item [dict get $items $domain] {
      lassign $item x y
      if {$snake eq "columns"} {
        lassign [list $y $x] x y
      }
      set row [expr {$y / $strip_dbu}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] {*}[lrange $item 2 end]]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set runs [scan_cut $ordered $count]

    foreach run $runs {
      if {![llength $run]} {
        error "chain $chain of $domain is empty"
      }
      set run [scan_interleave $run $chain]
      set run [scan_move_nearest $run [scan_port_place $block "$in_port\[$chain\]"] first {}]
      set run [scan_move_nearest $run [scan_port_place $block "$out_port\[$chain\]"] last $no_end]

      set previous [scan_port_net $block "$in_port\[$chain\]" input]
      set length 0
      foreach item $run {
        lassign $item row along kind object weight
        if {$kind eq "flop"} {
          [$object findITerm SI] connect $previous
          set previous [scan_output_net $block $object]
        } else {
          lassign $object inst index
          set pin [$inst findITerm "$in_port\[$index\]"]
          scan_free_pin $pin
          $pin connect $previous
          set previous [scan_pin_net $block [$inst findITerm "$out_port\[$index\]"]]
        }
        incr length $weight
      }

      set out_net [scan_port_net $block "$out_port\[$chain\]" output]
      set buffer [odb::dbInst_create $block $buffer_master "${out_port}_buffer_$chain"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
      set port_box [[lindex [[$block findBTerm "$out_port\[$chain\]"] getBPins] 0] getBBox]
      set core [$block getCoreArea]
      $buffer setLocation \
        [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
        [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
      $buffer setPlacementStatus PLACED

      puts $handle "$chain $length [scan_item_name [lindex $run 0]] [scan_item_name [lindex $run end]] $domain"
      incr chain
    }
  }
  close $handle
  global_connect
}

# Runs of equal length in the order given. Block chains are shared out
# first, in order; each run keeps one flop more than it has block chains, and
# the other flops go where they bring the runs nearest the mean, so that a
# run's flops and blocks lie in the same part of the order.
proc scan_cut {ordered count} {
  set flops {}
  set blocks {}
  set total 0
  foreach item $ordered {
    if {[lindex $item 2] eq "flop"} {
      lappend flops $item
    } else {
      lappend blocks $item
    }
    incr total [lindex $item 4]
  }
  set mean [expr {double($total) / $count}]
  set shares {}
  set least {}
  set wants {}
  for {set run 0} {$run < $count} {incr run} {
    set mine [lrange $blocks [expr {$run * [llength $blocks] / $count}] \
      [expr {($run + 1) * [llength $blocks] / $count - 1}]]
    set length 0
    foreach item $mine {
      incr length [lindex $item 4]
    }
    set floor [expr {[llength $mine] ? [llength $mine] + 1 : 1}]
    lappend shares $mine
    lappend least $floor
    lappend wants [expr {max(0.0, $mean - $length - $floor)}]
  }
  set spare [expr {[llength $flops] - [tcl::mathop::+ {*}$least]}]
  if {$spare < 0} {
    error "[llength $flops] flops cannot part [llength $blocks] block chains in $count chains"
  }
  set wanted [expr {max(1.0, [tcl::mathop::+ {*}$wants])}]
  set runs {}
  set taken 0
  set given 0.0
  for {set run 0} {$run < $count} {incr run} {
    set given [expr {$given + [lindex $wants $run] * $spare / $wanted}]
    set upto [expr {$run == $count - 1 ? [llength $flops] : \
      min([llength $flops], round($given) + [tcl::mathop::+ {*}[lrange $least 0 $run]])}]
    lappend runs [concat [lrange $flops $taken [expr {$upto - 1}]] [lindex $shares $run]]
    set taken $upto
  }
  return $runs
}

# A block's chain is timed as half a period on each side, so it may not meet
# a port or another block directly: its run's own flops are cut into groups
# that begin and end the run and stand between the blocks, in the order of
# the snake.
proc scan_interleave {run chain} {
  set flops {}
  set blocks {}
  foreach item $run {
    if {[lindex $item 2] eq "flop"} {
      lappend flops $item
    } else {
      lappend blocks $item
    }
  }
  if {![llength $blocks]} {
    return $run
  }
  set groups [expr {[llength $blocks] + 1}]
  if {[llength $flops] < $groups} {
    error "chain $chain has [llength $blocks] block chains and only [llength $flops] flops to part them"
  }
  set result {}
  for {set group 0} {$group < $groups} {incr group} {
    set from [expr {$group * [llength $flops] / $groups}]
    set to [expr {($group + 1) * [llength $flops] / $groups - 1}]
    lappend result {*}[lrange $flops $from $to]
    if {$group < [llength $blocks]} {
      lappend result [lindex $blocks $group]
    }
  }
  return $result
}

proc scan_port_place {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A port has half a period for its wire, a flop a whole one, so the flop
# nearest the port is moved to that end of the run and the long wire lies
# between two flops. A flop is not taken from between two blocks, nor for the
# end if it matches a no-end pattern.
proc scan_move_nearest {run place end no_end} {
  lassign $place port_x port_y
  set best -1
  set best_distance 0
  set last [expr {[llength $run] - 1}]
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $run $index] row along kind object
    if {$kind ne "flop"} continue
    if {$end eq "last" && [scan_matches [$object getName] $no_end]} continue
    # what would meet where the flop leaves
    set before [expr {$index > 0 ? [lindex $run [expr {$index - 1}] 2] : "start"}]
    set after [expr {$index < $last ? [lindex $run [expr {$index + 1}] 2] : "stop"}]
    if {$before eq "block" && $after eq "block"} continue
    if {$end eq "first" && $before eq "block" && $after eq "stop"} continue
    if {$end eq "last" && $before eq "start" && $after eq "block"} continue
    set box [$object getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $port_x) + abs(([$box yMin] + [$box yMax]) / 2 - $port_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "no flop may stand at the $end end of a chain"
  }
  set item [lindex $run $best]
  set run [lreplace $run $best $best]
  if {$end eq "first"} {
    return [linsert $run 0 $item]
  }
  return [linsert $run end $item]
}

proc scan_item_name {item} {
  if {[lindex $item 2] eq "flop"} {
    return [[lindex $item 3] getName]
  }
  lassign [lindex $item 3] inst index
  return "[$inst getName]/chain$index"
}

# A block's scan input is freed from the tie that the RTL gave it.
proc scan_free_pin {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return
  }
  $pin disconnect
  scan_drop_dead_drivers $net
}

proc scan_drop_dead_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength [$net getITerms]] == [llength $drivers] && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

proc scan_pin_net {block pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$pin getInst] getName]_[[$pin getMTerm] getName]_chain"]
    $pin connect $net
  }
  return $net
}

proc scan_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
