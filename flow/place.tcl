set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $layout_dir/pdn.odb
foreach sdc $sdc_files {
  read_sdc $sdc
}
# the test pins stay free here, so that scan_en gets its buffer tree and shift
# paths are timed and repaired too; sign-off holds them in each mode
unset_case_analysis [get_ports {test_mode scan_en}]
# their input delays count from pix_clk, but in function they are still and in
# shift both clocks are one, so paths from them into reg_clk flops are false
set_false_path -from [get_ports {test_mode scan_en}] -to [get_clocks reg_clk]
set_max_transition $max_data_slew [current_design]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# the pocket below the east column reaches the rest of the core only round
# the vector macro's corner, where the gradient's wires out of the pocket
# overflowed the router's vertical tracks, so its density is capped to bound
# those wires
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set pocket_x1 [expr {[$core xMax] / double($dbu)}]
set pocket_y2 [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] > ([$core xMin] + [$core xMax]) / 2} {
    set pocket_x1 [expr {min($pocket_x1, [$box xMin] / double($dbu) - $macro_halo_x)}]
    set pocket_y2 [expr {min($pocket_y2, [$box yMin] / double($dbu) - $macro_halo_y)}]
  }
}
set pocket [create_blockage -region [list $pocket_x1 [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] $pocket_y2] -max_density $pocket_density]

# first placement gives the scan order
global_placement -density $place_density -random_seed $place_seed
source $flow_dir/scan.tcl
scan_stitch
# spares held in place through the second placement, so that it makes room
# for them
source $flow_dir/spares.tcl
spare_insert [spare_sites] FIRM

# the gradient's directions in tiles of one box, each centred on its own cells
# as the first placement left them, so that the term registers stay with the
# adders that read them; rows by height, then tiles by x within a row
source $flow_dir/gradient_groups.tcl
# off in the flow, since it lost setup slack at the clock tree stage and
# overflowed the global route
set direction_regions {}
if {$gradient_tile_rows > 0} {
  set groups [gradient_groups $block]
  set centres {}
  set xs {}
  set ys {}
  set area 0.0
  dict for {direction insts} $groups {
    set direction_xs {}
    set direction_ys {}
    foreach inst $insts {
      set box [$inst getBBox]
      set area [expr {$area + double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
      lappend direction_xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend direction_ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    lappend xs {*}$direction_xs
    lappend ys {*}$direction_ys
    set middle [expr {[llength $direction_xs] / 2}]
    lappend centres [list $direction [lindex [lsort -real $direction_xs] $middle] [lindex [lsort -real $direction_ys] $middle]]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {int(0.05 * [llength $xs])}]
  set high [expr {int(0.95 * [llength $xs])}]
  set x1 [lindex $xs $low]
  set x2 [lindex $xs $high]
  set y1 [lindex $ys $low]
  set y2 [lindex $ys $high]
  # grown about its centre until it holds the cells at the group density
  set scale [expr {max(1.0, sqrt($area / $gradient_tile_density / (($x2 - $x1) * ($y2 - $y1))))}]
  set centre_x [expr {($x1 + $x2) / 2}]
  set centre_y [expr {($y1 + $y2) / 2}]
  set width [expr {($x2 - $x1) * $scale}]
  set height [expr {($y2 - $y1) * $scale}]
  # kept between the macro columns, taller where that makes it narrower
  set west [expr {[$core xMin] / double($dbu)}]
  set east [expr {[$core xMax] / double($dbu)}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      if {[$box xMax] < ([$core xMin] + [$core xMax]) / 2} {
        set west [expr {max($west, [$box xMax] / double($dbu) + $macro_halo_x)}]
      } else {
        set east [expr {min($east, [$box xMin] / double($dbu) - $macro_halo_x)}]
      }
    }
  }
  if {$width > $east - $west} {
    set height [expr {$height * $width / ($east - $west)}]
    set width [expr {$east - $west}]
  }
  set x1 [expr {min(max($west, $centre_x - $width / 2), $east - $width)}]
  set y1 [expr {max([$core yMin] / double($dbu), $centre_y - $height / 2)}]
  set y1 [expr {min($y1, [$core yMax] / double($dbu) - $height)}]
  set columns [expr {[llength $centres] / $gradient_tile_rows}]
  set tile_width [expr {$width / $columns}]
  set tile_height [expr {$height / $gradient_tile_rows}]
  puts [format "gradient tiles: %d x %d in %.0f %.0f %.0f %.0f, %.0f um2 of cells" $columns $gradient_tile_rows \
    $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $height}] $area]
  set ordered [lsort -real -index 2 $centres]
  for {set row 0} {$row < $gradient_tile_rows} {incr row} {
    set members [lsort -real -index 1 [lrange $ordered [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]]]
    for {set column 0} {$column < $columns} {incr column} {
      set direction [lindex $members $column 0]
      set region [odb::dbRegion_create $block gradient_direction_$direction]
      odb::dbBox_create $region [expr {round(($x1 + $column * $tile_width) * $dbu)}] \
        [expr {round(($y1 + $row * $tile_height) * $dbu)}] [expr {round(($x1 + ($column + 1) * $tile_width) * $dbu)}] \
        [expr {round(($y1 + ($row + 1) * $tile_height) * $dbu)}]
      set group [odb::dbGroup_create $region gradient_direction_$direction]
      foreach inst [dict get $groups $direction] {
        $group addInst $inst
      }
      lappend direction_regions $region $group
    }
  }
}

