source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $thread_count

# the corner's own timing of every port, for check_views.py to hold the
# timing model to
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views_dir $layout_dir/views
set work_dir $layout_dir/views_work

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $view_libs($corner) {
  read_liberty $lib
}
read_db $layout_dir/finish.odb

set ::clock_tree_built 1
read_sdc $work_dir/${top}_${mode}_$corner.sdc
source $rc_script
read_spef $views_dir/${top}_$corner.spef

# worst late and early path from each input and to each output, and the
# constraints as loaded, for the output loads and derates
write_sdc $work_dir/ports_${mode}_$corner.sdc
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set report [open $work_dir/ports_${mode}_$corner.rpt w]
foreach object [concat [all_inputs] [all_outputs]] {
  set port [get_full_name $object]
  if {$port in $clock_ports} {
    continue
  }
  set direction [get_property $object direction]
  foreach delay {max min} {
    if {$direction eq "input"} {
      with_output_to_variable text {report_checks -from $object -path_delay $delay -format full -digits 4}
    } else {
      with_output_to_variable text {report_checks -to $object -path_delay $delay -format full -digits 4}
    }
    puts $report "port $port $direction $delay\n$text"
  }
}
close $report
