# lzms_top pins: streams on the south edge, the rest on the north edge

# South edge, west to east, in the entropy-coding block's order
# (Rajkot-LZMS pin order): raw stream, a gap of three places, sequence stream;
# each stream has its handshake first, then byte lanes 0 to 15 with each
# lane's keep bit ahead of its eight data bits.
proc south_pin_order {} {
  set order {}
  foreach stream {raw seq} {
    if {$stream eq "raw"} {
      lappend order raw_tvalid raw_tready raw_tlast raw_tuser raw_tdest\[0\] raw_tdest\[1\]
    } else {
      lappend order {} {} {} seq_tvalid seq_tready seq_tlast seq_tid\[0\] seq_tid\[1\]
    }
    for {set lane 0} {$lane < 16} {incr lane} {
      lappend order ${stream}_tkeep\[$lane\]
      for {set bit 0} {$bit < 8} {incr bit} {
        lappend order ${stream}_tdata\[[expr {8 * $lane + $bit}]\]
      }
    }
  }
  return $order
}

set order [south_pin_order]
set pitch $cfg(SOUTH_PIN_PITCH)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set first [expr {$middle - ([llength $order] - 1) * $pitch / 2.0}]
set south {}
foreach name $order {
  if {$name ne ""} {
    place_pin -pin_name $name -layer $cfg(SOUTH_PIN_LAYER) \
      -location [list [expr {$first + [llength $south] * $pitch}] [expr {[$die yMin] / double($dbu)}]] \
      -force_to_die_boundary
  }
  lappend south $name
}

# North edge: clocks, reset, APB and scan on M7, spread over a span centred
# on one engine. The engines block M1 to M6, so each wire comes straight down
# over the engine on M7 and reaches the strip away from the channels.
set box [[dict get $engines $cfg(NORTH_PIN_ENGINE)] getBBox]
set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set north {}
foreach port [[ord::get_db_block] getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND} || $name in $order} continue
  lappend north $name
}
set span [format %.3f-%.3f [expr {$middle - $cfg(NORTH_PIN_SPAN) / 2.0}] [expr {$middle + $cfg(NORTH_PIN_SPAN) / 2.0}]]
set_io_pin_constraint -pin_names $north -region top:$span
place_pins -hor_layers $cfg(IO_PLACER_H) -ver_layers $cfg(NORTH_PIN_LAYERS) -min_distance $cfg(NORTH_PIN_DISTANCE)
