set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
set_thread_count $thread_count
set timing_dir $::env(FILL_TIMING_DIR)
file mkdir $timing_dir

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
read_db $layout_dir/finish.odb
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
source $rc_script

proc extract {name} {
  global rcx_rules timing_dir
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $timing_dir/$name.spef
  read_spef $timing_dir/$name.spef
}

proc worst_path {corner delay} {
  set path_ends [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
  if {$path_ends eq {}} {
    error "no $delay path at $corner"
  }
  return [lindex $path_ends 0]
}

proc path_nets {path_end} {
  set nets {}
  foreach pin [[$path_end path] pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [get_full_name $net] ni $nets} {
      lappend nets [get_full_name $net]
    }
  }
  return $nets
}

proc wire_capacitance {net corner} {
  with_output_to_variable text {report_net -scene $corner -digits 5 $net}
  if {![regexp {Wire capacitance:\s+([0-9.eE+-]+)} $text -> wire]} {
    error "no wire capacitance for $net: $text"
  }
  return $wire
}

# without fill
extract unfilled
set setup_end [worst_path slow max]
set hold_end [worst_path fast min]
set setup_before [sta::time_sta_ui [$setup_end slack]]
set hold_before [sta::time_sta_ui [$hold_end slack]]
set setup_nets [path_nets $setup_end]
set hold_nets [path_nets $hold_end]
foreach net $setup_nets {
  set before(slow,$net) [wire_capacitance $net slow]
}
foreach net $hold_nets {
  set before(fast,$net) [wire_capacitance $net fast]
}
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {capacitance slew net} \
  -digits 4 > $timing_dir/setup_unfilled.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {capacitance slew net} \
  -digits 4 > $timing_dir/hold_unfilled.rpt

# fill as grounded metal: special wires of the ground net, which the
# extraction counts as coupling to ground
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ground [$block findNet VSS]
if {$ground eq "NULL"} {
  error "no VSS net"
}
set swire [odb::dbSWire_create $ground ROUTED]
set boxes [open $::env(FILL_BOXES)]
gets $boxes header
set scale [expr {[$block getDefUnits] * [lindex $header 1]}]
if {abs($scale - round($scale)) > 1e-6} {
  error "fill boxes in units of [lindex $header 1] um do not fit the database's grid"
}
set scale [expr {round($scale)}]
set added 0
while {[gets $boxes line] >= 0} {
  lassign $line name x1 y1 x2 y2
  if {![info exists layers($name)]} {
    set layers($name) [$tech findLayer $name]
    set counts($name) 0
  }
  odb::dbSBox_create $swire $layers($name) [expr {$x1 * $scale}] [expr {$y1 * $scale}] \
    [expr {$x2 * $scale}] [expr {$y2 * $scale}] FILLWIRE
  incr counts($name)
  incr added
}
close $boxes
if {$added == 0} {
  error "no fill boxes in $::env(FILL_BOXES)"
}

# with fill
extract filled
set setup_after [sta::time_sta_ui [[worst_path slow max] slack]]
set hold_after [sta::time_sta_ui [[worst_path fast min] slack]]
set setup_same [sta::time_sta_ui [[lindex [find_timing_paths -to [$setup_end pin] -path_delay max \
  -corner slow -sort_by_slack] 0] slack]]
set hold_same [sta::time_sta_ui [[lindex [find_timing_paths -to [$hold_end pin] -path_delay min \
  -corner fast -sort_by_slack] 0] slack]]
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {capacitance slew net} \
  -digits 4 > $timing_dir/setup_filled.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -fields {capacitance slew net} \
  -digits 4 > $timing_dir/hold_filled.rpt

set report [open $timing_dir/fill_timing.rpt w]
puts $report "fill shapes as ground metal: [join [lmap name [lsort [array names counts]] {format "%s %d" $name $counts($name)}] {, }]"
puts $report ""
puts $report [format "%-34s %9s %9s %9s" check unfilled filled change]
puts $report [format "%-34s %9.3f %9.3f %+9.3f" "worst setup slack, slow (ns)" $setup_before $setup_after \
  [expr {$setup_after - $setup_before}]]
puts $report [format "%-34s %9.3f %9.3f %+9.3f" "same endpoint setup, slow (ns)" $setup_before $setup_same \
  [expr {$setup_same - $setup_before}]]
puts $report [format "%-34s %9.3f %9.3f %+9.3f" "worst hold slack, fast (ns)" $hold_before $hold_after \
  [expr {$hold_after - $hold_before}]]
puts $report [format "%-34s %9.3f %9.3f %+9.3f" "same endpoint hold, fast (ns)" $hold_before $hold_same \
  [expr {$hold_same - $hold_before}]]
foreach {corner kind end nets} [list slow setup $setup_end $setup_nets fast hold $hold_end $hold_nets] {
  puts $report ""
  puts $report "nets of the worst $kind path before fill, to [get_full_name [$end pin]], wire capacitance at $corner (pF)"
  set total_before 0.0
  set total_after 0.0
  foreach net $nets {
    set after [wire_capacitance $net $corner]
    set total_before [expr {$total_before + $before($corner,$net)}]
    set total_after [expr {$total_after + $after}]
    puts $report [format "  %-60s %9.5f %9.5f %+6.1f%%" $net $before($corner,$net) $after \
      [expr {100.0 * ($after - $before($corner,$net)) / $before($corner,$net)}]]
  }
  puts $report [format "  %-60s %9.5f %9.5f %+6.1f%%" total $total_before $total_after \
    [expr {100.0 * ($total_after - $total_before) / $total_before}]]
}
close $report
puts [exec cat $timing_dir/fill_timing.rpt]
