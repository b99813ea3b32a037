source [file join [file dirname [info script]] records_session.tcl]

set run_dir $out_dir/timing/$mode/$corner
file mkdir $run_dir
set fields {slew cap fanout}
set worst_max [sta::worst_slack -max]
set worst_min [sta::worst_slack -min]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields $fields -digits 4 \
  > $run_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields $fields -digits 4 \
  > $run_dir/hold.rpt

# worst path of each port group, as the placement stage groups them; the
# clock and reset pins carry no budget and are left out
if {$mode eq "func"} {
  set unbudgeted [get_ports {reg_clk reg_rst_n}]
  set groups $run_dir/groups.rpt
  file delete $groups
  foreach interface {raw mv map_in map_out rgb reg} {
    foreach {direction option} {input -from output -to} {
      set ports {}
      foreach port [get_ports -quiet "${interface}_*" -filter "direction == $direction"] {
        if {$port ni $unbudgeted} {
          lappend ports $port
        }
      }
      if {$ports eq {}} {
        continue
      }
      foreach {side word} {max setup min hold} {
        set heading [open $groups a]
        puts $heading "Port group: ${interface}_* $direction $word"
        close $heading
        report_checks -path_delay $side $option $ports -format full_clock_expanded -fields $fields -digits 4 \
          >> $groups
      }
    }
  }
}

# a register's array: its name without the last index and the cell suffix
proc register_stem {name} {
  regsub {\[[0-9]+\][^\[]*$} $name "" stem
  return $stem
}

# the worst setup path's nets as placed, with the box of each net's pins,
# and where the launch and capture register arrays sit
if {$mode eq "func" && $corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set launch_order [lreverse [[$worst path] pins]]
  set endpoint [get_full_name [$worst pin]]
  set before [sta::time_sta_ui [$worst slack]]
  set last_clock 0
  for {set index 0} {$index < [llength $launch_order]} {incr index} {
    if {[sta::is_clock [lindex $launch_order $index]]} {
      set last_clock $index
    }
  }
  set nets [open $run_dir/path_nets.tsv w]
  puts $nets "driver\tmaster\tfanout\tspan_x_um\tspan_y_um\tdriver_x_um\tdriver_y_um"
  foreach pin [lrange $launch_order [expr {$last_clock + 1}] end] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set box [$net getTermBBox]
    set cell [$iterm getInst]
    lassign [$cell getLocation] x y
    puts $nets [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" [get_full_name $pin] [[$cell getMaster] getName] \
      [expr {[$net getITermCount] - 1}] [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  close $nets

  # the launch registers' array, and every array like the capture register's
  # (u_gradient.g_direction[2].term takes in each direction's terms)
  set start_stem [register_stem [get_full_name [get_cells -of_objects [lindex $launch_order $last_clock]]]]
  set end_stem [register_stem [get_full_name [get_cells -of_objects [lindex $launch_order end]]]]
  set end_family [regsub -all {\[[0-9]+\]} $end_stem {[*]}]
  set places {}
  foreach inst [$block getInsts] {
    set stem [register_stem [string map {\\ ""} [$inst getName]]]
    if {$stem ne $start_stem && [regsub -all {\[[0-9]+\]} $stem {[*]}] ne $end_family} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend places $stem [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set spread [open $run_dir/spread.tsv w]
  puts $spread "cells\tcount\tx_min_um\tx_max_um\ty_min_um\ty_max_um"
  foreach stem [lsort -dictionary [dict keys $places]] {
    set xs [lmap point [dict get $places $stem] {lindex $point 0}]
    set ys [lmap point [dict get $places $stem] {lindex $point 1}]
    puts $spread [format "%s\t%d\t%.0f\t%.0f\t%.0f\t%.0f" $stem [llength $xs] [tcl::mathfunc::min {*}$xs] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  }
  close $spread

}


# data slews above each candidate limit, on every pin as set_max_transition
# would judge them; the session ends with the limit still set
if {$mode eq "func" && $corner eq "slow"} {
  set census [open $run_dir/slews.tsv w]
  puts $census "limit_ns\tpins\tnets\tdriver_masters"
  foreach limit {0.3 0.4 0.5 0.6 0.75 1.0 1.5} {
    set_max_transition $limit [current_design]
    with_output_to_variable text {report_check_types -max_slew -violators -max_count 10000000 -no_line_splits -digits 4}
    set pins 0
    set nets {}
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name]} {
        continue
      }
      incr pins
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects $pin]
      }
      if {$net ne ""} {
        dict set nets [get_full_name $net] 1
      }
    }
    set masters {}
    foreach name [dict keys $nets] {
      foreach driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"] {
        dict incr masters [get_property [get_cells -of_objects $driver] ref_name]
      }
    }
    set ranked [lrange [lsort -stride 2 -index 1 -integer -decreasing $masters] 0 11]
    puts $census "$limit\t$pins\t[dict size $nets]\t$ranked"
  }
  close $census
}
if {$mode eq "func" && $corner eq "slow"} {
  # the worst path again with each of its cells above the limit one strength
  # up, on the same parasitics; this edits the session's design, so it comes
  # after every other report of the session, and path objects found before
  # are not used again, since a new search frees them
  set slew_limit $::env(RECORDS_SLEW_LIMIT)
  set whatif [open $run_dir/whatif.tsv w]
  puts $whatif "cell\tfrom\tto\tslew_ns"
  foreach pin [lrange $launch_order [expr {$last_clock + 1}] end] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slew [get_property $pin slew_max]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$slew <= $slew_limit || ![regexp {^(.*)_([0-9]+)$} $master -> base strength]} {
      continue
    }
    set bigger [get_lib_cells -quiet */${base}_[expr {$strength * 2}]]
    if {$bigger eq ""} {
      continue
    }
    replace_cell $cell [get_name $bigger]
    puts $whatif [format "%s\t%s\t%s\t%.4f" [get_full_name $cell] $master [get_name $bigger] $slew]
  }
  set after [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0]
  puts $whatif [format "slack\t%.6f\t%.6f\t%s" $before [sta::time_sta_ui [$after slack]] $endpoint]
  close $whatif
}
# the worst slacks come from before the edit above, and the summary goes last
# so that make takes a session as done only once all of it ran
set summary [open $run_dir/summary.tsv w]
puts $summary "layout\t$layout_def"
puts $summary "layout_sha256\t$layout_sha"
puts $summary "spef\t$spef"
puts $summary "unannotated\t$unannotated"
puts $summary [format "worst\tmax\t%.6f" $worst_max]
puts $summary [format "worst\tmin\t%.6f" $worst_min]
close $summary
puts "wrote $run_dir"
