source [file join [file dirname [info script]] records_session.tcl]

# the limit that every repair of the flow keeps
set channel [open [file join [file dirname [info script]] .. flow settings.tcl]]
set settings [read $channel]
close $channel
if {![regexp {\nset max_data_slew ([0-9.]+)} $settings -> max_data_slew]} {
  error "the flow settings give no max_data_slew"
}

set run_dir $out_dir/transitions/$::env(TRANSITION_TIMER)_$corner
file mkdir $run_dir
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# sign-off's parasitics carry no digest, so its report must name this layout
if {![file exists $spef_dir/layout.sha256]} {
  set report_file [file join [file dirname $spef_dir] report.json]
  if {![file exists $report_file]} {
    error "no digest for the parasitics in $spef_dir: neither layout.sha256 nor $report_file"
  }
  set channel [open $report_file]
  set report [read $channel]
  close $channel
  if {![regexp {"[^"]*_final\.def": "([0-9a-f]{64})"} $report -> signed_sha]} {
    error "$report_file names no final DEF"
  }
  if {$signed_sha ne $layout_sha} {
    error "the sign-off run in [file dirname $spef_dir] is of layout [string range $signed_sha 0 11], not of $layout_def"
  }
}

set buffer_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_clkbuf* sg13g2_clkinv*}
proc is_buffer {master} {
  foreach pattern $::buffer_masters {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the net's source through buffers and inverters, and how many stages up
proc net_root {net} {
  set depth 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      return [list "port [join $ports ,]" $depth]
    }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]]} {
      return [list "[pin_name $driver] [[$inst getMaster] getName]" $depth]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return [list "[pin_name $driver] [[$inst getMaster] getName]" $depth]
    }
    set net $input
    incr depth
  }
}

# routed length by layer, in um
proc layer_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set layer ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set previous [lrange [$decoder getPoint] 0 1]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {}} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $previous 0]) + \
          abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return [dict map {layer length} $lengths {expr {$length / double($::dbu)}}]
}

# the value the timer holds the net at (0 or 1), or X where it switches
proc net_value {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    set pin [get_ports [[lindex [$net getBTerms] 0] getName]]
  } else {
    set pin [get_pins [pin_name $driver]]
  }
  return [sta::pin_sim_logic_value $pin]
}

proc load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      dict incr loads [[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict incr loads port
    }
  }
  return $loads
}

# the classes, first match taking the net
proc net_class {net value root} {
  set loads [load_pins $net]
  set driver [driver_of $net]
  if {$value ne "X" && [regexp {_tie(hi|lo)$} [lindex $root 1]]} {
    return tie
  }
  if {[regexp {^port (scan_en|test_mode)} $root] || [dict exists $loads SCE] || [dict exists $loads SCD]} {
    return scan
  }
  if {$driver ne "" && [sta::is_clock [get_pins [pin_name $driver]]]} {
    return clock
  }
  if {[regexp {^port .*rst_n} $root] || [dict exists $loads RESET_B] || [dict exists $loads SET_B]} {
    return reset
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return sram
    }
  }
  foreach iterm [$net getITerms] {
    if {[string match spare_* [[$iterm getInst] getName]]} {
      return spare
    }
  }
  if {[string match port* $root] || [dict exists $loads port]} {
    return port
  }
  return data
}

# nets of the pins above a limit, with the worst slew of each
proc nets_over {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators -max_count 10000000 -no_line_splits -digits 4}
  set nets {}
  set pins 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} {
      continue
    }
    incr pins
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net eq ""} {
      continue
    }
    set net [[sta::sta_to_db_net $net] getName]
    dict update nets $net entry {
      if {![info exists entry]} {
        set entry [list 0 0.0]
      }
      lassign $entry count worst
      set entry [list [incr count] [expr {max($worst, $slew)}]]
    }
  }
  return [list $pins $nets]
}

# census by limit and class
set classes {tie scan clock reset sram spare port data}
set net_classes {}
set census [open $run_dir/census.tsv w]
puts $census "limit_ns\tpins\tnets\t[join $classes \t]"
foreach limit {1.5 1.0 0.75 0.6 0.5 0.4 0.3} {
  lassign [nets_over $limit] pins nets
  set counts {}
  foreach class $classes {
    dict set counts $class 0
  }
  dict for {name entry} $nets {
    if {![dict exists $net_classes $name]} {
      set net [$block findNet $name]
      set value [net_value $net]
      dict set net_classes $name [list [net_class $net $value [lindex [net_root $net] 0]] $value]
    }
    dict incr counts [lindex [dict get $net_classes $name] 0]
  }
  puts $census "$limit\t$pins\t[dict size $nets]\t[join [dict values $counts] \t]"
  if {$limit == 0.3} {
    set widest $nets
  }
}
close $census

# worst slew of each class over the nets above 0.3 ns
set worst_by_class {}
dict for {name entry} $widest {
  set class [lindex [dict get $net_classes $name] 0]
  if {![dict exists $worst_by_class $class] || [lindex $entry 1] > [dict get $worst_by_class $class]} {
    dict set worst_by_class $class [lindex $entry 1]
  }
}
set worst [open $run_dir/class_worst.tsv w]
puts $worst "class\tworst_slew_ns\tnets_over_0.3"
foreach class $classes {
  set count [llength [lsearch -all -index 0 [dict values $net_classes] $class]]
  puts $worst "$class\t[expr {[dict exists $worst_by_class $class] ? [format %.4f [dict get $worst_by_class $class]] : "-"}]\t$count"
}
close $worst

