# West column of metal revision 1: the spares used and the change's wiring

source [file join [file dirname [info script]] shapes.tcl]
set block [read_stage final]
set eco_dir $build_dir/eco

# Read the spares that the change uses
proc table_column {path column} {
  set values {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend values [lindex [split $line "\t"] $column]
    }
  }
  close $file
  return $values
}
set used [table_column $eco_dir/spares.tsv 0]
if {[llength $used] == 0} {
  fail "no used spare listed in $eco_dir/spares.tsv"
}

# The west column and the spine's west end, where the change lies
set area [odb::Rect]
$area init 0 [dbu 30.0] [dbu 48.0] [dbu 108.0]
shape_area $area
shape_style cell #e3e3e3 none "other cells"
shape_style spare #f0c070 none "spare cells left free"
shape_style register #56b4e9 none "registers that the change reads or drives"
shape_style connection #d55e00 none "new connections, drawn straight"
shape_style used #009e73 #000000 "spare gates that the change uses"

proc inside {box} {
  global area
  return [expr {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]}]
}

set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getType] ne "CORE" || ![inside $box]} {
    continue
  }
  set name [$inst getName]
  if {$name in $used} {
    set style used
  } elseif {[string match spare_g* $name]} {
    set style spare
  } elseif {[regexp {hart_issue\\\[0\\\]\.u_queue\.link_data\\\[(4[1-7]|7[89])\\\]|u_result\.hart_buffer\\\[[0-3]\\\]\.link_data\\\[1[06]\\\]} $name]} {
    set style register
  } else {
    set style cell
  }
  shape_box $style $box
  dict incr counts $style
}

# New connections, drawn straight from each net's driver to each new pin
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set file [open $eco_dir/routes.tsv]
while {[gets $file line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] name kind anchors pins
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    fail "$name has no driver"
  }
  lassign [pin_center $driver] x0 y0
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$iterm ne $driver && ($kind eq "new" || $pin in [split $pins " "])} {
      lassign [pin_center $iterm] x1 y1
      shape_line connection 0.12 $x0 $y0 $x1 $y1
      dict incr counts connection
    }
  }
}
close $file
close_shapes
dict for {style count} $counts {
  puts "figure: $count shapes in $style"
}
if {![dict exists $counts used] || [dict get $counts used] != [llength $used]} {
  fail "not every used spare lies in the drawn area"
}
