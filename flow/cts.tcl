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
read_db $layout_dir/place.odb

# the test pins stay free as in placement, so that scan_en keeps its buffer
# tree and the shift paths get hold repair
proc read_constraints {} {
  foreach sdc $::sdc_files {
    read_sdc $sdc
  }
  unset_case_analysis [get_ports {test_mode scan_en}]
  # in function both test pins are still and in shift both clocks are one,
  # so their paths into reg_clk flops are false here
  set_false_path -from [get_ports {test_mode scan_en}] -to [get_clocks reg_clk]
  set_max_transition $::max_data_slew [current_design]
}
read_constraints
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# sram clock pins leave pix_clk until the register tree stands, so that the
# tree builder does not balance them with the registers
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $sram_clock_pin]
    lappend sram_pins $iterm
    $iterm disconnect
  }
}

# register trees
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_leaf_fanout \
  -distance_between_buffers $cts_buffer_distance -root_buf $cts_root_buffer

# sram branch from the root buffer, one buffer in each channel for its pair
set port_net [[$block findBTerm $sram_clock] getNet]
set root_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_buffer [$iterm getInst]
  }
}
if {[llength $root_buffer] != 1} {
  error "$sram_clock drives [llength $root_buffer] cells, expected the tree's root buffer alone"
}
set root_net ""
foreach iterm [$root_buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_net [$iterm getNet]
  }
}
foreach iterm $sram_pins {
  $iterm connect $root_net
}

# pair the pins that face each other across a channel
set unpaired $sram_pins
set channel_buffers {}
while {$unpaired ne {}} {
  set first [lindex $unpaired 0]
  set box [$first getBBox]
  set group [list $first]
  set rest {}
  foreach other [lrange $unpaired 1 end] {
    set other_box [$other getBBox]
    if {[$other_box xMin] == [$box xMin] &&
        abs([$other_box yMin] - [$box yMin]) <= ($channel_height + 1.0) * $dbu} {
      lappend group $other
    } else {
      lappend rest $other
    }
  }
  set unpaired $rest

  set ys [lmap iterm $group {expr {[[$iterm getBBox] yMin]}}]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
  # the vector store faces its channel alone: take the buffer off its pin edge
  if {[llength $group] == 1} {
    set pin_on_top [expr {[[$first getInst] getOrient] eq "MX"}]
    set y [expr {$y + ($pin_on_top ? 1 : -1) * $channel_height / 4}]
  }
  set pins [lmap iterm $group {get_pins "[[$iterm getInst] getName]/$sram_clock_pin"}]
  lappend channel_buffers [insert_buffer -buffer_cell $sram_channel_buffer -load_pins $pins \
    -location [list $x $y] -buffer_name sram_clock_channel -net_name sram_clock_channel]
}
puts "sram clock: [llength $channel_buffers] channel buffers for [llength $sram_pins] macros"

# the branch's own tree, from a root buffer on the root net to the channels
set branch_root [insert_buffer -buffer_cell $cts_root_buffer \
  -load_pins [lmap buffer $channel_buffers {get_pins [get_full_name $buffer]/A}] \
  -buffer_name sram_clock_root -net_name sram_clock]
set branch_net [[[$block findInst [get_full_name $branch_root]] findITerm X] getNet]
clock_tree_synthesis -clk_nets [$branch_net getName] -sink_clustering_size $cts_leaf_fanout \
  -distance_between_buffers $cts_buffer_distance

# timing with the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# early and late clock arrival at a pin, derates included
proc clock_edges {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# the read's lead: from the latest macro clock pin of a unit to the earliest
# clock pin of the registers that its reads reach
proc read_lead {unit {corner slow}} {
  set block [ord::get_db_block]
  set macros {}
  set macro_late {}
  foreach inst [$block getInsts] {
    if {[string match $unit.* [$inst getName]] && [[$inst getMaster] isBlock]} {
      lappend macros [$inst getName]
      lappend macro_late [lindex [clock_edges [get_pins [$inst getName]/$::sram_clock_pin] $corner] 1]
    }
  }
  set capture_early {}
  foreach path_end [find_timing_paths -from [get_cells $macros] -path_delay max -corner $corner \
                      -group_path_count 10000 -endpoint_path_count 1] {
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} {
        lappend capture_early [lindex [clock_edges [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $corner] 0]
      }
    }
  }
  if {$macro_late eq {} || $capture_early eq {}} {
    error "$unit: [llength $macro_late] macro clock pins and [llength $capture_early] capture registers"
  }
  return [expr {[tcl::mathfunc::min {*}$capture_early] - [tcl::mathfunc::max {*}$macro_late]}]
}

