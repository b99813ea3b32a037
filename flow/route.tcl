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
read_db $layout_dir/cts.odb

set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
# the test pins stay free as in placement, so that shift paths keep their hold
# repair; their paths into reg_clk flops are false here for the same reason
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -from [get_ports {test_mode scan_en}] -to [get_clocks reg_clk]
set_max_transition $max_data_slew [current_design]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# a global route, counting the gcell edges over capacity from its own markers
# alone, since a later route keeps those of the earlier one otherwise
proc route_globally {report} {
  set block [ord::get_db_block]
  set category [$block findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  global_route -allow_congestion -congestion_iterations $::congestion_iterations -congestion_report_file $report
  set category [$block findMarkerCategory "Global route"]
  return [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
}

# global route
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $layout_dir/route_congestion.rpt
puts "global route: [route_globally $congestion_report] gcell edges over capacity"

# timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

set overflow [route_globally $congestion_report]
puts "global route after repair: $overflow gcell edges over capacity"
if {$overflow > 0} {
  error "global route leaves $overflow gcell edges over capacity, see [file tail $congestion_report]"
}

# antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# detailed route
lassign [split $signal_layers -] route_bottom route_top
detailed_route -output_drc $layout_dir/route_drc.rpt -bottom_routing_layer $route_bottom \
  -top_routing_layer $route_top -verbose 1
set antenna_nets [check_antennas -report_file $layout_dir/route_antennas.rpt]

write_db $layout_dir/route.odb

# figures of the stage, on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $layout_dir/route.spef
read_spef $layout_dir/route.spef
set drc_count 0
if {[file exists $layout_dir/route_drc.rpt]} {
  set channel [open $layout_dir/route_drc.rpt]
  set drc_count [regexp -all {violation type} [read $channel]]
  close $channel
}
proc corner_slack {corner delay} {
  set slacks [lmap path_end [find_timing_paths -path_delay $delay -corner $corner] {
    sta::time_sta_ui [$path_end slack]
  }]
  return [expr {$slacks eq {} ? "none" : [format %.3f [tcl::mathfunc::min {*}$slacks]]}]
}

set summary [open $layout_dir/route_summary.txt w]
puts $summary "global route: gcell edges over capacity $overflow"
puts $summary "detailed route: violations $drc_count, nets over the antenna ratio $antenna_nets"
puts $summary [format "setup worst slack %.3f ns, total %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
foreach corner $corners {
  puts $summary "$corner: setup worst slack [corner_slack $corner max] ns, hold worst slack [corner_slack $corner min] ns"
}
close $summary
