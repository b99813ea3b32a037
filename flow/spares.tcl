set spare_sites {}
set spare_gap_count 0

proc cell_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc in_keepout {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

proc macro_keepouts {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list \
        [expr {[$box xMin] / double($dbu) - $::macro_halo_x}] [expr {[$box yMin] / double($dbu) - $::macro_halo_y}] \
        [expr {[$box xMax] / double($dbu) + $::macro_halo_x}] [expr {[$box yMax] / double($dbu) + $::macro_halo_y}]]
    }
  }
  return $boxes
}

proc centroid {pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [cell_centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "no cell matches $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# cluster sites from the first placement: a regular grid over the logic, the
# north port band, the mouth and inside of every macro channel, the stabilizer
# loop, the register file, and more where a cell is still too far from one
proc spare_sites {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set core_x1 [expr {[$core xMin] / double($dbu)}]
  set core_y1 [expr {[$core yMin] / double($dbu)}]
  set core_x2 [expr {[$core xMax] / double($dbu)}]
  set core_y2 [expr {[$core yMax] / double($dbu)}]

  set macro_boxes [macro_keepouts]

  set sites {}
  set columns [expr {int(ceil(($core_x2 - $core_x1) / $::spare_pitch))}]
  set rows [expr {int(ceil(($core_y2 - $core_y1) / $::spare_pitch))}]
  set step_x [expr {($core_x2 - $core_x1) / $columns}]
  set step_y [expr {($core_y2 - $core_y1) / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$core_x1 + ($column + 0.5) * $step_x}]
      set y [expr {$core_y1 + ($row + 0.5) * $step_y}]
      if {[in_keepout $x $y $macro_boxes]} {
        continue
      }
      # routes crowd past the macro edges, so a cluster keeps clear of them
      foreach box $macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$y >= $y1 - $::spare_macro_clearance && $y <= $y2 + $::spare_macro_clearance} {
          if {$x < $x1 && $x > $x1 - $::spare_macro_clearance} {
            set x [expr {$x1 - $::spare_macro_clearance}]
          } elseif {$x > $x2 && $x < $x2 + $::spare_macro_clearance} {
            set x [expr {$x2 + $::spare_macro_clearance}]
          }
        }
      }
      lappend sites [format "grid_r%02d_c%02d" $row $column] $x $y
    }
  }

  set band_y [expr {$core_y2 - $::spare_band_depth}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x1 + ($column + 0.5) * $step_x}]
    if {![in_keepout $x $band_y $macro_boxes]} {
      lappend sites [format "north_%02d" $column] $x $band_y
    }
  }

  # channels hold address fan-out and capture flops as deep as the macro, so
  # two clusters stand inside each channel besides the one at its mouth
  set mouths {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      set x1 [expr {[$box xMin] / double($dbu)}]
      set x2 [expr {[$box xMax] / double($dbu)}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$x1 - $core_x1 < $core_x2 - $x2} {
        lappend mouths [list west $y $x2 -1]
      } else {
        lappend mouths [list east $y $x1 1]
      }
    }
  }
  foreach side {west east} {
    set index 0
    foreach mouth [lsort -real -index 1 [lsearch -all -inline -index 0 $mouths $side]] {
      lassign $mouth side y edge outward
      lappend sites [format "mouth_%s_%d" $side $index] [expr {$edge - $outward * $::spare_mouth_offset}] $y
      set inner [expr {$edge + $outward * $::macro_halo_x}]
      for {set depth 1} {$depth <= 2} {incr depth} {
        lappend sites [format "channel_%s_%d_%d" $side $index $depth] \
          [expr {$inner + $outward * $depth * $::mouth_depth / 3}] $y
      }
      incr index
    }
  }

  lappend sites loop {*}[centroid $::loop_registers]
  lappend sites registers {*}[centroid u_registers.*]

  return [concat $sites [spare_gaps $sites]]
}

# gaps: another cluster at the farthest cell until every cell lies within the
# target, which stays short of the reach because legalization moves clusters
proc spare_gaps {sites} {
  set macro_boxes [macro_keepouts]
  # a cell in a macro's keep-out counts as standing at the keep-out's nearer
  # edge, where a cluster can go, and tie cells count as in the reach check
  set centres {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]] ||
        [string match $::spare_tie_cell $master] || [string match sg13g2_tiehi $master]} {
      continue
    }
    lassign [cell_centre $inst] x y
    foreach box $macro_boxes {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set y [expr {$y - $y1 < $y2 - $y ? $y1 - $::spare_band_depth : $y2 + $::spare_band_depth}]
      }
    }
    lappend centres $x $y
  }
  set nearest [lrepeat [expr {[llength $centres] / 2}] 1e9]
  set gaps {}
  # clusters already in the layout count where legalization put them, which is
  # not always their site
  set added {}
  foreach {name x y} $sites {
    if {[catch {centroid spare_${name}_*} centre]} {
      set centre [list $x $y]
    }
    lappend added $name {*}$centre
  }
  while 1 {
    foreach {name px py} $added {
      set index 0
      foreach {cx cy} $centres {
        set distance [expr {hypot($cx - $px, $cy - $py)}]
        if {$distance < [lindex $nearest $index]} {
          lset nearest $index $distance
        }
        incr index
      }
    }
    set farthest 0.0
    set index 0
    foreach distance $nearest {
      if {$distance > $farthest} {
        set farthest $distance
        set farthest_index $index
      }
      incr index
    }
    if {$farthest <= $::spare_gap_target} {
      return $gaps
    }
    set added [list [format "gap_%02d" $::spare_gap_count] \
      {*}[lrange $centres [expr {2 * $farthest_index}] [expr {2 * $farthest_index + 1}]]]
    lappend gaps {*}$added
    incr ::spare_gap_count
  }
}

