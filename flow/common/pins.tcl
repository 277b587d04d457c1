# Pin placement along a die edge

# Tracks of a layer across an edge, in microns
proc edge_tracks {layer edge} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  return [lmap track $tracks {microns $track}]
}

# Place pins on free tracks nearest their targets, a gap of tracks apart
# Each target is {position name}, a position along the edge. Tracks within an
# avoided span {low high} are skipped.
proc place_edge_pins {targets edge layer gap {avoid {}}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tracks [edge_tracks $layer $edge]
  set count [llength $tracks]
  switch $edge {
    north { set across [microns [$die yMax]] }
    south { set across [microns [$die yMin]] }
    east { set across [microns [$die xMax]] }
    west { set across [microns [$die xMin]] }
  }
  set first [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $first}]
  set next 1
  foreach target [lsort -real -index 0 $targets] {
    lassign $target position name
    set wanted [expr {max($next, round(($position - $first) / $pitch))}]

    # Take the free track nearest the target, not below the last pin's gap
    set index -1
    for {set step 0} {$index < 0 && $step < $count} {incr step} {
      foreach candidate [list [expr {$wanted - $step}] [expr {$wanted + $step}]] {
        if {$index < 0 && $candidate >= $next && $candidate < $count - 1
            && [track_free [lindex $tracks $candidate] $avoid]} {
          set index $candidate
        }
      }
    }
    if {$index < 0} {
      fail "pins do not fit on the $edge edge on $layer"
    }
    set next [expr {$index + $gap}]
    set along [lindex $tracks $index]
    if {$edge in {north south}} {
      set location [list $along $across]
    } else {
      set location [list $across $along]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
  puts "floorplan: [llength $targets] pins on the $edge edge on $layer"
}

proc track_free {along avoid} {
  foreach span $avoid {
    if {$along > [lindex $span 0] && $along < [lindex $span 1]} {
      return 0
    }
  }
  return 1
}

# Spans that a pattern of strap pairs covers, with a margin
# The grid places the first strap's centre line at the offset.
proc strap_spans {offset width spacing pitch length margin} {
  set spans {}
  set half [expr {$width / 2 + $margin}]
  for {set centre $offset} {$centre < $length + $pitch} {set centre [expr {$centre + $pitch}]} {
    foreach strap [list $centre [expr {$centre + $width + $spacing}]] {
      lappend spans [list [expr {$strap - $half}] [expr {$strap + $half}]]
    }
  }
  return $spans
}
