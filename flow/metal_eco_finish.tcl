set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

# the release def with the eco's branches joined in, checked whole by the
# router's own rules
set eco_dir $::env(ECO_LAYOUT_DIR)
set eco_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $eco_dir/joined.def
set block [ord::get_db_block]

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
      lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      continue
    }
    set via [$shape getTechVia]
    set outline [$via getBBox]
    set dx [expr {[$shape xMin] - [$outline xMin]}]
    set dy [expr {[$shape yMin] - [$outline yMin]}]
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
  }
  return [lsort -unique $boxes]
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

proc covered {box boxes} {
  set pieces [list [lrange $box 1 4]]
  foreach other $boxes {
    if {[lindex $other 0] ne [lindex $box 0]} {
      continue
    }
    set left {}
    foreach piece $pieces {
      lappend left {*}[box_minus $piece [lrange $other 1 4]]
    }
    set pieces $left
    if {$pieces eq {}} {
      return 1
    }
  }
  return 0
}

set kinds [dict create]
set handle [open $eco_dir/eco_nets.txt]
while {[gets $handle line] >= 0} {
  dict set kinds [lindex $line 1] [lindex $line 0]
}
close $handle
set old_boxes [dict create]
set handle [open $eco_dir/tapped_boxes.txt]
while {[gets $handle line] >= 0} {
  dict lappend old_boxes [lindex $line 0] [lrange $line 1 5]
}
close $handle

detailed_route -check_only -output_drc $eco_dir/final_drc.rpt
if {![file exists $eco_dir/final_drc.rpt]} {
  error "eco: the router wrote no violation report"
}
set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $eco_dir/final_drc.rpt]]]
set faults [check_wiring]

# every old box of a tapped net still covered, and new boxes only on the
# eco's layers
set problems {}
set record [open $eco_dir/eco_wiring.txt w]
foreach name [lsort [dict keys $kinds]] {
  set kind [dict get $kinds $name]
  set net [$block findNet $name]
  set boxes [wire_boxes $net]
  set before [expr {[dict exists $old_boxes $name] ? [dict get $old_boxes $name] : {}}]
  set lost 0
  foreach box $before {
    if {![covered $box $boxes]} {
      incr lost
    }
  }
  if {$lost > 0} {
    lappend problems "$name lost $lost of its old boxes"
  }
  set layers {}
  foreach box $boxes {
    if {[lsearch -exact $before $box] < 0} {
      lappend layers [lindex $box 0]
    }
  }
  set layers [lsort -unique $layers]
  foreach layer $layers {
    if {$layer ni $eco_layers} {
      lappend problems "$name has new wiring on $layer"
    }
  }
  puts $record [format "%-6s %-36s pins %2d  boxes before %3d after %3d  old boxes lost %d  new on %s" $kind $name \
    [llength [$net getITerms]] [llength $before] [llength $boxes] $lost [expr {$layers eq {} ? "-" : [join $layers ,]}]]
}
close $record

set summary [open $eco_dir/eco_summary.txt a]
puts $summary "joined router violations $violations, wiring faults $faults"
puts $summary "problems [llength $problems]"
foreach problem $problems {
  puts $summary "  $problem"
}
close $summary
# a tapped net with a violation at its join is joined at another old pin in
# the next run
set joins [dict create]
set handle [open $eco_dir/join_pins.txt]
while {[gets $handle line] >= 0} {
  set fields [split [string trim $line] " "]
  dict set joins [lindex $fields 0] [join [lrange $fields 0 2] " "]
}
close $handle
set report [exec cat $eco_dir/final_drc.rpt]
set failed {}
foreach name [dict keys $joins] {
  set escaped [string map {[ \\[ ] \\]} $name]
  if {[string first "net:$escaped\n" "$report\n"] >= 0 || [string first "net:$escaped " $report] >= 0} {
    lappend failed [dict get $joins $name]
  }
}
set handle [open $eco_dir/join_failed.txt w]
foreach line $failed {
  puts $handle $line
}
close $handle
if {$failed ne {}} {
  error "eco: $violations router violations, [llength $failed] branches to join elsewhere, see $eco_dir/final_drc.rpt"
}
if {$violations != 0 || $faults != 0 || $problems ne {}} {
  write_def $eco_dir/${top}_rejected.def
  error "eco: $violations router violations, $faults wiring faults, [llength $problems] problems, see $eco_dir/eco_summary.txt"
}

write_db $eco_dir/finish.odb
write_def $eco_dir/${top}_final.def

# gds before metal fill, as the release's was made
set gds $eco_dir/${top}_unfilled.gds
puts [exec klayout -zz -rd def_file=$eco_dir/${top}_final.def -rd gds_file=$gds -rd top=$top \
  -rd lef_files=[join [concat $tech_lef $cell_lef $macro_lefs] ,] -rd cell_gds=[join $gds_files ,] \
  -rd layer_map=$gds_layer_map -r $flow_dir/merge_gds.py 2>@1]
