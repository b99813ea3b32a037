set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
set_thread_count $thread_count
set layout_def $::env(LAYOUT_DEF)
set out_dir $::env(RECORDS_OUT)
set slew_limit $::env(RECORDS_SLEW_LIMIT)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $::env(RECORDS_LIBS) {
  read_liberty $lib
}
read_def $layout_def
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
source $rc_script
set_dont_use $dont_use

proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $::fill_cells} {
      continue
    }
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  return [list $count $area]
}

# the placement stage's repair with the proposed limit, on the wires that it
# estimates; the layout's own routes are left out of the estimate
estimate_parasitics -placement
lassign [cell_figures] cells_before area_before
set masters_before [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]
set_max_transition $slew_limit [current_design]
repair_design
lassign [cell_figures] cells_after area_after
set resized 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {$index < [llength $masters_before] && [[$inst getMaster] getName] ne [lindex $masters_before $index]} {
    incr resized
  }
  incr index
}

file mkdir $out_dir/slews
set cost [open $out_dir/slews/repair_cost.tsv w]
puts $cost "limit_ns\tcells_before\tcells_added\tcells_resized\tarea_before_um2\tarea_added_um2"
puts $cost [format "%.2f\t%d\t%d\t%d\t%.0f\t%.0f" $slew_limit $cells_before [expr {$cells_after - $cells_before}] \
  $resized $area_before [expr {$area_after - $area_before}]]
close $cost
puts "wrote $out_dir/slews/repair_cost.tsv"
