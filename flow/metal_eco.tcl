set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

# the eco's wiring, routed in a session of its own on the final database,
# and joined into the release def afterwards
set eco_dir $::env(ECO_LAYOUT_DIR)
set connections $::env(ECO_CONNECTIONS)
set skipped {}
if {[info exists ::env(ECO_JOIN_SKIP)] && [file exists $::env(ECO_JOIN_SKIP)]} {
  set handle [open $::env(ECO_JOIN_SKIP)]
  set skipped [split [string trim [read $handle]] "\n"]
  close $handle
}
set eco_route_layers Metal2-Metal4
file mkdir $eco_dir

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_db $layout_dir/finish.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# every box of a net's wire with its layer, vias by their layers' boxes
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      error "eco: [$net getName] has a generated via, which the join does not handle"
    }
    set outline [$via getBBox]
    set dx [expr {[$shape xMin] - [$outline xMin]}]
    set dy [expr {[$shape yMin] - [$outline yMin]}]
    foreach box [$via getBoxes] {
      lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
  }
  return $boxes
}

# what of box a is left outside box b
proc box_minus {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  if {$bx1 >= $ax2 || $bx2 <= $ax1 || $by1 >= $ay2 || $by2 <= $ay1} {
    return [list $a]
  }
  set pieces {}
  if {$by2 < $ay2} { lappend pieces [list $ax1 $by2 $ax2 $ay2] }
  if {$by1 > $ay1} { lappend pieces [list $ax1 $ay1 $ax2 $by1] }
  set y1 [expr {max($ay1, $by1)}]
  set y2 [expr {min($ay2, $by2)}]
  if {$bx1 > $ax1} { lappend pieces [list $ax1 $y1 $bx1 $y2] }
  if {$bx2 < $ax2} { lappend pieces [list $bx2 $y1 $ax2 $y2] }
  return $pieces
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the router's incremental session records every connection made below
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# the connection list: each pin leaves its net, if any, for the named one,
# made where it is new
set new_nets {}
set losing_nets {}
set gaining_nets {}
set spares {}
set new_pins [dict create]
set handle [open $connections]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 4 || [lindex $line 0] ne "connect"} {
    error "eco: cannot read '$line' in $connections"
  }
  lassign $line verb inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin_name"
  }
  if {[string match spare_* $inst_name] && $inst_name ni $spares} {
    lappend spares $inst_name
  }
  # spares and their ties are dont_touch, which bars new connections
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      error "eco: $inst_name/$pin_name is already on $net_name"
    }
    $old setDoNotTouch 0
    if {[$old getName] ni $losing_nets} {
      lappend losing_nets [$old getName]
    }
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend new_nets $net_name
  } elseif {$net_name ni $new_nets && $net_name ni $gaining_nets} {
    lappend gaining_nets $net_name
  }
  $iterm connect $net
  dict lappend new_pins $net_name $iterm
}
close $handle

