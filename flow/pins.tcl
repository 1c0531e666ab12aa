# Pin rows along an edge, in a fixed order so that both revisions get the same pins

# Ports of a bus come in bit order, from the west or south end of the row.
proc ports_named {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
        lappend matched $name
      }
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Places the ports centred on the stretch {from to} of an edge (left, right,
# bottom, top), one every pitch microns, taking the layers in turn.
proc place_pin_row {patterns edge from to pitch layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set micron [[$block getTech] getDbUnitsPerMicron]
  set names [ports_named $patterns]
  set length [expr {[llength $names] * $pitch}]
  if {$length > $to - $from} {
    error "[llength $names] pins at $pitch um need $length um, more than the $from to $to um given on the $edge edge"
  }
  set start [expr {($from + $to - $length) / 2.0 + $pitch / 2.0}]
  switch $edge {
    left   { set fixed [expr {[$die xMin] / double($micron)}] }
    right  { set fixed [expr {[$die xMax] / double($micron)}] }
    bottom { set fixed [expr {[$die yMin] / double($micron)}] }
    top    { set fixed [expr {[$die yMax] / double($micron)}] }
  }
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    if {$edge in {left right}} {
      set location [list $fixed $along]
    } else {
      set location [list $along $fixed]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
