# Metal revision 1: the changed logic on release 2.0's spare cells

source [file join [file dirname [file dirname [info script]]] common setup.tcl]
source $flow_dir/common/spares.tcl

read_kit SS
read_tile_views SS
read_db $::env(START_DB)
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# Registers that the change reads and drives
proc register {path} {
  set name "[string map {[ \\[ ] \\]} $path]\$_DFF_P_"
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no register $path"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin has no net"
  }
  return $net
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Loads that lead only to the scan path: scan inputs, and buffers whose
# output reaches a scan-out port
proc scan_load {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0} {
    return 0
  }
  foreach iterm $loads {
    if {![scan_load $iterm]} {
      return 0
    }
  }
  return 1
}

# Net at the end of a chain of buffers that is a signal's only functional
# load. The scan path may leave the chain on the way, so the change takes the
# signal after the last branch to a scan input or a scan-out port.
proc functional_end {net} {
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![scan_load $iterm]} {
        lappend loads $iterm
      }
    }
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

# Signals of hart 0's link register: the kind bits, after their buffers, and
# address bits 7 to 1, each the inverse of the stored bit (the register's QN)
set queue {hart_issue[0].u_queue}
set signals [dict create]
foreach {signal bit} {kind0_n 78 kind1_n 79} {
  set net [functional_end [pin_net [register "$queue.link_data\[$bit\]"] QN]]
  dict set signals $signal $net
  puts "eco: $signal is [$net getName], after the scan path leaves it"
}
for {set bit 1} {$bit < 8} {incr bit} {
  dict set signals addr${bit}_n [pin_net [register "$queue.link_data\[[expr {40 + $bit}]\]"] QN]
}

# Gates of the change, in the order that they take a spare
# A configuration packet whose address is above PARAMS (0x09) is given the
# reserved kind 3, which the pre-decode already answers with error. With
# listed = (address <= 0x09), each kind bit k becomes k | (!listed & other
# kind bit), so that kind 0 and kind 3 never change:
#   kind0_n' = kind0_n & listed | kind0_n & kind1_n
#   listed   = !(a7 | a6 | a5 | a4 | a3 & (a2 | a1))
set gates {
  kind0_next ao22  {A1 kind0_n A2 listed B1 kind0_n B2 kind1_n}
  kind1_next ao22  {A1 kind1_n A2 listed B1 kind1_n B2 kind0_n}
  addr76     nand2 {A addr7_n B addr6_n}
  addr54     nand2 {A addr5_n B addr4_n}
  addr21     nand2 {A addr2_n B addr1_n}
  addr3      inv   {A addr3_n}
  high       ao22  {A1 addr3 A2 addr21 B1 addr76 B2 addr76}
  listed     nor2  {A high B addr54}
}

# Functional loads that move from an old signal to its new one
set replaced {kind0_n kind0_next kind1_n kind1_next}

# Spare groups and their free gates
set free [dict create]
foreach inst [spare_insts] {
  if {![regexp {^spare_(g[0-9]+)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
    continue
  }
  if {$kind in {tie flop}} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set used 1
    }
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getName] ne "spare_${group}_low"} {
      set used 1
    }
  }
  if {!$used} {
    dict set free $group $kind $inst
  }
}
puts "eco: [dict size $free] spare groups with a free gate"

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads that each new signal takes over
set moved_loads [dict create]
foreach {old new} $replaced {
  set loads {}
  foreach iterm [[dict get $signals $old] getITerms] {
    if {[$iterm isInputSignal] && ![scan_load $iterm]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    fail "no functional load on $old"
  }
  dict set moved_loads $new $loads
}

# Places that each gate joins: the drivers of its inputs and its loads,
# either existing cells or other gates of the change
set joins [dict create]
foreach {output kind pins} $gates {
  foreach {pin signal} $pins {
    dict lappend joins $output $signal
    dict lappend joins $signal $output
  }
  if {[dict exists $moved_loads $output]} {
    foreach iterm [dict get $moved_loads $output] {
      dict lappend joins $output [$iterm getInst]
    }
  }
}

proc join_point {item} {
  global signals placed
  if {[dict exists $placed $item]} {
    return [inst_point [dict get $placed $item]]
  }
  if {[dict exists $signals $item]} {
    foreach iterm [[dict get $signals $item] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [inst_point [$iterm getInst]]
      }
    }
    fail "no driver of $item"
  }
  if {[string match *dbInst* $item]} {
    return [inst_point $item]
  }
  return {}
}

