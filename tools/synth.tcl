# run as: gatesyn tools/synth.tcl, with the SYNTH_ variables of tools.mk in the environment

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

# libraries, macros' views last
read_liberty -dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp} {*}$env(SYNTH_LIBS)
read_lef {*}$env(SYNTH_LEFS)
set_thread_count $env(SYNTH_THREADS)

# sources
set parameters {}
foreach assignment $env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters {*}$env(SYNTH_FILES)

# registers stay as written, under their own names and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# buffer trees are left for placement to rebuild
set_layout_estimate -figures {hand_over 0.1}

foreach sdc $env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

# the clock gates instantiated in the rtl stay, enabled or not
set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
puts "clock gates held: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages
write_netlist $out/$top.v
write_hints $out/hints

# reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/limits.txt

set counts {cells 0 logic_cells 0 buffers 0 ties 0 macros 0 registers 0}
set area 0.0
foreach cell [get_cells *] {
  dict incr counts cells
  set area [expr {$area + [get_property $cell area]}]
  set name [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
  } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
    dict incr counts buffers
  } elseif {[string match sg13g2_tie* $name]} {
    dict incr counts ties
  } else {
    dict incr counts logic_cells
  }
  if {[string match sg13g2_*df* $name]} {
    dict incr counts registers
  }
}
set report [open $out/counts.txt w]
dict for {name value} $counts {
  puts $report "$name $value"
}
puts $report [format "area_um2 %.1f" $area]
set slack [worst_slack -max]
puts $report [expr {$slack < 1e29 ? [format "worst_slack_ns %.3f" $slack] : "worst_slack_ns none"}]
close $report
