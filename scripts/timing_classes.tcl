source flow/settings.tcl
set_thread_count $thread_count
set database $::env(CLASS_DB)
set mode $::env(CLASS_MODE)
set out $::env(CLASS_OUT)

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
read_db $layout_dir/$database

# clocks propagate once a tree stands, and the test pins are held as sign-off
# holds them in each mode
set block [ord::get_db_block]
set ::clock_tree_built 0
foreach inst [$block getInsts] {
  if {[string match sram_clock_root* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}
read_sdc flow/constraints/aloe_dms_$mode.sdc
source $rc_script
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $layout_dir/$::env(CLASS_SPEF)
  set parasitics "extracted parasitics ($::env(CLASS_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

# units by the first level of the instance name
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return top
}

proc kind_of {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters} {
    return macro
  }
  return register
}

# worst slack, endpoints under zero and the count of each class
set rows {}
proc add {class slack} {
  global worst failing total
  if {![info exists total($class)]} {
    set total($class) 0
    set failing($class) 0
    set worst($class) $slack
  }
  incr total($class)
  if {$slack < 0} {
    incr failing($class)
  }
  if {$slack < $worst($class)} {
    set worst($class) $slack
  }
}

proc classify {delay corner slack_max} {
  global worst failing total loop_cells
  array unset worst
  array unset failing
  array unset total
  set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max $slack_max]
  foreach path_end $ends {
    set slack [sta::time_sta_ui [$path_end slack]]
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set start_kind [kind_of $start_pin]
    set end_kind [kind_of $end_pin]
    if {$start_kind eq "macro"} {
      add "sram reads" $slack
    } elseif {$end_kind eq "macro"} {
      add "sram inputs" $slack
    } elseif {$start_kind eq "port"} {
      set port [get_full_name $start_pin]
      if {$port in {rgb_ready map_out_ready}} {
        add "input $port" $slack
      } else {
        regexp {^([a-z]+(_in|_out)?)} $port -> group
        add "inputs $group" $slack
      }
    } elseif {$end_kind eq "port"} {
      regexp {^([a-z]+(_in|_out)?)} [get_full_name $end_pin] -> group
      add "outputs $group" $slack
    } else {
      set start_clock [get_name [get_property $path_end startpoint_clock]]
      set end_clock [get_name [get_property $path_end endpoint_clock]]
      if {$start_clock ne $end_clock} {
        add "crossings" $slack
      } elseif {[get_full_name [get_cells -of_objects $start_pin]] in $loop_cells &&
                [get_full_name [get_cells -of_objects $end_pin]] in $loop_cells} {
        add "stabilizer loop" $slack
      } else {
        add "stage [unit_of $end_pin]" $slack
      }
    }
  }
  set lines {}
  foreach class [lsort [array names total]] {
    lappend lines [format "%-28s %8.3f %6d %7d" $class $worst($class) $failing($class) $total($class)]
  }
  return $lines
}

set loop_cells [lmap cell [get_cells $loop_registers] {get_full_name $cell}]
set report [open $out w]
puts $report "# $database, mode $mode, [expr {$::clock_tree_built ? "propagated" : "ideal"}] clocks, $parasitics"
puts $report "# class, worst slack (ns), endpoints under 0, endpoints listed (slack under the bound)"
foreach {delay corner bound} {max slow 50.0 min fast 1.0 min slow 1.0} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  puts $report "\n$check at $corner, endpoints under $bound ns"
  puts $report [format "%-28s %8s %6s %7s" all [format %.3f [sta::worst_slack -$delay]] "" ""]
  foreach line [classify $delay $corner $bound] {
    puts $report $line
  }
}

# the sram clock's lead over the registers at each corner
if {$::clock_tree_built} {
  set macro_pins [get_pins -quiet */u_macro/$sram_clock_pin]
  if {![llength $macro_pins]} {
    set macro_pins [get_pins -hierarchical */$sram_clock_pin]
  }
  foreach corner $corners {
    set registers [mean_clock_arrival $sram_clock $corner]
    set arrivals {}
    foreach pin $macro_pins {
      with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
      if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
      }
      lappend arrivals [expr {($early + $late) / 2}]
    }
    puts $report [format "\n%s: registers at %.3f ns mean, %d macros %.3f to %.3f ns, lead %.3f to %.3f ns" \
      $corner $registers [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [expr {$registers - [tcl::mathfunc::max {*}$arrivals]}] [expr {$registers - [tcl::mathfunc::min {*}$arrivals]}]]
  }
}
close $report
puts "wrote $out"
