# Metal revision 1: route the change alone, with every other wire held

source [file join [file dirname [file dirname [info script]]] common setup.tcl]
set eco_dir $::env(ECO_DIR)

read_kit SS
read_lef $tile_dir/vis_tile.lef
read_def $eco_dir/cut.def
set block [ord::get_db_block]

# Nets that the change routes, and the pins that each one joins here
# A new net joins all its pins. A branch joins its new pins to a pin that
# its wire reaches, and a repair the pins on each side of a cut.
proc read_table {path} {
  set rows {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend rows [split $line "\t"]
  }
  close $file
  return $rows
}

# A branch whose landing failed the rule check before takes the next of its
# old pins
set attempt [dict create]
if {[file exists $eco_dir/anchors.tsv]} {
  foreach row [read_table $eco_dir/anchors.tsv] {
    dict set attempt {*}$row
  }
}
set routes [dict create]
foreach row [read_table $eco_dir/routes.tsv] {
  lassign $row name kind anchors pins
  set index [expr {[dict exists $attempt $name] ? [dict get $attempt $name] : 0}]
  set anchor [lindex [split $anchors " "] $index]
  dict set routes $name [list $kind [linsert [split $pins " "] 0 $anchor]]
}
foreach row [read_table $eco_dir/repairs.tsv] {
  lassign $row name kind pins
  if {[dict exists $routes $name]} {
    fail "$name is routed twice"
  }
  dict set routes $name [list $kind [split $pins " "]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Make a net's wiring special wiring of the same net, shape by shape, so that
# the router takes it as fixed metal
proc hold_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  set count 0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# Hold every other net, clock nets included, as special wiring
set held 0
set shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $routes $name]} {
    continue
  }
  incr shapes [hold_wiring $net]
  $net setSpecial
  incr held
}
puts "eco_route: $held nets held with $shapes shapes"

# Keep each touched net's wire as its own fixed metal, and leave on it only
# the pins that its new branches join
dict for {name route} $routes {
  lassign $route kind pins
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  if {$kind eq "new"} {
    continue
  }
  hold_wiring $net
  set keep $pins
  foreach iterm [$net getITerms] {
    if {[pin_name $iterm] ni $keep} {
      $iterm disconnect
    }
  }
  if {[llength [$net getITerms]] != [llength [lsort -unique $keep]]} {
    fail "$name joins [llength [$net getITerms]] pins, not [llength [lsort -unique $keep]]"
  }
  puts "eco_route: $name $kind joins [join $keep { }]"
}

# Route the change on M2 to M4
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $eco_dir/route_drc.rpt -verbose 1
write_def $eco_dir/routed.def