# Wire that a gate needs: the distance from a spare to each place it joins
proc gate_cost {output inst} {
  global joins
  lassign [inst_point $inst] x y
  set cost 0
  foreach item [lsort -unique [dict get $joins $output]] {
    set point [join_point $item]
    if {$point ne ""} {
      set cost [expr {$cost + abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    }
  }
  return $cost
}

# Longest way from a register through the gates to a load that moves, the
# measure of the change's delay, plus a tenth of all the wire
proc total_cost {} {
  global placed gates moved_loads signals
  set total 0
  dict for {output inst} $placed {
    set total [expr {$total + [gate_cost $output $inst]}]
  }
  set arrival [dict create]
  for {set round 0} {$round < [dict size $placed]} {incr round} {
    foreach {output kind pins} $gates {
      lassign [inst_point [dict get $placed $output]] x y
      set latest 0
      foreach {pin signal} $pins {
        if {[dict exists $placed $signal]} {
          lassign [inst_point [dict get $placed $signal]] sx sy
          set start [expr {[dict exists $arrival $signal] ? [dict get $arrival $signal] : 0}]
        } else {
          lassign [join_point $signal] sx sy
          set start 0
        }
        set latest [expr {max($latest, $start + abs($sx - $x) + abs($sy - $y))}]
      }
      dict set arrival $output $latest
    }
  }
  set longest 0
  dict for {output loads} $moved_loads {
    lassign [inst_point [dict get $placed $output]] x y
    foreach iterm $loads {
      lassign [inst_point [$iterm getInst]] lx ly
      set longest [expr {max($longest, [dict get $arrival $output] + abs($lx - $x) + abs($ly - $y))}]
    }
  }
  return [expr {$longest + $total / 10}]
}

# Take for each gate, in order, the free spare of its kind nearest to what it
# joins so far; then move a gate to another free spare, or swap two gates of
# one kind, wherever that shortens the wire, until nothing does
set placed [dict create]
foreach {output kind pins} $gates {
  set best ""
  dict for {group kinds} $free {
    if {[dict exists $kinds $kind]} {
      set cost [gate_cost $output [dict get $kinds $kind]]
      if {$best eq "" || $cost < $best_cost} {
        set best $group
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    fail "no free spare $kind for $output"
  }
  dict set placed $output [dict get $free $best $kind]
  dict unset free $best $kind
}

set kind_of [dict create]
foreach {output kind pins} $gates {
  dict set kind_of $output $kind
}
set cost [total_cost]
puts [format "eco: first assignment, cost %.1f um" [microns $cost]]
set improved 1
while {$improved} {
  set improved 0
  foreach output [dict keys $placed] {
    set inst [dict get $placed $output]
    set kind [dict get $kind_of $output]
    dict for {group kinds} $free {
      if {![dict exists $kinds $kind]} {
        continue
      }
      set other [dict get $kinds $kind]
      dict set placed $output $other
      set trial [total_cost]
      if {$trial < $cost} {
        regexp {^spare_(g[0-9]+)_} [$inst getName] -> own_group
        dict unset free $group $kind
        dict set free $own_group $kind $inst
        set cost $trial
        set improved 1
        set inst $other
      } else {
        dict set placed $output $inst
      }
    }
    foreach partner [dict keys $placed] {
      if {$partner eq $output || [dict get $kind_of $partner] ne $kind} {
        continue
      }
      set other [dict get $placed $partner]
      dict set placed $output $other
      dict set placed $partner $inst
      set trial [total_cost]
      if {$trial < $cost} {
        set cost $trial
        set improved 1
        set inst $other
      } else {
        dict set placed $output $inst
        dict set placed $partner $other
      }
    }
  }
}
puts [format "eco: final assignment, cost %.1f um" [microns $cost]]
dict for {output inst} $placed {
  puts [format "eco: %s takes %s, %.1f um from what it joins" $output [$inst getName] [microns [gate_cost $output $inst]]]
}

# Pins of each net before the change
set before [dict create]
proc record_net {net} {
  global before
  if {![dict exists $before [$net getName]]} {
    dict set before [$net getName] [lmap iterm [$net getITerms] {pin_name $iterm}]
  }
}
set cuts {}

# Where every functional load of an old signal moves to its new one, the old
# net and its wire go over to the new signal, and the old driver takes a new
# net: the cut then falls at the driver, and no long wire is left leading
# nowhere. Otherwise the loads move and the cut falls at each of them.
set reused {}
foreach {old new} $replaced {
  set net [dict get $signals $old]
  record_net $net
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != [llength [dict get $moved_loads $new]]} {
    continue
  }
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set driven [odb::dbNet_create $block eco1_$old]
  $driven setSigType SIGNAL
  dict set before [$driven getName] {}
  lappend cuts [list [$net getName] [pin_name $driver]]
  $driver disconnect
  $driver connect $driven
  dict set signals $old $driven
  dict set signals $new $net
  dict unset moved_loads $new
  lappend reused $new
  puts "eco: [$net getName] and its wire now carry $new; [pin_name $driver] drives [$driven getName]"
}

# Nets of the other new signals
foreach {output kind pins} $gates {
  if {$output in $reused} {
    continue
  }
  set net [odb::dbNet_create $block eco1_$output]
  $net setSigType SIGNAL
  dict set signals $output $net
  dict set before [$net getName] {}
}

# Take each spare's inputs off its tie net and join its pins
foreach {output kind pins} $gates {
  set inst [dict get $placed $output]
  $inst setDoNotTouch 0
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    record_net $tie
    record_net [dict get $signals $signal]
    $tie setDoNotTouch 0
    lappend cuts [list [$tie getName] [pin_name $iterm]]
    $iterm disconnect
    $iterm connect [dict get $signals $signal]
  }
  record_net [dict get $signals $output]
  [$inst findITerm Y] connect [dict get $signals $output]
  $inst setDoNotTouch 1
}

# Move the functional loads of each replaced signal that keeps its net
foreach {old new} $replaced {
  if {![dict exists $moved_loads $new]} {
    continue
  }
  foreach iterm [dict get $moved_loads $new] {
    lappend cuts [list [[dict get $signals $old] getName] [pin_name $iterm]]
    $iterm disconnect
    $iterm connect [dict get $signals $new]
  }
}

# PARAMS bits 23:16 read REV = 1 from release 2.1 on, and bit 16 then equals
# bit 10 in every response kind. Each hart's bit-16 output register takes the
# data input of its bit-10 register, so that both load on the same gated
# clock and the response stays stable while its link is stalled.
for {set hart 0} {$hart < 4} {incr hart} {
  set source [register "u_result.hart_buffer\[$hart\].link_data\[10\]"]
  set target [register "u_result.hart_buffer\[$hart\].link_data\[16\]"]
  set data [$target findITerm D]
  set old [$data getNet]
  set net [pin_net $source D]
  record_net $old
  record_net $net
  lappend cuts [list [$old getName] [pin_name $data]]
  $data disconnect
  $data connect $net
  puts "eco: [pin_name $data] leaves [$old getName] for [$net getName]"
}

# Nets to route: a net with no pin from before is new, and routed whole; any
# other net with new pins keeps its wire and gets a branch from one of its
# old pins, the nearest to the new ones first
proc pin_point {name} {
  lassign [split $name /] inst pin
  set box [[[[ord::get_db_block] findInst $inst] findITerm $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set routes {}
set new_nets {}
set branches 0
dict for {name old_pins} $before {
  set net [$block findNet $name]
  set pins [lmap iterm [$net getITerms] {pin_name $iterm}]
  set added [lmap pin $pins {expr {$pin in $old_pins ? [continue] : $pin}}]
  set kept [lmap pin $pins {expr {$pin in $old_pins ? $pin : [continue]}}]
  if {[llength $added] == 0} {
    continue
  }
  if {[llength $kept] == 0} {
    lappend routes [list $name new {} $pins]
    lappend new_nets $name
    continue
  }
  set ranked {}
  foreach pin $kept {
    set distance 0
    lassign [pin_point $pin] px py
    foreach other $added {
      lassign [pin_point $other] ox oy
      set distance [expr {$distance + abs($px - $ox) + abs($py - $oy)}]
    }
    lappend ranked [list $distance $pin]
  }
  set best [lmap item [lsort -integer -index 0 $ranked] {lindex $item 1}]
  lappend routes [list $name branch $best $added]
  incr branches
}

# Pin shapes of a net's pins, in database units
proc pin_shapes {net} {
  set shapes {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend shapes [list [pin_name $iterm] [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

# Write the spare table, the cuts and the nets to route
set table [open $eco_dir/spares.tsv w]
puts $table "# spare\tcell\tx_um\ty_um\tfunction\tpins"
foreach {output kind pins} $gates {
  set inst [dict get $placed $output]
  lassign [$inst getLocation] x y
  set joined {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend joined "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $table [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] \
    $output [join $joined " "]]
}
close $table

set file [open $eco_dir/cuts.tsv w]
puts $file "# net\tpin that leaves it"
foreach cut $cuts {
  puts $file [join $cut "\t"]
}
close $file

# Pins of every net whose wiring changes, so that the cut and the router know
# which pins each net keeps
set file [open $eco_dir/pins.tsv w]
puts $file "# net\tpin\tlayer\txmin\tymin\txmax\tymax"
set touched [lsort -unique [concat [lmap cut $cuts {lindex $cut 0}] [dict keys $before]]]
foreach name $touched {
  foreach shape [pin_shapes [$block findNet $name]] {
    puts $file [join [concat [list $name] $shape] "\t"]
  }
}
close $file

set file [open $eco_dir/routes.tsv w]
puts $file "# net\tkind\tpins that the wire reaches, nearest first\tnew pins"
foreach route $routes {
  lassign $route name kind anchor pins
  puts $file "$name\t$kind\t[join $anchor { }]\t[join $pins { }]"
}
close $file

puts "eco: [expr {[llength $gates] / 3}] spares used, [llength $cuts] pins moved, [llength $new_nets] new nets, $branches nets with new branches"
write_def $eco_dir/patched.def