# timing- and routability-driven placement with the chains in; the gradient's
# wires crowd the open corner of the east column, which the router then overflows
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed
# the tiles guide the global placer alone: legalization would take them as
# fences that shut out every other cell
foreach {region group} $direction_regions {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
# the cap is for the global placer alone, since legalization takes it as a
# hard blockage
odb::dbBlockage_destroy $pocket
spare_release
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
improve_placement

# clusters for the cells that the placement took out of reach, once the last
# pass has moved the buffers of the macros' pins to the pins
spare_insert [spare_gaps $spare_sites] PLACED
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

write_db $layout_dir/place.odb
write_def $layout_dir/placed.def
write_verilog $layout_dir/placed.v

# timing at the slow corner: all paths, the sram reads and inputs, the
# stabilizer loop and each interface's ports
proc path_slack {args} {
  set slack ""
  foreach path_end [find_timing_paths -path_delay max -corner slow {*}$args] {
    set value [sta::time_sta_ui [$path_end slack]]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  if {$slack eq ""} {
    return none
  }
  return [format %.3f $slack]
}

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match spare_* [$inst getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macros [get_cells [lmap inst $macros {$inst getName}]]
set loop [get_cells $loop_registers]

set report $layout_dir/place_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} >> $report
report_checks -path_delay max -corner slow -from $macros -group_path_count 3 >> $report
report_checks -path_delay max -corner slow -to $macros -group_path_count 3 >> $report
report_checks -path_delay max -corner slow -from $loop -to $loop >> $report

spare_report $layout_dir/spares_summary.txt $layout_dir/spare_clusters.txt

set summary [open $layout_dir/place_summary.txt w]
puts $summary [format "utilization %.1f%% of the core less the macros, spare cells left out" \
  [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]
puts $summary [format "setup worst slack %.3f ns, total %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold worst slack %.3f ns, ideal clocks" [sta::worst_slack -min]]
puts $summary "sram reads [path_slack -from $macros] ns, sram inputs [path_slack -to $macros] ns"
puts $summary "stabilizer loop [path_slack -from $loop -to $loop] ns"
foreach interface {raw mv map_in map_out rgb reg} {
  set inputs [get_ports -quiet "${interface}_*" -filter "direction == input"]
  set outputs [get_ports -quiet "${interface}_*" -filter "direction == output"]
  report_checks -path_delay max -corner slow -from $inputs >> $report
  report_checks -path_delay max -corner slow -to $outputs >> $report
  puts $summary "$interface ports in [path_slack -from $inputs] ns, out [path_slack -to $outputs] ns"
}

# congestion, judged once from a global route that is not kept
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $layout_dir/congestion.rpt
global_route -allow_congestion -congestion_report_file $layout_dir/congestion.rpt
set congested 0
if {[file exists $layout_dir/congestion.rpt]} {
  set congestion [open $layout_dir/congestion.rpt]
  set congested [regexp -all {violation type} [read $congestion]]
  close $congestion
}
puts $summary "gcell edges over the adjusted capacity $congested"
close $summary