# the lead is made on the capture side: buffers ahead of each capture clock
# gate delay its registers alone, so that neither the register tree, the
# output port registers nor the macros' input setup pay for it
set lead_summary {}
foreach unit $sram_units {
  set lead [read_lead $unit]
  set first $lead
  set added 0
  while {$lead < $sram_lead_target && $added < $sram_lead_buffers} {
    insert_buffer -buffer_cell $sram_lead_buffer -load_pins [get_pins $unit.u_capture_gate.u_cell/CLK] \
      -buffer_name sram_lead -net_name sram_lead
    incr added
    estimate_parasitics -placement
    set lead [read_lead $unit]
  }
  lappend lead_summary [format "%s lead %.3f ns, %.3f ns with %d buffers" $unit $first $lead $added]
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $layout_dir/cts_tree.odb

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $layout_dir/cts.odb

# figures of the stage
proc clock_arrival {pin corner} {
  lassign [clock_edges $pin $corner] early late
  return [expr {($early + $late) / 2}]
}

proc path_slack {corner delay args} {
  set slack ""
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner {*}$args] {
    set value [sta::time_sta_ui [$path_end slack]]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? "none" : [format %.3f $slack]}]
}

set macros [get_cells [lmap iterm $sram_pins {[$iterm getInst] getName}]]
set macro_clock_pins [lmap iterm $sram_pins {get_pins "[[$iterm getInst] getName]/$sram_clock_pin"}]
set clock_cells 0
set hold_buffers 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr clock_cells
      break
    }
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
  }
}

set summary [open $layout_dir/cts_summary.txt w]
puts $summary "clock network cells $clock_cells, hold buffers $hold_buffers"
foreach corner $corners {
  set registers [mean_clock_arrival $sram_clock $corner]
  set arrivals [lmap pin $macro_clock_pins {clock_arrival $pin $corner}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts $summary [format "%s: %s registers at %.3f ns mean, macros %.3f to %.3f ns, %.3f to %.3f ns ahead of the mean" \
    $corner $sram_clock $registers $earliest $latest [expr {$registers - $latest}] [expr {$registers - $earliest}]]
}
puts $summary [format "setup worst slack %.3f ns, total %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
foreach corner $corners {
  puts $summary "$corner: hold worst slack [path_slack $corner min], sram reads [path_slack $corner max -from $macros] ns,\
 sram inputs setup [path_slack $corner max -to $macros] ns, hold [path_slack $corner min -to $macros] ns"
}
foreach line $lead_summary {
  set unit [lindex $line 0]
  puts $summary [format "sram reads: %s; after repair %.3f ns at slow, %.3f ns at fast" $line \
    [read_lead $unit slow] [read_lead $unit fast]]
}
foreach corner $corners {
  set slews {}
  foreach pin $macro_clock_pins {
    with_output_to_variable text [list report_slews -corner $corner $pin]
    if {![regexp {\^ [0-9.]+:([0-9.]+)} $text -> slew]} {
      error "no rising slew at [get_full_name $pin]"
    }
    lappend slews $slew
  }
  set worst [tcl::mathfunc::max {*}$slews]
  puts $summary [format "%s: slew at the macros' clock pins at most %.3f ns, limit %.3f ns" $corner $worst $sram_clock_slew_limit]
  if {$worst > $sram_clock_slew_limit} {
    error [format "%s: %.3f ns of slew at a macro's clock pin, over the limit of %.3f ns" $corner $worst $sram_clock_slew_limit]
  }
}
close $summary
