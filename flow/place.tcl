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
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# first placement gives the scan order
global_placement -density $place_density -random_seed $place_seed
source $flow_dir/scan.tcl
scan_stitch

# timing-driven placement with the chains in
global_placement -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
improve_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

write_db $layout_dir/place.odb
write_def $layout_dir/placed.def
write_verilog $layout_dir/placed.v

# timing at the slow corner, with the sram, stabilizer loop and port paths by name
set report $layout_dir/place_timing.rpt
set block [ord::get_db_block]
set macros {}
set loop {}
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros [$inst getName]
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match u_stabilizer* [$inst getName]] && [$master getName] in $scan_masters} {
      lappend loop [$inst getName]
    }
  }
}
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} >> $report
report_checks -path_delay max -corner slow -from [get_cells $macros] -group_path_count 3 >> $report
report_checks -path_delay max -corner slow -to [get_cells $macros] -group_path_count 3 >> $report
if {$loop ne {}} {
  report_checks -path_delay max -corner slow -from [get_cells $loop] -to [get_cells $loop] >> $report
}
foreach interface {raw mv map_in map_out rgb reg} {
  set inputs [get_ports -quiet "${interface}_*" -filter "direction == input"]
  set outputs [get_ports -quiet "${interface}_*" -filter "direction == output"]
  if {$inputs ne ""} {
    report_checks -path_delay max -corner slow -from $inputs >> $report
  }
  if {$outputs ne ""} {
    report_checks -path_delay max -corner slow -to $outputs >> $report
  }
}
set setup_slack [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
set hold_slack [sta::worst_slack -min]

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

set summary [open $layout_dir/place_summary.txt w]
puts $summary [format "utilization %.1f%% of the core less the macros" \
  [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]
puts $summary [format "setup worst slack %.3f ns, total %.3f ns" $setup_slack $setup_total]
puts $summary [format "hold worst slack %.3f ns, ideal clocks" $hold_slack]
puts $summary "gcell edges over the adjusted capacity $congested"
close $summary