# a net that lost a pin is routed anew, since its old wire still reaches the
# pin; any of that wire above Metal4 is listed, since the layers that the
# change may not touch then differ there
set upper [open $eco_dir/upper_removed.txt w]
foreach name $losing_nets {
  set net [$block findNet $name]
  foreach box [wire_boxes $net] {
    lassign $box layer x1 y1 x2 y2
    if {[$layer getRoutingLevel] > 4 || [regexp {^(Via4|TopVia)} [$layer getName]]} {
      puts $upper "$name [$layer getName] $x1 $y1 $x2 $y2"
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $upper

# a net that only gained pins keeps its wire: here that wire becomes an
# obstruction, and the net is cut down to its new pins and the one old pin
# nearest them, so that only the branch between them is routed; the branch
# then joins the old wire through that pin
set join [open $eco_dir/join_pins.txt w]
set kept [open $eco_dir/tapped_boxes.txt w]
set tapped_nets {}
set obstructions 0
set access_vias [dict create]
set join_pins [dict create]
foreach name $gaining_nets {
  if {$name in $losing_nets} {
    continue
  }
  lappend tapped_nets $name
  set net [$block findNet $name]
  set added [dict get $new_pins $name]
  set sum_x 0
  set sum_y 0
  foreach iterm $added {
    lassign [centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set target_x [expr {$sum_x / [llength $added]}]
  set target_y [expr {$sum_y / [llength $added]}]
  # the old pins by distance, the nearest with an old via onto it first
  set candidates {}
  foreach iterm [$net getITerms] {
    if {$iterm in $added || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [centre $iterm] x y
    lappend candidates [list [expr {abs($x - $target_x) + abs($y - $target_y)}] $iterm]
  }
  set nearest NULL
  set access {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance iterm
    if {"$name [[$iterm getInst] getName] [[$iterm getMTerm] getName]" in $skipped} {
      continue
    }
    set box [$iterm getBBox]
    set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {![$shape isVia] || [$shape getTechVia] eq "NULL"} {
        continue
      }
      set via [$shape getTechVia]
      if {[[$via getBottomLayer] getName] ne "Metal1"} {
        continue
      }
      set outline [$via getBBox]
      set x [expr {[$shape xMin] - [$outline xMin]}]
      set y [expr {[$shape yMin] - [$outline yMin]}]
      if {[overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $pin_box]} {
        set access [list $via $x $y]
        break
      }
    }
    if {$access ne {}} {
      set nearest $iterm
      set nearest_distance $distance
      break
    }
  }
  if {$nearest eq "NULL"} {
    error "eco: no old pin of $name is left to join"
  }

  # the old via onto that pin stays with the net, so that the branch lands
  # on it; the rest of the old wire is cut back from it
  lassign $access via origin_x origin_y
  # cut back by spacing and half a width, which leaves no room for another
  # net's wire beside the via
  set access_boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    set margin [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    lappend access_boxes [list $layer [expr {[$box xMin] + $origin_x - $margin}] [expr {[$box yMin] + $origin_y - $margin}] \
      [expr {[$box xMax] + $origin_x + $margin}] [expr {[$box yMax] + $origin_y + $margin}]]
  }
  foreach box [wire_boxes $net] {
    lassign $box layer x1 y1 x2 y2
    puts $kept "$name [$layer getName] $x1 $y1 $x2 $y2"
    set pieces [list [list $x1 $y1 $x2 $y2]]
    foreach access_box $access_boxes {
      if {[lindex $access_box 0] ne $layer} {
        continue
      }
      set left {}
      foreach piece $pieces {
        lappend left {*}[box_minus $piece [lrange $access_box 1 4]]
      }
      set pieces $left
    }
    if {[$layer getName] eq "Metal1" && [overlaps [list $x1 $y1 $x2 $y2] $pin_box]} {
      continue
    }
    foreach piece $pieces {
      odb::dbObstruction_create $block $layer {*}$piece
      incr obstructions
    }
  }
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$via getBottomLayer] ROUTED
  $encoder addPoint $origin_x $origin_y
  $encoder addTechVia $via
  $encoder end
  foreach iterm [$net getITerms] {
    if {$iterm ne $nearest && $iterm ni $added} {
      $iterm disconnect
    }
  }
  puts $join "$name [[$nearest getInst] getName] [[$nearest getMTerm] getName] [expr {$nearest_distance / 1000.0}]"
  dict set access_vias $name [list [$via getName] $origin_x $origin_y]
  dict set join_pins $name "$name [[$nearest getInst] getName] [[$nearest getMTerm] getName]"
}
close $join
close $kept

set eco_nets [lsort -unique [concat $new_nets $losing_nets $gaining_nets]]
foreach name $eco_nets {
  set_net_routing -layers $eco_route_layers [get_nets $name]
}
global_route -end_incremental
detailed_route -no_timing -skip_antennas -verbose 1
detailed_route -check_only -output_drc $eco_dir/branch_drc.rpt
if {![file exists $eco_dir/branch_drc.rpt]} {
  error "eco: the router wrote no violation report"
}
set report [exec cat $eco_dir/branch_drc.rpt]
set violations [llength [regexp -all -inline -line {^\s*violation type} $report]]

# a branch that left the old via, or has a violation, is joined at the next
# old pin in another run
set failed {}
foreach name $tapped_nets {
  lassign [dict get $access_vias $name] via_name via_x via_y
  set found 0
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia] && [$shape getTechVia] ne "NULL" && [[$shape getTechVia] getName] eq $via_name} {
        set outline [[$shape getTechVia] getBBox]
        if {[$shape xMin] - [$outline xMin] == $via_x && [$shape yMin] - [$outline yMin] == $via_y} {
          set found 1
        }
      }
    }
  }
  set escaped [string map {[ \\[ ] \\]} $name]
  if {!$found || [string first "net:$escaped\n" "$report\n"] >= 0 || [string first "net:$escaped " $report] >= 0} {
    lappend failed [dict get $join_pins $name]
  }
}
set handle [open $eco_dir/join_failed.txt w]
foreach line $failed {
  puts $handle $line
}
close $handle

set record [open $eco_dir/eco_nets.txt w]
foreach name $eco_nets {
  set kind [expr {$name in $new_nets ? "new" : ($name in $losing_nets ? "cut" : "tapped")}]
  puts $record "$kind $name"
}
close $record
set summary [open $eco_dir/eco_summary.txt w]
puts $summary "spares used [llength $spares]: [join $spares { }]"
puts $summary "nets new [llength $new_nets], cut [llength $losing_nets], tapped [llength $tapped_nets], eco nets [llength $eco_nets]"
puts $summary "obstructions for the tapped nets' wires $obstructions"
puts $summary "branch router violations $violations"
close $summary
if {$violations != 0 || $failed ne {}} {
  error "eco: $violations router violations, [llength $failed] branches to join elsewhere, see $eco_dir/branch_drc.rpt"
}
write_def $eco_dir/branches.def
