set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

# one corner and one mode a session, because a session with several corners
# gives the fast view the slow corner's clock to output, which hides hold
# misses at the top
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views_dir $layout_dir/views
set work_dir $layout_dir/views_work
file mkdir $views_dir $work_dir

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $view_libs($corner) {
  read_liberty $lib
}
read_db $layout_dir/finish.odb

# the mode's constraints without the input drivers, which name the slow
# library and would be counted into every arc of the model
set view_sdc $work_dir/${top}_${mode}_$corner.sdc
set source [open $::env(VIEW_SDC)]
set target [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $target $line
  }
}
close $source
close $target

set ::clock_tree_built 1
read_sdc $view_sdc
source $rc_script

# parasitics, written once a corner by the functional session
set spef $views_dir/${top}_$corner.spef
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
}
read_spef $spef

# timing model
if {$mode eq "func"} {
  set library ${top}_$corner
} else {
  set library ${top}_${mode}_$corner
}
write_timing_model -library_name $library $views_dir/$library.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# views that do not depend on the corner, written at the slow corner
if {$corner eq "slow"} {
  write_sdc $views_dir/${top}_$mode.sdc
}
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  write_verilog -remove_cells $fill_cells $views_dir/$top.v
  file copy -force $::env(VIEW_GDS) $views_dir/$top.gds
}
