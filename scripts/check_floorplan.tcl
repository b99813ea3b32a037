set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl

set failures 0
proc verdict {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# an eco level is checked on its own def, with the spares that its connection
# list uses
set checked_def $layout_dir/placed.def
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  set checked_def $::env(CHECK_DEF)
}
set connections ""
if {[info exists ::env(ECO_CONNECTIONS)] && $::env(ECO_CONNECTIONS) ne ""} {
  set connections $::env(ECO_CONNECTIONS)
}
foreach file [concat $layout_dir/floorplan.def $checked_def $connections] {
  if {![file exists $file]} {
    puts "FAIL inputs: $file is missing"
    exit 1
  }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $checked_def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.0015}]
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# what drives a net, seen through buffers and inverters: {port NAME}, {inst INST} or {none}
proc source_of {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set input [single_input $inst]
    if {$input eq "NULL" || [[$inst getMaster] getName] in $::scan_masters} {
      return [list inst $inst]
    }
    set net [$input getNet]
  }
  return none
}

# the clock port of a register, through buffers and clock gates
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set source [source_of $net]
    if {[lindex $source 0] ne "inst"} {
      return [lindex $source 1]
    }
    set gate [lindex $source 1]
    if {[[$gate getMaster] getName] ni $::clock_gate_masters} {
      return ""
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return ""
}

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "bad case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# outline
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set die_w [expr {$die_x2 - $die_x1}]
set die_h [expr {$die_y2 - $die_y1}]
set margins [list [expr {$core_x1 - $die_x1}] [expr {$core_y1 - $die_y1}] \
  [expr {$die_x2 - $core_x2}] [expr {$die_y2 - $core_y2}]]
set margins_ok 1
foreach margin $margins step [list $site_width $row_height $site_width $row_height] {
  if {$margin < $core_margin - 0.001 || $margin >= $core_margin + $step} {
    set margins_ok 0
  }
}
verdict outline [expr {$margins_ok && [near $die_w $die_width] && [near $die_h $die_height]}] \
  [format "die %.2f x %.2f um, core margins %.2f %.2f %.2f %.2f um" $die_w $die_h {*}$margins]
set aspect [expr {max($die_w, $die_h) / min($die_w, $die_h)}]
verdict aspect [expr {$aspect <= $aspect_limit}] [format "%.3f, at most %.1f" $aspect $aspect_limit]