# one cluster a site, the kinds in a compact block of rows, inputs tied low in
# groups no larger than the tie cell's fanout limit
proc spare_insert {sites status} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set site_width [expr {round($::site_width * $dbu)}]
  set row_height [expr {round($::row_height * $dbu)}]

  foreach row [$block getRows] {
    set row_orient([[$row getBBox] yMin]) [$row getOrient]
  }
  set tie_master [$db findMaster $::spare_tie_cell]
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set tie_pin [$mterm getName]
    }
  }

  lappend ::spare_sites {*}$sites
  set spares {}
  set ties {}
  foreach {cluster x y} $sites {
    set origin_x [expr {round(($x - $::spare_cluster_width / 2) / $::site_width) * $site_width}]
    set cursor_x $origin_x
    set cursor_y [expr {round($y / $::row_height) * $row_height}]
    set inputs {}
    set cluster_insts {}
    foreach {master_name count} $::spare_kinds {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name"
      }
      set kind [string map {sg13g2_ ""} $master_name]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
        lappend spares $inst
        lappend cluster_insts $inst
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            lappend inputs [$inst findITerm [$mterm getName]]
          }
        }
      }
    }
    set group 0
    for {set first 0} {$first < [llength $inputs]} {incr first $::spare_tie_fanout} {
      set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie_$group]
      lappend ties $tie
      lappend cluster_insts $tie
      set net [odb::dbNet_create $block spare_${cluster}_low_$group]
      [$tie findITerm $tie_pin] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      incr group
    }

    foreach inst $cluster_insts {
      if {![info exists row_orient($cursor_y)]} {
        error "spare cluster $cluster falls on no row at y [expr {$cursor_y / double($dbu)}]"
      }
      $inst setOrient $row_orient($cursor_y)
      $inst setLocation $cursor_x $cursor_y
      $inst setPlacementStatus $status
      set cursor_x [expr {$cursor_x + [[$inst getMaster] getWidth]}]
      if {$cursor_x - $origin_x > $::spare_cluster_width * $dbu} {
        set cursor_x $origin_x
        set cursor_y [expr {$cursor_y + $row_height}]
      }
    }
  }

  # dont_touch only once connected, since a fixed instance takes no new pin;
  # the flops stay free because the clock tree builder stops on one
  foreach inst [concat $spares $ties] {
    if {[[$inst getMaster] getName] ni $::scan_masters} {
      $inst setDoNotTouch 1
    }
  }
  foreach tie $ties {
    [[$tie findITerm $tie_pin] getNet] setDoNotTouch 1
  }
  global_connect
}

# after the second placement the clusters are legalized with the rest
proc spare_release {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}

# share of the cell area, and the distance from every cell to the nearest
# cluster as legalized, since every cluster holds every kind
proc spare_report {summary_file sites_file} {
  set block [ord::get_db_block]
  set spare_area 0.0
  set spare_count 0
  set tie_count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} {
      set spare_area [expr {$spare_area + [cell_area $inst]}]
      if {[string match spare_*_tie_* $name]} {
        incr tie_count
      } else {
        incr spare_count
      }
    }
  }

  set points {}
  set sites [open $sites_file w]
  foreach {cluster x y} $::spare_sites {
    lassign [centroid spare_${cluster}_*] px py
    lappend points $px $py
    puts $sites [format "%-18s %9.2f %9.2f" $cluster $px $py]
  }
  close $sites

  set cell_area 0.0
  set farthest 0.0
  set farthest_cell ""
  # tie cells are left out of the reach, since no change ever needs a spare
  # beside one, and the last placement pass moves those of the macros' pins to
  # the pins, out of the clusters' reach
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [cell_area $inst]}]
    if {[string match $::spare_tie_cell [[$inst getMaster] getName]] ||
        [string match sg13g2_tiehi [[$inst getMaster] getName]]} {
      continue
    }
    lassign [cell_centre $inst] cx cy
    set nearest 1e9
    foreach {px py} $points {
      set distance [expr {hypot($cx - $px, $cy - $py)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_cell [$inst getName]
    }
  }

  set summary [open $summary_file w]
  puts $summary [format "spare clusters %d, spare cells %d, tie cells %d, area %.0f um2" \
    [expr {[llength $::spare_sites] / 3}] $spare_count $tie_count $spare_area]
  puts $summary [format "spare area %.2f%% of the function's cell area of %.0f um2" \
    [expr {100.0 * $spare_area / $cell_area}] $cell_area]
  puts $summary [format "farthest cell from a cluster %.1f um (%s), limit %.1f um" $farthest $farthest_cell $::spare_reach]
  close $summary
  if {$farthest > $::spare_reach} {
    error [format "cell %s is %.1f um from the nearest spare cluster" $farthest_cell $farthest]
  }
}