# every net above the flow's limit, traced
lassign [nets_over $max_data_slew] pins over
set listing [open $run_dir/nets.tsv w]
puts $listing [join {net class value worst_slew_ns pins_over driver cell driver_slew_ns fanout loads root depth
  span_x_um span_y_um wire_um layers dont_touch driver_x_um driver_y_um} \t]
foreach name [lsort -dictionary [dict keys $over]] {
  set net [$block findNet $name]
  lassign [dict get $over $name] count slew
  lassign [dict get $net_classes $name] class value
  lassign [net_root $net] root depth
  set driver [driver_of $net]
  if {$driver eq ""} {
    set driver_name "port"
    set master "-"
    set driver_slew 0.0
    lassign {0 0} x y
  } else {
    set driver_name [pin_name $driver]
    set master [[[$driver getInst] getMaster] getName]
    set driver_slew [get_property [get_pins $driver_name] slew_max]
    lassign [[$driver getInst] getLocation] x y
  }
  set lengths [layer_lengths $net]
  set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
  set box [$net getTermBBox]
  set loads [load_pins $net]
  puts $listing [format "%s\t%s\t%s\t%.4f\t%d\t%s\t%s\t%.4f\t%d\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%s\t%d\t%.1f\t%.1f" \
    $name $class $value $slew $count $driver_name $master $driver_slew [tcl::mathop::+ 0 {*}[dict values $loads]] \
    [join [lmap {pin number} $loads {string cat $pin " " $number}] ,] [join $root " "] $depth \
    [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}] $total \
    [join [lmap {layer length} $lengths {format "%s %.1f" $layer $length}] ,] [$net isDoNotTouch] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $listing

# the trees of buffers and inverters under each tie cell, by walking the
# layout's connections alone
set ties {}
foreach inst [$block getInsts] {
  if {[regexp {_tie(hi|lo)$} [[$inst getMaster] getName]]} {
    lappend ties $inst
  }
}
set trees [open $run_dir/tie_trees.tsv w]
puts $trees [join {tie cell spare buffers buffer_area_um2 nets wire_um nets_over worst_slew_ns stages max_fanout ends} \t]
foreach tie $ties {
  set output ""
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {$output eq ""} {
    continue
  }
  set queue [list [list $output 0]]
  set stages 0
  set max_fanout 0
  set worst_slew 0.0
  set buffers 0
  set area 0.0
  set nets 0
  set wire 0.0
  set nets_over 0
  set ends {}
  while {$queue ne {}} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    set stages [expr {max($stages, $depth)}]
    set max_fanout [expr {max($max_fanout, [$net getITermCount] - 1)}]
    incr nets
    set wire [expr {$wire + [tcl::mathop::+ 0 {*}[dict values [layer_lengths $net]]]}]
    if {[dict exists $over [$net getName]]} {
      incr nets_over
    }
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [pin_name $iterm]]
      if {$pin ne ""} {
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
      }
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_buffer $master] && ![string match spare_* [$inst getName]]} {
        incr buffers
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend queue [list [$pin getNet] [expr {$depth + 1}]]
          }
        }
      } else {
        dict incr ends [[$iterm getMTerm] getName]
      }
    }
  }
  puts $trees [format "%s\t%s\t%d\t%d\t%.1f\t%d\t%.1f\t%d\t%.4f\t%d\t%d\t%s" [$tie getName] [[$tie getMaster] getName] \
    [string match spare_* [$tie getName]] $buffers $area $nets $wire $nets_over $worst_slew $stages $max_fanout \
    [join [lmap {pin number} $ends {string cat $pin " " $number}] ,]]
}
close $trees

# whether each driver stood in the placement stage's layout with its cell
if {[info exists ::env(PLACED_DEF)] && $::env(PLACED_DEF) ne ""} {
  set patterns [open $run_dir/drivers.txt w]
  dict for {name entry} $over {
    set driver [driver_of [$block findNet $name]]
    if {$driver ne ""} {
      puts $patterns "- [[$driver getInst] getName] "
    }
  }
  close $patterns
  set placed {}
  catch {exec grep -F -f $run_dir/drivers.txt $::env(PLACED_DEF)} found
  foreach line [split $found \n] {
    if {[regexp {^\s*- (\S+) (\S+)} $line -> name master]} {
      dict set placed $name $master
    }
  }
  set same 0
  dict for {name entry} $over {
    set driver [driver_of [$block findNet $name]]
    if {$driver ne "" && [dict exists $placed [[$driver getInst] getName]] &&
        [dict get $placed [[$driver getInst] getName]] eq [[[$driver getInst] getMaster] getName]} {
      incr same
    }
  }
  set placed_line "drivers in the placed layout with the same cell\t$same of [dict size $over]"
} else {
  set placed_line "drivers in the placed layout with the same cell\tnot checked"
}

set summary [open $run_dir/summary.tsv w]
puts $summary "layout\t$layout_def"
puts $summary "layout_sha256\t$layout_sha"
puts $summary "spef\t$spef"
puts $summary "mode\t$mode"
puts $summary "corner\t$corner"
puts $summary "limit_ns\t$max_data_slew"
puts $summary "pins over\t$pins"
puts $summary "nets over\t[dict size $over]"
puts $summary $placed_line
close $summary
puts "wrote $run_dir"
