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
read_verilog $netlist
link_design $top

# synthesis leaves its buffer trees for placement to rebuild
remove_buffers

# outline
set core_urx [expr {$core_left + $core_width}]
set core_ury [expr {$core_bottom + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_urx $core_ury]

foreach layer [array names track_pitch] {
  lassign $track_pitch($layer) pitch_x pitch_y
  make_tracks $layer -x_pitch $pitch_x -y_pitch $pitch_y -x_offset 0 -y_offset 0
}

# macros by master and unit
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set placed_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq $withdrawn_master} {
    error "[$inst getName] is the withdrawn $withdrawn_master"
  }
  lappend placed_macros $inst
}
foreach {group master unit} $macro_groups {
  set names {}
  foreach inst $placed_macros {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${unit}\[./\]" [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set macros($group) [lsort -dictionary $names]
}
foreach {group count} [list raw [expr {2 * $raw_pairs}] green [expr {2 * $green_pairs}] \
                            map [expr {2 * $map_pairs}] vec 1] {
  if {[llength $macros($group)] != $count} {
    error "$group group has [llength $macros($group)] macros, expected $count"
  }
}
set grouped [concat $macros(raw) $macros(green) $macros(map) $macros(vec)]
if {[llength $grouped] != [llength $placed_macros]} {
  error "[expr {[llength $placed_macros] - [llength $grouped]}] macros belong to no group"
}

set master [[$block findInst [lindex $macros(raw) 0]] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set vec_height [expr {double([[[$block findInst $macros(vec)] getMaster] getHeight]) / $dbu}]
set pair_height [expr {2 * $macro_height + $channel_height}]
set channels {}

# west column, raw pairs from the south corner
set x $core_left
set y $core_bottom
foreach {lower upper} $macros(raw) {
  place_macro -macro_name $lower -location [list $x $y] -orientation MX -exact
  place_macro -macro_name $upper -location [list $x [expr {$y + $macro_height + $channel_height}]] \
    -orientation R0 -exact
  lappend channels west [expr {$y + $macro_height}]
  set y [expr {$y + $pair_height + $back_gap}]
}

# east column from the north: green pairs, the map pair, then the vector store
set x [expr {$core_urx - $macro_width}]
set y $core_ury
foreach {lower upper} [concat $macros(green) $macros(map)] {
  set lower_y [expr {$y - $pair_height}]
  place_macro -macro_name $upper -location [list $x [expr {$y - $macro_height}]] -orientation R0 -exact
  place_macro -macro_name $lower -location [list $x $lower_y] -orientation MX -exact
  lappend channels east [expr {$lower_y + $macro_height}]
  set y [expr {$lower_y - $back_gap}]
}
set vec_y [expr {$lower_y - $channel_height - $vec_height}]
place_macro -macro_name $macros(vec) -location [list $x $vec_y] -orientation MX -exact
lappend channels east [expr {$vec_y + $vec_height}]

foreach inst $placed_macros {
  $inst setPlacementStatus FIRM
}

# keep-outs and channel mouths
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# soft blockages keep general logic out of the mouths, so the channel's own
# capture flops and address buffers can route out past the macro edge
foreach {side bottom} $channels {
  if {$side eq "west"} {
    set mouth_x [expr {$core_left + $macro_width}]
    set x1 [expr {$mouth_x - $mouth_depth}]
    set x2 [expr {$mouth_x + $macro_halo_x}]
  } else {
    set mouth_x [expr {$core_urx - $macro_width}]
    set x1 [expr {$mouth_x - $macro_halo_x}]
    set x2 [expr {$mouth_x + $mouth_depth}]
  }
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round(($bottom + $channel_height) * $dbu)}]]
  $blockage setSoft
}

# Every wire between the pocket below the east column and the rest of the
# core turns round the vector macro's south-west corner. The rows there are
# cut, so that the corner holds no cells and its rails no via stacks up to the
# TopMetal1 straps, each of which would take about ten vertical tracks.
set corner_box [[$block findInst $macros(vec)] getBBox]
lassign $corner_keepout corner_width corner_height
set cut_x1 [expr {[$corner_box xMin] - round($corner_width * $dbu)}]
set cut_x2 [$corner_box xMin]
set cut_y1 [expr {[$corner_box yMin] - round($corner_height * $dbu)}]
set cut_y2 [expr {[$corner_box yMin] + round($corner_height * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $cut_y1 || [$box yMin] >= $cut_y2 || [$box xMax] <= $cut_x1 || [$box xMin] >= $cut_x2} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set count [$row getSiteCount]
  lassign [$row getOrigin] origin_x origin_y
  set west [expr {max(0, ($cut_x1 - $origin_x) / $spacing)}]
  set east [expr {min($count, ($cut_x2 - $origin_x + $spacing - 1) / $spacing)}]
  odb::dbRow_destroy $row
  if {$west > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west $spacing
  }
  if {$east < $count} {
    odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east * $spacing}] $origin_y $orient \
      HORIZONTAL [expr {$count - $east}] $spacing
  }
}

source $flow_dir/pins.tcl

source $flow_dir/scan.tcl
scan_swap

# starting utilization: cells after scan over the core less the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {$core_width * $core_height - $macro_area}]
puts [format "starting utilization %.2f%% (cells %.0f um2, core %.0f um2, macros %.0f um2)" \
  [expr {100.0 * $cell_area / $free_area}] $cell_area [expr {$core_width * $core_height}] $macro_area]

write_db $layout_dir/floorplan.odb
write_def $layout_dir/floorplan.def
