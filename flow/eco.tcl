set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set eco_dir $layout_dir/eco
file mkdir $eco_dir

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
read_db $layout_dir/route.odb

set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
# the test pins stay free as in the earlier stages, so that shift paths are
# repaired too; their paths into reg_clk flops are false for the same reason
unset_case_analysis [get_ports {test_mode scan_en}]
set_false_path -from [get_ports {test_mode scan_en}] -to [get_clocks reg_clk]
set_max_transition $max_data_slew [current_design]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# the sign-off run's parasitics where given, so that the repair sees the
# slacks that sign-off reported, else those that the routing stage extracted;
# an extraction here would drop the router's patches from the database
proc read_parasitics {} {
  global corners layout_dir
  if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    foreach corner $corners {
      set files [glob -nocomplain $::env(ECO_SPEF_DIR)/*$corner*.spef]
      if {[llength $files] != 1} {
        error "expected one spef for $corner in $::env(ECO_SPEF_DIR), found [llength $files]"
      }
      read_spef -corner $corner [lindex $files 0]
    }
    return "sign-off spef"
  }
  read_spef $layout_dir/route.spef
  return "routing stage's extraction"
}

proc corner_slack {corner delay} {
  set slacks [lmap path_end [find_timing_paths -path_delay $delay -corner $corner] {
    sta::time_sta_ui [$path_end slack]
  }]
  return [expr {$slacks eq {} ? 0.0 : [tcl::mathfunc::min {*}$slacks]}]
}

proc slack_line {} {
  set line ""
  foreach corner $::corners {
    append line [format "%s setup %.3f hold %.3f ns, " $corner \
      [corner_slack $corner max] [corner_slack $corner min]]
  }
  return [string trimright $line ", "]
}

set summary [open $eco_dir/eco_summary.txt w]
puts $summary "parasitics: [read_parasitics]"
set before [slack_line]
puts $summary "before: $before"

proc masters {} {
  lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}
}

# sign-off reads the slow corner with the extraction's capacitance times 1.12,
# which the flow's own extraction leaves out, so the limits are repaired with
# that margin
set setup_missed [expr {[sta::worst_slack -max] < $eco_setup_margin}]
set hold_missed [expr {[sta::worst_slack -min] < $eco_hold_margin}]
set before_masters [masters]
global_route -start_incremental
repair_design -cap_margin $eco_cap_margin
if {$setup_missed} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {$hold_missed} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
detailed_placement
global_route -end_incremental
set changed [expr {[masters] ne $before_masters}]
if {$changed} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  file delete $eco_dir/eco_drc.rpt
  detailed_route -output_drc $eco_dir/eco_drc.rpt -verbose 1
  global_connect
  check_placement -verbose
}
puts $summary "changed: [expr {$changed ? "yes" : "no, nothing missed the margins"}]"

write_db $layout_dir/eco.odb
set antenna_nets [check_antennas -report_file $eco_dir/eco_antennas.rpt]

# after the edits the given spef no longer fits, so the result is judged on the
# flow's own extraction
if {$changed} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $eco_dir/eco.spef
  read_spef $eco_dir/eco.spef
  puts $summary "after, own extraction: [slack_line]"
}
set drc_count 0
if {[file exists $eco_dir/eco_drc.rpt]} {
  set channel [open $eco_dir/eco_drc.rpt]
  set drc_count [regexp -all {violation type} [read $channel]]
  close $channel
}
puts $summary "router violations $drc_count, nets over the antenna ratio $antenna_nets"
close $summary
