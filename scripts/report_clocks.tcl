set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
set_thread_count $thread_count

set report_corners {slow typ fast}
set report_libs(slow) $platform(slow_lib_files)
set report_libs(typ) $platform(typ_lib_files)
set report_libs(fast) $platform(fast_lib_files)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
define_corners {*}$report_corners
foreach corner $report_corners {
  foreach lib $report_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $layout_dir/finish.odb
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
source $rc_script
extract_parasitics -ext_model_file $rcx_rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef

# utilization as the plan defines it: standard cells, fill left out, over the
# core less the macros
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] ni $fill_cells} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# rising-edge arrival at a clock pin, midway between early and late
proc clock_arrival {clock pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

set report [open $layout_dir/clocks.rpt w]
puts $report [format "utilization %.1f%% (cells %.0f um2, core %.0f um2, macros %.0f um2)" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cell_area $core_area $macro_area]
puts $report ""
puts $report "clock pin arrivals in ns, each midway between early and late, on extracted wires"
puts $report [format "%-8s %-6s %-10s %6s %7s %7s %7s %7s" clock corner sinks count min mean max skew]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [get_pins "[$inst getName]/$sram_clock_pin"]
    }
  }
  set macro_names [lmap pin $macros {get_full_name $pin}]
  set registers {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name $pin] ni $macro_names} {
      lappend registers $pin
    }
  }
  foreach corner $report_corners {
    foreach {kind pins} [list registers $registers macros $macros] {
      set arrivals {}
      foreach pin $pins {
        set arrival [clock_arrival $name $pin $corner]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
      if {$arrivals eq {}} {
        continue
      }
      set least [tcl::mathfunc::min {*}$arrivals]
      set most [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set means($name,$corner,$kind) $mean
      puts $report [format "%-8s %-6s %-10s %6d %7.3f %7.3f %7.3f %7.3f" \
        $name $corner $kind [llength $arrivals] $least $mean $most [expr {$most - $least}]]
    }
    if {[info exists means($name,$corner,macros)]} {
      puts $report [format "%-8s %-6s %-10s %6s %7s %7.3f" $name $corner "sram lead" "" "" \
        [expr {$means($name,$corner,registers) - $means($name,$corner,macros)}]]
    }
  }
}
close $report
puts [exec cat $layout_dir/clocks.rpt]
