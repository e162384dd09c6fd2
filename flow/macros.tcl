# Macro queries and placement by odb

proc core_box {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {double($value) / $dbu}
  }
}

proc site_width {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return [expr {double([$site getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    }
  }
  error "no site $name"
}

proc macro_size {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Instances of one master by the indexes that patterns find in their names:
# a dict index -> inst, or index -> subindex -> inst with a second pattern.
# Every instance of the master must match unless the master has several uses.
proc find_macros_by_index {master_name pattern {sub_pattern ""} {shared 0}} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set name [$inst getName]
    if {![regexp $pattern $name -> index]} {
      if {$shared} continue
      error "macro $name ($master_name) does not match $pattern"
    }
    set key [list [expr {$index}]]
    if {$sub_pattern ne ""} {
      if {![regexp $sub_pattern $name -> sub]} {
        error "macro $name ($master_name) does not match $sub_pattern"
      }
      lappend key [expr {$sub}]
    }
    if {[dict exists $found {*}$key]} {
      error "macros [[dict get $found {*}$key] getName] and $name have the same index $key"
    }
    dict set found {*}$key $inst
  }
  if {![dict size $found]} {
    error "no instance of $master_name matches $pattern"
  }
  return $found
}

# lower left corner of the placed outline at x y (um)
proc place_macro_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# A halo on every macro, and a placement blockage over it, so that the
# placers and the row cutting keep the same distance.
proc add_macro_halos {halo} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set margin [expr {round($halo * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    odb::dbBox_create $inst $margin $margin $margin $margin
    set box [$inst getBBox]
    set die [$block getDieArea]
    odb::dbBlockage_create $block \
      [expr {max([$die xMin], [$box xMin] - $margin)}] [expr {max([$die yMin], [$box yMin] - $margin)}] \
      [expr {min([$die xMax], [$box xMax] + $margin)}] [expr {min([$die yMax], [$box yMax] + $margin)}]
  }
}