# utilization after scan, from the floorplan's cells, over the core less the macros
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set starting_area 0.0
set macro_area 0.0
set master_area [dict create]
set definition [open $layout_dir/floorplan.def]
set in_components 0
while {[gets $definition line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    if {![dict exists $master_area $master_name]} {
      set master [$db findMaster $master_name]
      dict set master_area $master_name [list [$master isBlock] \
        [expr {[um [$master getWidth]] * [um [$master getHeight]]}]]
    }
    lassign [dict get $master_area $master_name] is_block area
    if {$is_block} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set starting_area [expr {$starting_area + $area}]
    }
  }
}
close $definition
set free_area [expr {$core_area - $macro_area}]
set starting [expr {100.0 * $starting_area / $free_area}]
verdict utilization [expr {abs($starting - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f%% after scan (cells %.0f um2 over %.0f um2), target %.0f +- %.0f" \
    $starting $starting_area $free_area $utilization_target $utilization_tolerance]

# macros: count, masters, orientation
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend cells $inst
  }
}
set wrong_masters {}
set turned {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    lappend wrong_masters [$inst getName]
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
set expected [expr {2 * ($raw_pairs + $green_pairs + $map_pairs) + 1}]
verdict macros [expr {[llength $macros] == $expected && $wrong_masters eq {}}] \
  "[llength $macros] of $expected, of other masters: [llength $wrong_masters] $wrong_masters"
verdict orientation [expr {$turned eq {}}] "turned or rotated: [llength $turned] $turned"

# columns: facing pairs with their channel, stacked back to back
foreach {group master unit} $macro_groups {
  set names {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${unit}\[./\]" [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set members($group) [lmap name [lsort -dictionary $names] {$block findInst $name}]
}
set problems {}
set channels {}
set west {}
foreach {lower upper} $members(raw) {
  lappend west $lower $upper
}
set east {}
foreach {lower upper} [concat $members(green) $members(map)] {
  set east [concat [list $lower $upper] $east]
}
set east [concat $members(vec) $east]
set vec_inst [lindex $members(vec) 0]
foreach column {west east} {
  set previous ""
  foreach inst [set $column] {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set orient [$inst getOrient]
    if {!($column eq "west" ? [near $x1 $core_x1] : [near $x2 $core_x2])} {
      lappend problems "[$inst getName] is off the core's $column edge"
    }
    if {$previous eq ""} {
      if {$orient ne "MX"} {
        lappend problems "[$inst getName] starts the $column column with its pins down"
      }
      if {$column eq "west" && ![near $y1 $core_y1]} {
        lappend problems "the raw column does not start at the south corner"
      }
    } else {
      set gap [expr {$y1 - $previous_top}]
      if {($previous_orient eq "MX" && $orient eq "R0") || $previous eq $vec_inst} {
        if {![near $gap $channel_height]} {
          lappend problems [format "%s faces a channel of %.2f um" [$inst getName] $gap]
        }
        lappend channels $column $previous_top $y1
      } elseif {$previous_orient eq "R0" && $orient eq "MX"} {
        if {![near $gap $back_gap]} {
          lappend problems [format "%s stands %.2f um from the macro below" [$inst getName] $gap]
        }
      } else {
        lappend problems "[$inst getName] faces the same way as the macro below"
      }
    }
    set previous $inst
    set previous_orient $orient
    set previous_top $y2
  }
  if {$column eq "east" && ![near $previous_top $core_y2]} {
    lappend problems "the east column does not reach the core's north edge"
  }
}
verdict columns [expr {$problems eq {}}] "[expr {[llength $channels] / 3}] channels of $channel_height um; $problems"

# keep-outs around macros and soft blockages at the channel mouths
set intruders {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set keep_out($inst) [list [expr {$x1 - $macro_halo_x}] [expr {$y1 - $macro_halo_y}] \
    [expr {$x2 + $macro_halo_x}] [expr {$y2 + $macro_halo_y}]]
}
set west_edge [expr {$core_x1 + [um [[[lindex $macros 0] getMaster] getWidth]] + $macro_halo_x}]
set east_edge [expr {$core_x2 - [um [[[lindex $macros 0] getMaster] getWidth]] - $macro_halo_x}]
foreach inst $cells {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  if {$x1 >= $west_edge && $x2 <= $east_edge} {
    continue
  }
  foreach macro $macros {
    lassign $keep_out($macro) kx1 ky1 kx2 ky2
    if {$x1 < $kx2 - 0.001 && $x2 > $kx1 + 0.001 && $y1 < $ky2 - 0.001 && $y2 > $ky1 + 0.001} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict keep-outs [expr {$intruders eq {}}] \
  "cells within $macro_halo_x um (x) or $macro_halo_y um (y) of a macro: [llength $intruders] [lrange $intruders 0 4]"
set open_mouths 0
foreach {column bottom top} $channels {
  set mouth_x [expr {$column eq "west" ? $west_edge - $macro_halo_x : $east_edge + $macro_halo_x}]
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] x1 y1 x2 y2
    if {[$blockage isSoft] && $x1 <= $mouth_x && $x2 >= $mouth_x && $y1 <= $bottom + 0.001 && $y2 >= $top - 0.001} {
      set covered 1
    }
  }
  if {!$covered} {
    incr open_mouths
  }
}
verdict mouths [expr {$channels ne {} && $open_mouths == 0}] \
  "[expr {[llength $channels] / 3}] channel mouths, without a soft blockage: $open_mouths"

# pins: streams north in the pin order with the clock at the middle, register port and scan west
proc port_list {block name} {
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
set north {}
set order_file [open $flow_dir/pin_order]
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend north {*}[port_list $block $line]
  }
}
close $order_file
set west_ports {}
foreach name $west_pins {
  lappend west_ports {*}[port_list $block $name]
}
set column_top 0.0
foreach inst $members(raw) {
  set column_top [expr {max($column_top, [um [[$inst getBBox] yMax]])}]
}
set misplaced {}
set last_x -1.0
set clock_x 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {$pins eq {}} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  lassign [box_um $box] x1 y1 x2 y2
  set layer [[$box getTechLayer] getName]
  if {$name in $north} {
    if {![near $y2 $die_y2] || $layer ne $north_pin_layer} {
      lappend misplaced "$name off the north edge"
    }
    set x([lsearch -exact $north $name]) [expr {($x1 + $x2) / 2}]
    if {$name eq $north_clock_pin} {
      set clock_x [expr {($x1 + $x2) / 2}]
    }
  } elseif {$name in $west_ports} {
    if {![near $x1 $die_x1] || $y1 < $column_top || $layer ne $west_pin_layer} {
      lappend misplaced "$name off the west edge above the raw column"
    }
  } else {
    lappend misplaced "$name on no list"
  }
}
for {set index 0} {$index < [llength $north]} {incr index} {
  if {[info exists x($index)]} {
    if {$x($index) <= $last_x} {
      lappend misplaced "[lindex $north $index] out of order"
    }
    set last_x $x($index)
  }
}
verdict pins [expr {$misplaced eq {}}] \
  "[llength $north] north in order, [llength $west_ports] west; wrong: [llength $misplaced] [lrange $misplaced 0 5]"
verdict clock-pin [expr {abs($clock_x - ($die_x1 + $die_x2) / 2) <= $north_pin_pitch}] \
  [format "%s at x %.2f, die middle %.2f" $north_clock_pin $clock_x [expr {($die_x1 + $die_x2) / 2}]]

# scan chains, traced back from each output port
set flops {}
set plain {}
set spare_flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {$name in $scan_masters && [string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
  } elseif {$name in $scan_masters} {
    lappend flops $inst
  } elseif {[dict exists $scan_map $name]} {
    lappend plain [$inst getName]
  }
}
verdict scan-cells [expr {$plain eq {}}] "[llength $flops] scan flops, plain flops left: [llength $plain] [lrange $plain 0 4]"
foreach inst $flops {
  set domain($inst) [clock_of $inst]
}
set chain_problems {}
set lengths {}
foreach {clock chains} $scan_chains {
  foreach chain $chains {
    set order {}
    set net [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]
    set source [source_of $net]
    while {[lindex $source 0] eq "inst" && [llength $order] <= [llength $flops]} {
      set inst [lindex $source 1]
      if {[[$inst getMaster] getName] ni $scan_masters} {
        lappend chain_problems "chain $chain passes [$inst getName]"
        break
      }
      if {[info exists chain_of($inst)]} {
        lappend chain_problems "[$inst getName] is in chains $chain_of($inst) and $chain"
        break
      }
      set chain_of($inst) $chain
      lappend order $inst
      if {$domain($inst) ne $clock} {
        lappend chain_problems "chain $chain holds [$inst getName] of '$domain($inst)'"
      }
      set source [source_of [[$inst findITerm SCD] getNet]]
    }
    if {$source ne [list port "$scan_in_port\[$chain\]"]} {
      lappend chain_problems "chain $chain does not start at $scan_in_port\[$chain\]"
    }
    if {$order ne {}} {
      set last [lindex $order 0]
      set data [source_of [[$last findITerm D] getNet]]
      set data_inst [lindex $data 1]
      if {[lindex $data 0] eq "inst" && ([string match *tie* [[$data_inst getMaster] getName]] || \
          ([info exists domain($data_inst)] && $domain($data_inst) ne $clock))} {
        lappend chain_problems "chain $chain ends on a synchronizer's first stage [$last getName]"
      }
    }
    dict lappend lengths $clock [llength $order]
  }
}
set unchained 0
set unenabled 0
foreach inst $flops {
  if {![info exists chain_of($inst)]} {
    incr unchained
  }
  if {[source_of [[$inst findITerm SCE] getNet]] ne [list port $scan_enable]} {
    incr unenabled
  }
}
if {$unchained} {
  lappend chain_problems "$unchained flops in no chain"
}
if {$unenabled} {
  lappend chain_problems "$unenabled flops not enabled from $scan_enable"
}
set balance {}
dict for {clock counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  if {$spread > 1} {
    lappend chain_problems "chains of $clock differ by $spread"
  }
  lappend balance "$clock $counts"
}
verdict chains [expr {$chain_problems eq {}}] "lengths [join $balance {, }]; [lrange $chain_problems 0 5]"

# spare clusters: every kind in every cluster, the spare flops outside the
# chains, and every input of a spare held low by its own cluster's tie
set spare_problems {}
set clusters {}
set kinds {}
set spare_cells {}
foreach inst $cells {
  set name [$inst getName]
  foreach {master count} $spare_kinds {
    set kind [string map {sg13g2_ ""} $master]
    if {[regexp "^spare_(.+)_${kind}_\\d+\$" $name -> cluster] && [[$inst getMaster] getName] eq $master} {
      dict incr clusters $cluster
      dict incr kinds "$cluster $kind"
      lappend spare_cells $inst $cluster
    }
  }
}
dict for {cluster total} $clusters {
  foreach {master count} $spare_kinds {
    set kind [string map {sg13g2_ ""} $master]
    if {![dict exists $kinds "$cluster $kind"] || [dict get $kinds "$cluster $kind"] < $count} {
      lappend spare_problems "$cluster lacks $kind"
    }
  }
}
foreach inst $spare_flops {
  if {[info exists chain_of($inst)]} {
    lappend spare_problems "[$inst getName] is in chain $chain_of($inst)"
  }
}

# spares named in connect lines of the connection list are used, and their
# pins may be on any net
set used {}
if {$connections ne ""} {
  set handle [open $connections]
  while {[gets $handle line] >= 0} {
    set fields [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {$fields eq {}} {
      continue
    }
    lassign $fields verb name
    if {!(($verb eq "connect" && [llength $fields] == 4) || ($verb eq "disconnect" && [llength $fields] == 3))} {
      lappend spare_problems "connection list line '[string trim $line]' is unreadable"
    } elseif {[$block findInst $name] eq "NULL"} {
      lappend spare_problems "$name of the connection list does not exist"
    } elseif {$verb eq "connect" && [string match spare_* $name]} {
      dict set used $name 1
    }
  }
  close $handle
}

foreach {inst cluster} $spare_cells {
  if {[dict exists $used [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    set tie NULL
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set tie [$driver getInst]
        }
      }
    }
    if {$tie eq "NULL" || [[$tie getMaster] getName] ne $spare_tie_cell || ![string match "spare_${cluster}_tie_*" [$tie getName]]} {
      lappend spare_problems "[$inst getName]/[$mterm getName] is not tied"
    }
  }
}
set spare_count "[expr {[llength $spare_cells] / 2}] spare cells with [llength $spare_flops] flops"
if {$connections ne ""} {
  append spare_count ", [dict size $used] used by [file tail $connections]"
}
verdict spares [expr {[dict size $clusters] > 0 && $spare_problems eq {}}] \
  "[dict size $clusters] clusters, $spare_count; [lrange $spare_problems 0 5]"

# routing layers, supply pins and the grid over the macros
set tech [$db getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
lassign [split $signal_layers -] low_layer high_layer
set layer_problems {}
if {[$tech findLayer $bottom_layer] eq "NULL" || [[$tech findLayer $bottom_layer] getRoutingLevel] != 1} {
  lappend layer_problems "the bottom layer is $bottom_layer"
}
if {$top_layer ne "TopMetal1" || [[$tech findLayer $high_layer] getRoutingLevel] > $top_level} {
  lappend layer_problems "signals reach $high_layer, the top layer is $top_layer"
}
foreach name $forbidden_layers {
  set layer [$tech findLayer $name]
  if {[$block findTrackGrid $layer] ne "NULL"} {
    lappend layer_problems "$name has routing tracks"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $forbidden_layers} {
        lappend layer_problems "[$net getName] is drawn on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND} ? $layer ne $supply_pin_layer : $layer in $forbidden_layers} {
        lappend layer_problems "pin [$bterm getName] on $layer"
      }
    }
  }
}
verdict layers [expr {$layer_problems eq {}}] \
  "$bottom_layer to $top_layer, signals $signal_layers, none on $forbidden_layers; [lrange [lsort -unique $layer_problems] 0 5]"

set bare {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach inst $macros {
    set strapped($inst) 0
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "Metal4"} {
        continue
      }
      foreach inst $macros {
        set macro_box [$inst getBBox]
        if {[$box xMin] < [$macro_box xMax] && [$box xMax] > [$macro_box xMin]
            && [$box yMin] < [$macro_box yMax] && [$box yMax] > [$macro_box yMin]} {
          incr strapped($inst)
        }
      }
    }
  }
  foreach inst $macros {
    if {$strapped($inst) == 0} {
      lappend bare "[$inst getName] $name"
    }
  }
}
verdict macro-grid [expr {$bare eq {}}] "metal5 straps on the metal4 supply pins of every macro; missing: $bare"

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures checks failed"
exit [expr {$failures ? 1 : 0}]
